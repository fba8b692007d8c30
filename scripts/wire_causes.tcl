# ============================================================================
# wire_causes.tcl  Nets of the wire-estimate margin paths
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "wire causes"
set wanted_class "wire estimate"

proc give_up {text} {
  say "wire causes: cannot run: $text"
  say "WIRE CAUSES FAIL"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc owner_of {name} {
  set at [string last / $name]
  expr {$at < 0 ? "" : [string range $name 0 [expr {$at - 1}]]}
}

set step [env_or_empty WIRE_STEP]
if {$step ni {stage routed}} {
  give_up "WIRE_STEP is '$step', not stage or routed"
}

proc read_libraries {} {
  global check
  if {[env_or_empty CHECK_LIBS] eq ""} {
    give_up "no Liberty files (CHECK_LIBS)"
  }
  foreach library $::env(CHECK_LIBS) {
    require_file $check $library "Liberty file"
    read_liberty $library
  }
}

# ----------------------------------------------------------------------------
# Classified endpoints and sign-off paths
# ----------------------------------------------------------------------------

# A classify report must end with every endpoint row read and classified
proc read_classes {file} {
  global check wanted_class
  require_file $check $file "margin cause report"
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set stage ""
  set expected -1
  set rows {}
  set section head
  set done 0
  set classified 0
  set number 0
  foreach line $lines {
    incr number
    if {$section eq "head"} {
      if {[regexp {^margin causes: (\S+), (\d+) endpoints over ([0-9.]+) ps$} $line -> stage expected limit]} {
        continue
      }
      if {[regexp {^stage\s+optimism\s+clock\s+cells\s+wire\s+other\s+class\s+match\s+endpoint$} $line]} {
        set section rows
      }
      continue
    }
    if {$section eq "rows"} {
      if {$line eq ""} {
        set section tail
        continue
      }
      set number_pattern {(-?[0-9]+\.[0-9])}
      set pattern "^(\\S+)\\s+[string repeat "$number_pattern\\s+" 5](.+?)\\s+(same pins|same ends|other start)\\s+(\\S+)\$"
      if {![regexp $pattern $line -> row_stage optimism clock cells wire other class match endpoint]} {
        give_up "$file line $number not understood: $line"
      }
      if {$row_stage ne $stage} {
        give_up "$file line $number is of stage $row_stage, not $stage"
      }
      lappend rows [dict create endpoint $endpoint optimism $optimism clock $clock cells $cells wire $wire \
        other $other class $class match $match]
      continue
    }
    if {[regexp {^margin causes: \S+, (\d+) endpoints classified$} $line -> count]} {
      set classified $count
    } elseif {$line eq "MARGIN CAUSES DONE"} {
      set done 1
    }
  }
  if {$stage eq "" || $expected < 0} {
    give_up "$file names no stage and endpoint count"
  }
  if {!$done || $classified != $expected || [llength $rows] != $expected} {
    give_up "$file is incomplete or left endpoints unclassified ([llength $rows] rows, $expected over)"
  }
  set chosen {}
  foreach row $rows {
    if {[dict get $row class] eq $wanted_class} {
      lappend chosen $row
    }
  }
  return [list $stage $limit $chosen]
}

# Sign-off paths
proc read_paths {file} {
  global check
  require_file $check $file "sign-off paths"
  set paths [dict create]
  set finished 0
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      path {
        if {[llength $fields] != 10} {
          close $channel
          give_up "$file line $number not understood: $line"
        }
        dict set paths [lindex $fields 1] {}
      }
      point {
        if {[llength $fields] != 6 || ![dict exists $paths [lindex $fields 1]]
            || ![string is double -strict [lindex $fields 3]]} {
          close $channel
          give_up "$file line $number not understood: $line"
        }
        dict lappend paths [lindex $fields 1] [lrange $fields 2 4]
      }
      end {
        set finished 1
      }
      default {
        close $channel
        give_up "$file line $number not understood: $line"
      }
    }
  }
  close $channel
  if {!$finished} {
    give_up "$file is incomplete"
  }
  return $paths
}

# Driver to load arcs of a path
proc net_arcs {points} {
  set arcs {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from [lindex $points [expr {$i - 1}] 0]
    set to [lindex $points $i 0]
    set from_owner [owner_of $from]
    set to_owner [owner_of $to]
    if {$from_owner eq "" || $to_owner eq "" || $from_owner ne $to_owner} {
      lappend arcs [expr {$i - 1}]
    }
  }
  return $arcs
}

proc timer_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc net_of {name} {
  set pin [timer_pin $name]
  if {$pin eq ""} {
    return ""
  }
  return [get_nets -quiet -of_objects $pin]
}

# ----------------------------------------------------------------------------
# Routed layout with sign-off's extraction
# ----------------------------------------------------------------------------

if {$step eq "routed"} {
  foreach {variable what} {WIRE_DB "routed database" WIRE_SPEF "sign-off parasitics"} {
    require_file $check [env_or_empty $variable] $what
  }
  if {[env_or_empty WIRE_OUT] eq "" || [env_or_empty WIRE_STAGES] eq ""} {
    give_up "no stage tables (WIRE_STAGES) or no output file (WIRE_OUT)"
  }

  # Load pins of the stage tables
  set loads {}
  foreach file $::env(WIRE_STAGES) {
    require_file $check $file "stage table"
    set channel [open $file]
    set complete 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        net { dict set loads [lindex $fields 4] [lindex $fields 3] }
        end { set complete 1 }
      }
    }
    close $channel
    if {!$complete} {
      give_up "$file is incomplete"
    }
  }

  read_libraries
  read_db $::env(WIRE_DB)
  read_spef $::env(WIRE_SPEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corner [sta::cmd_corner]

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mrl_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $slices] != 8} {
    give_up "[llength $slices] slice copies in $::env(WIRE_DB), expected 8"
  }

  # Routed length per layer and over the slices
  set decoder [odb::dbWireDecoder]
  proc routed_lengths {net} {
    global decoder dbu slices
    set lengths {}
    set over 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return [list {} 0.0]
    }
    set last ""
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set last ""
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lassign $last x1 y1
          lassign $point x2 y2
          set layer [[$decoder getLayer] getName]
          dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          foreach box $slices {
            lassign $box left bottom right top
            if {$y1 == $y2 && $y1 > $bottom && $y1 < $top} {
              set inside [expr {min(max($x1, $x2), $right) - max(min($x1, $x2), $left)}]
            } elseif {$x1 == $x2 && $x1 > $left && $x1 < $right} {
              set inside [expr {min(max($y1, $y2), $top) - max(min($y1, $y2), $bottom)}]
            } else {
              set inside 0
            }
            if {$inside > 0} {
              incr over $inside
            }
          }
        }
        set last $point
      }
    }
    set micron {}
    foreach layer [lsort [dict keys $lengths]] {
      dict set micron $layer [expr {double([dict get $lengths $layer]) / $dbu}]
    }
    return [list $micron [expr {double($over) / $dbu}]]
  }

  set out [open $::env(WIRE_OUT) w]
  puts $out "# routed $::env(WIRE_DB) with $::env(WIRE_SPEF)"
  foreach load [lsort [dict keys $loads]] {
    set driver [dict get $loads $load]
    set owner [owner_of $load]
    if {$owner eq ""} {
      set term [$block findBTerm $load]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
      set term [$block findITerm $load]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    if {$net eq "NULL"} {
      close $out
      give_up "load pin $load is not in $::env(WIRE_DB)"
    }
    set name [$net getName]
    set timer_net [net_of $load]
    if {$timer_net eq ""} {
      close $out
      give_up "the timer has no net at $load"
    }
    set wire_ff [expr {[$timer_net wire_capacitance $corner max] * 1e15}]
    set pin_ff [expr {[$timer_net pin_capacitance $corner max] * 1e15}]
    lassign [routed_lengths $net] lengths over
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$total > 1.0 && $wire_ff <= 0.0} {
      close $out
      give_up "net $name has $total um of wire and no capacitance in $::env(WIRE_SPEF)"
    }
    set slice_pins 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr slice_pins
      }
    }
    set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set layers [join [lmap {layer length} $lengths {format %s:%.1f $layer $length}] ,]
    puts $out [join [list net $load $driver $name $fanout [$net getBTermCount] $slice_pins \
      [format %.2f $total] [format %.2f $over] [format %.3f $wire_ff] [format %.3f $pin_ff] \
      [expr {$layers eq "" ? "-" : $layers}]] \t]
  }

  # Clock nets
  set clocks 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $out "clock\t[$net getName]"
      incr clocks
    }
  }
  puts $out end
  close $out
  if {$clocks == 0} {
    give_up "$::env(WIRE_DB) marks no clock net"
  }
  say [format "wire causes: %d nets of %s with %s, %d clock nets" [dict size $loads] $::env(WIRE_DB) \
    $::env(WIRE_SPEF) $clocks]
  say "WIRE CAUSES DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Stage as the flow timed it
# ----------------------------------------------------------------------------

lassign [read_classes [env_or_empty WIRE_CLASSES]] stage limit chosen
set paths [read_paths [env_or_empty WIRE_PATHS]]
if {$stage ne [env_or_empty STAGE_NAME]} {
  give_up "[env_or_empty WIRE_CLASSES] is of stage $stage, not [env_or_empty STAGE_NAME]"
}
if {[env_or_empty WIRE_OUT] eq ""} {
  give_up "no file named for the stage table (WIRE_OUT)"
}

set out [open $::env(WIRE_OUT) w]
puts $out "# stage $stage [env_or_empty STAGE_DB], limit $limit ps, [llength $chosen] wire estimate endpoints"

# A stage without such endpoints still writes its table, and needs no timer
if {[llength $chosen] == 0} {
  puts $out end
  close $out
  say "wire causes: $stage, no endpoint over $limit ps is a wire estimate"
  say "WIRE CAUSES DONE"
  exit 0
}

require_file $check [env_or_empty STAGE_DB] "stage database"
if {[env_or_empty STAGE_SDC] eq ""} {
  give_up "no constraints for $stage"
}
read_libraries
read_db $::env(STAGE_DB)
foreach sdc $::env(STAGE_SDC) {
  require_file $check $sdc "constraints"
  read_sdc $sdc
}
set parasitics [env_or_empty STAGE_PARASITICS]
if {$parasitics ni {placement global_route}} {
  give_up "STAGE_PARASITICS is '$parasitics', not placement or global_route"
}
require_file $check [env_or_empty STAGE_WIRE_RC] "flow wire settings"

# The capacitance of every layer is kept as the settings leave it, to check
# the probed lengths below against the estimate
set layer_values [dict create]
rename set_layer_rc flow_set_layer_rc
proc set_layer_rc {args} {
  global layer_values
  if {[dict exists $args -layer] && [dict exists $args -capacitance]} {
    dict set layer_values [dict get $args -layer] [dict get $args -capacitance]
  }
  flow_set_layer_rc {*}$args
}
source $::env(STAGE_WIRE_RC)
rename set_layer_rc {}
rename flow_set_layer_rc set_layer_rc
proc estimate {} {
  global parasitics
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    give_up "$::env(STAGE_DB) holds no global route"
  }
}
estimate
set corner [sta::cmd_corner]

# Points of the stage's own path
proc stage_points {args} {
  set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set end [lindex [sta::find_timing_paths {*}$options] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    return {}
  }
  sta::with_output_to_variable text [list report_checks {*}$options -format json -fields {cap}]
  set points {}
  foreach section {source_clock_path source_path} {
    if {![regexp "\"$section\": \\\[(.*?)\n  \\\]" $text -> body]} {
      continue
    }
    foreach object [regexp -all -inline {\{[^{}]*\}} $body] {
      if {![regexp {"pin": "([^"]*)"} $object -> pin] || ![regexp {"arrival": ([-+.0-9eE]+)} $object -> arrival]} {
        give_up "path report point not understood: $object"
      }
      if {[llength $points] && [lindex $points end 0] eq $pin} {
        continue
      }
      lappend points [list $pin [ps $arrival]]
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Nets of each endpoint's sign-off path
# ----------------------------------------------------------------------------

puts $out [join {# endpoint name optimism clock cells wire other match} \t]
puts $out [join {# net endpoint arc driver load stage_net signoff_cell_ps signoff_wire_ps stage_cell_ps
  stage_wire_ps stage_wire_ff stage_pin_ff stage_fanout} \t]
set stage_nets [dict create]
set rows {}
foreach row $chosen {
  set name [dict get $row endpoint]
  if {![dict exists $paths $name]} {
    close $out
    give_up "no sign-off path ends at $name"
  }
  set points [dict get $paths $name]

  # Stage path through sign-off's pins
  set start [timer_pin [lindex $points 0 0]]
  set end [timer_pin $name]
  set through {}
  foreach point [lrange $points 1 end-1] {
    set pin [timer_pin [lindex $point 0]]
    if {$pin ne ""} {
      lappend through -through $pin
    }
  }
  set own {}
  if {$start ne ""} {
    set own [stage_points -from $start {*}$through -to $end]
    if {[llength $own] == 0} {
      set own [stage_points -from $start -to $end]
    }
  }
  if {[llength $own] == 0} {
    set own [stage_points -to $end]
  }
  if {[llength $own] == 0} {
    close $out
    give_up "$stage has no setup path to $name"
  }
  set at [dict create]
  set index 0
  foreach point $own {
    dict set at [lindex $point 0] [list $index [lindex $point 1]]
    incr index
  }

  puts $out [join [list endpoint $name {*}[lmap key {optimism clock cells wire other match} {dict get $row $key}]] \t]
  foreach arc [net_arcs $points] {
    lassign [lindex $points $arc] driver driver_arrival
    lassign [lindex $points [expr {$arc + 1}]] load load_arrival
    set signoff_wire [expr {$load_arrival - $driver_arrival}]
    set signoff_cell 0.0
    set driver_input ""
    if {$arc > 0 && [owner_of $driver] ne "" && [owner_of [lindex $points [expr {$arc - 1}] 0]] eq [owner_of $driver]} {
      lassign [lindex $points [expr {$arc - 1}]] driver_input input_arrival
      set signoff_cell [expr {$driver_arrival - $input_arrival}]
    }

    # Stage delays of the same arcs
    set stage_wire -
    set stage_cell -
    if {[dict exists $at $driver] && [dict exists $at $load]} {
      lassign [dict get $at $driver] driver_index driver_time
      lassign [dict get $at $load] load_index load_time
      if {$load_index == $driver_index + 1} {
        set stage_wire [format %.1f [expr {$load_time - $driver_time}]]
      }
      if {$driver_input eq ""} {
        set stage_cell 0.0
      } elseif {[dict exists $at $driver_input]} {
        lassign [dict get $at $driver_input] input_index input_time
        if {$driver_index == $input_index + 1} {
          set stage_cell [format %.1f [expr {$driver_time - $input_time}]]
        }
      }
    }

    set net [net_of $load]
    set stage_net -
    set wire_ff -
    set pin_ff -
    set fanout -
    if {$net ne ""} {
      set stage_net [get_full_name $net]
      set wire_ff [format %.3f [expr {[$net wire_capacitance $corner max] * 1e15}]]
      set pin_ff [format %.3f [expr {[$net pin_capacitance $corner max] * 1e15}]]
      set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      dict set stage_nets $stage_net $net
    }
    lappend rows [list net $name $arc $driver $load $stage_net [format %.1f $signoff_cell] \
      [format %.1f $signoff_wire] $stage_cell $stage_wire $wire_ff $pin_ff $fanout]
  }
}
foreach row $rows {
  puts $out [join $row \t]
}

# ----------------------------------------------------------------------------
# Length behind each estimate
# ----------------------------------------------------------------------------

# Nets named by an earlier stage's table are estimated here too, so that a
# placement estimate can be set against the global route of the same net.
foreach file [env_or_empty WIRE_EARLIER] {
  require_file $check $file "earlier stage table"
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "net" && [lindex $fields 5] ne "-" && ![dict exists $stage_nets [lindex $fields 5]]} {
      set net [get_nets -quiet [lindex $fields 5]]
      if {[llength $net] == 1} {
        dict set stage_nets [lindex $fields 5] $net
      }
    }
  }
  close $channel
}

# The estimates are linear in the wire capacitance per micron, so 1 fF/um
# with no resistance gives the length that each estimate used, from the
# placement's Steiner tree or from the global route, one layer at a time.
set ff_scale [expr {[sta::capacitance_ui_sta 1.0] * 1e15}]
set actual [dict create]
dict for {name net} $stage_nets {
  dict set actual $name [expr {[$net wire_capacitance $corner max] * 1e15}]
}
set lengths [dict create]
if {$parasitics eq "placement"} {
  set_wire_rc -signal -resistance 0 -capacitance [expr {1.0 / $ff_scale}]
  estimate
  dict for {name net} $stage_nets {
    dict set lengths $name all [expr {[$net wire_capacitance $corner max] * 1e15}]
  }
} else {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  foreach layer $layers {
    if {![dict exists $layer_values $layer]} {
      give_up "$::env(STAGE_WIRE_RC) sets no capacitance on $layer"
    }
  }
  foreach probe $layers {
    foreach layer $layers {
      set_layer_rc -layer $layer -capacitance [expr {$layer eq $probe ? 1.0 / $ff_scale : 0.0}]
    }
    estimate
    dict for {name net} $stage_nets {
      dict set lengths $name $probe [expr {[$net wire_capacitance $corner max] * 1e15}]
    }
  }
}

# Probed lengths against the estimate
set signal_value ""
set worst 0.0
set out_rows {}
dict for {name net} $stage_nets {
  set total 0.0
  set probed 0.0
  set split {}
  dict for {layer length} [dict get $lengths $name] {
    set total [expr {$total + $length}]
    if {$layer ne "all"} {
      set probed [expr {$probed + $length * [dict get $layer_values $layer] * $ff_scale}]
      if {$length >= 0.05} {
        lappend split [format %s:%.1f $layer $length]
      }
    }
  }
  set estimate_ff [dict get $actual $name]
  if {$parasitics eq "placement"} {
    if {$total >= 5.0} {
      set value [expr {$estimate_ff / $total}]
      if {$signal_value eq ""} {
        set signal_value $value
      }
      set worst [expr {max($worst, abs($value - $signal_value) / $signal_value)}]
    }
    set split -
  } elseif {$estimate_ff > 0.01} {
    set worst [expr {max($worst, abs($probed - $estimate_ff) / $estimate_ff)}]
  }
  lappend out_rows [list length $name [format %.3f $estimate_ff] [format %.2f $total] \
    [expr {$split eq "" ? "-" : [join $split ,]}]]
}
if {$worst > 0.001} {
  close $out
  give_up [format "the probed lengths of %s miss its estimate by %.2f%%" $stage [expr {100 * $worst}]]
}
puts $out [join {# length stage_net estimate_ff estimate_um layers} \t]
foreach row $out_rows {
  puts $out [join $row \t]
}
puts $out end
close $out

say [format "wire causes: %s, %s, %d wire estimate endpoints over %.1f ps, %d net arcs, %d nets estimated" \
  $stage $::env(STAGE_DB) [llength $chosen] $limit [llength $rows] [dict size $stage_nets]]
if {$parasitics eq "placement"} {
  say [format "wire causes: %s, placement estimate %.4f fF/um on every signal net" $stage $signal_value]
}
say "WIRE CAUSES DONE"
exit 0
