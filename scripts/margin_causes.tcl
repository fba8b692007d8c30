# ============================================================================
# margin_causes.tcl  Causes of stage optimism against sign-off, by endpoint
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "margin causes"
set endpoints 1000
set share_of_period 0.03

# The parts of each endpoint must add up to its optimism within this much
set sum_tolerance_ps 0.5

# Sign-off's slack as timed here must match its own list within this much
set reference_tolerance_ps 1.0

proc give_up {text} {
  say "margin causes: cannot run: $text"
  say "MARGIN CAUSES FAIL"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

set step [env_or_empty MARGIN_STEP]
if {$step ni {list signoff classify table}} {
  give_up "MARGIN_STEP is '$step', not list, signoff, classify or table"
}

# ----------------------------------------------------------------------------
# Common inputs
# ----------------------------------------------------------------------------

proc read_reference {file} {
  global check
  return [signoff_slacks $check $file max]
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

proc owner_of {name} {
  set at [string last / $name]
  expr {$at < 0 ? "" : [string range $name 0 [expr {$at - 1}]]}
}

# Pin, arrival in ps and master of every point of one section of the
# timer's JSON path report. Ports are marked as such.
proc report_points {text section} {
  if {![regexp "\"$section\": \\\[(.*?)\n  \\\]" $text -> body]} {
    return {}
  }
  set points {}
  foreach object [regexp -all -inline {\{[^{}]*\}} $body] {
    if {![regexp {"pin": "([^"]*)"} $object -> pin] || ![regexp {"arrival": ([-+.0-9eE]+)} $object -> arrival]} {
      give_up "path report point not understood: $object"
    }
    set master port
    if {[owner_of $pin] ne ""} {
      regexp {"cell": "([^"]*)"} $object -> master
    }
    lappend points [list $pin [ps $arrival] $master]
  }
  return $points
}

# Worst setup path under the given options, as launch, capture, setup time
# and the arrival at every pin from the launching clock pin on, all in ps.
# Capture is the required time before the setup time is taken off. The
# figures come from the path itself, the points from its JSON report.
proc path_facts {args} {
  set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set end [lindex [sta::find_timing_paths {*}$options] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    return ""
  }

  # The report searches again, which ends the path object, so its figures
  # are read first
  set slack [ps [$end slack]]
  set setup [ps [$end margin]]
  set arrival [ps [$end data_arrival_time]]
  set required [ps [$end data_required_time]]
  sta::with_output_to_variable text [list report_checks {*}$options -format json]
  set points [report_points $text source_path]
  if {[llength $points] == 0} {
    give_up "no path report for [join $args]"
  }
  # A register's path starts at its clock pin. A port's clock path ends at
  # the reference register of its budget, which is no point of the path.
  set clock_points [report_points $text source_clock_path]
  set clock_pin [lindex $clock_points end 0]
  if {$clock_pin ne "" && $clock_pin ne [lindex $points 0 0]
      && [owner_of $clock_pin] eq [owner_of [lindex $points 0 0]]} {
    set points [linsert $points 0 [lindex $clock_points end]]
  }
  set source_clock ""
  set target_clock ""
  regexp {"source_clock": "([^"]*)"} $text -> source_clock
  regexp {"target_clock": "([^"]*)"} $text -> target_clock

  set launch [lindex $points 0 1]
  set data [expr {$arrival - $launch}]
  set rounding [expr {abs([lindex $points end 1] - $launch - $data)}]
  if {$rounding > 2.0} {
    give_up [format "path report and path of %s differ by %.1f ps" [lindex $points end 0] $rounding]
  }
  dict create start [lindex $points 0 0] slack $slack launch $launch \
    capture [expr {$required + $setup}] setup $setup data $data \
    launch_clock $source_clock capture_clock $target_clock points $points
}

# ----------------------------------------------------------------------------
# Table over the stages of one level
# ----------------------------------------------------------------------------

if {$step eq "table"} {
  set level [env_or_empty MARGIN_LEVEL]
  set stages {}
  set classes {}
  set figures [dict create]
  foreach file [env_or_empty MARGIN_SUMMARIES] {
    require_file $check $file "stage summary"
    set channel [open $file]
    set complete 0
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        stage   { set stage [lindex $fields 1]; lappend stages $stage }
        class   {
          lassign $fields - class count worst
          if {$class ni $classes} {
            lappend classes $class
          }
          dict set figures $stage $class [list $count $worst]
        }
        end     { set complete 1 }
      }
    }
    close $channel
    if {!$complete} {
      give_up "$file is incomplete"
    }
  }
  if {[llength $stages] == 0} {
    give_up "no stage summaries for $level (MARGIN_SUMMARIES)"
  }
  say "margin causes: $level, endpoints over the margin by dominant cause, count / worst optimism ps"
  set header [format "%-30s" class]
  foreach stage $stages {
    append header [format " %15s" $stage]
  }
  say $header
  foreach class [lsort $classes] {
    set row [format "%-30s" $class]
    foreach stage $stages {
      if {[dict exists $figures $stage $class]} {
        lassign [dict get $figures $stage $class] count worst
        append row [format " %15s" "$count / [format %.1f $worst]"]
      } else {
        append row [format " %15s" -]
      }
    }
    say $row
  }
  say "MARGIN CAUSES DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Sign-off's worst path of each listed endpoint
# ----------------------------------------------------------------------------

# Sign-off's layout is timed again on its own extraction under the
# functional constraints, by the open timer that wrote it, and each path is
# kept only where its slack is sign-off's own.
if {$step eq "signoff"} {
  foreach {variable what} {MARGIN_DB "sign-off layout" MARGIN_SPEF "sign-off parasitics"
                           MARGIN_SDC "functional constraints" MARGIN_ENDPOINTS "endpoint list"} {
    require_file $check [env_or_empty $variable] $what
  }
  if {[env_or_empty MARGIN_PATHS] eq ""} {
    give_up "no file named for the paths (MARGIN_PATHS)"
  }
  set reference [read_reference [env_or_empty MARGIN_REFERENCE]]

  # First stage whose cell list holds each cell, given as stage:file
  set first_stage [dict create]
  set stages {}
  foreach entry [env_or_empty MARGIN_CELLS] {
    set at [string first : $entry]
    set stage [string range $entry 0 [expr {$at - 1}]]
    set file [string range $entry [expr {$at + 1}] end]
    require_file $check $file "cell list of $stage"
    lappend stages $stage
    set channel [open $file]
    foreach name [split [read $channel] \n] {
      if {$name ne "" && ![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
    }
    close $channel
  }
  if {[llength $stages] == 0} {
    give_up "no stage cell lists (MARGIN_CELLS)"
  }

  read_libraries
  read_db $::env(MARGIN_DB)
  read_spef $::env(MARGIN_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MARGIN_SDC)
  set_propagated_clock [all_clocks]

  set channel [open $::env(MARGIN_ENDPOINTS)]
  set wanted [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  if {[llength $wanted] == 0 || [lindex $wanted 0] eq ""} {
    give_up "$::env(MARGIN_ENDPOINTS) lists no endpoint"
  }

  set out [open $::env(MARGIN_PATHS) w]
  set deviation 0.0
  foreach name $wanted {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || ![dict exists $reference $name]} {
      close $out
      give_up "endpoint $name is not in the sign-off layout or its slacks"
    }
    set facts [path_facts -to $pin]
    if {$facts eq ""} {
      close $out
      give_up "no setup path ends at $name in the sign-off layout"
    }
    set difference [expr {abs([dict get $facts slack] - [dict get $reference $name])}]
    set deviation [expr {max($deviation, $difference)}]
    if {$difference > $reference_tolerance_ps} {
      close $out
      give_up [format "%s times %.1f ps here and %.1f ps in sign-off" $name [dict get $facts slack] \
        [dict get $reference $name]]
    }
    puts $out [join [list path $name [dict get $facts start] {*}[lmap key {slack launch capture setup data} \
      {format %.3f [dict get $facts $key]}] [dict get $facts launch_clock] [dict get $facts capture_clock]] \t]
    foreach point [dict get $facts points] {
      lassign $point point_pin arrival master
      set owner [owner_of $point_pin]
      set stage [expr {[dict exists $first_stage $owner] ? [dict get $first_stage $owner] : "-"}]
      puts $out [join [list point $name $point_pin [format %.3f $arrival] $master $stage] \t]
    }
  }
  puts $out end
  close $out
  say [format "margin causes: %d sign-off paths from %s, largest slack deviation %.2f ps" \
    [llength $wanted] $::env(MARGIN_DB) $deviation]
  say "MARGIN CAUSES DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Stage as the flow times it
# ----------------------------------------------------------------------------

set stage [env_or_empty STAGE_NAME]
foreach {variable what} {STAGE_DB "stage database"} {
  require_file $check [env_or_empty $variable] $what
}
if {[env_or_empty STAGE_SDC] eq ""} {
  give_up "no constraints for $stage"
}
set reference [read_reference [env_or_empty MARGIN_REFERENCE]]
read_libraries
read_db $::env(STAGE_DB)
foreach sdc $::env(STAGE_SDC) {
  require_file $check $sdc "constraints"
  read_sdc $sdc
}

set parasitics [env_or_empty STAGE_PARASITICS]
switch -- $parasitics {
  placement - global_route {
    require_file $check [env_or_empty STAGE_WIRE_RC] "flow wire settings"
    source $::env(STAGE_WIRE_RC)
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } elseif {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      give_up "$::env(STAGE_DB) holds no global route"
    }
  }
  default {
    require_file $check $parasitics "extracted parasitics"
    read_spef $parasitics
  }
}

set period ""
foreach clock [all_clocks] {
  set length [get_property $clock period]
  if {$period eq "" || $length < $period} {
    set period $length
  }
}
if {$period eq ""} {
  give_up "no clock in the constraints of $stage"
}
set limit [expr {$share_of_period * $period}]

set stage_slack {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  dict set stage_slack [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
}
if {[dict size $stage_slack] == 0} {
  give_up "$stage has no setup endpoint"
}

# Endpoints as the stage margins check picks them
set compared [lsort -unique [concat [worst_of $stage_slack $endpoints] [worst_of $reference $endpoints]]]
set over {}
foreach pin $compared {
  if {![dict exists $stage_slack $pin] || ![dict exists $reference $pin]} {
    give_up "$pin is timed on one side only"
  }
  set optimism [expr {[dict get $stage_slack $pin] - [dict get $reference $pin]}]
  if {$optimism > $limit} {
    lappend over [list $optimism $pin]
  }
}
set over [lsort -real -decreasing -index 0 $over]

if {$step eq "list"} {
  if {[env_or_empty MARGIN_ENDPOINTS] eq ""} {
    give_up "no file named for the endpoint list (MARGIN_ENDPOINTS)"
  }
  set out [open $::env(MARGIN_ENDPOINTS) w]
  foreach entry $over {
    puts $out [lindex $entry 1]
  }
  close $out
  say [format "margin causes: %s, %d of %d endpoints over %.1f ps" $stage [llength $over] [llength $compared] $limit]
  say "MARGIN CAUSES DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Sign-off paths
# ----------------------------------------------------------------------------

require_file $check [env_or_empty MARGIN_PATHS] "sign-off paths"
set signoff_paths [dict create]
set finished 0
set channel [open $::env(MARGIN_PATHS)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    path {
      lassign $fields - name start slack launch capture setup data launch_clock capture_clock
      dict set signoff_paths $name [dict create start $start slack $slack launch $launch capture $capture \
        setup $setup data $data launch_clock $launch_clock capture_clock $capture_clock points {}]
    }
    point {
      lassign $fields - name pin arrival master added
      dict with signoff_paths $name {
        lappend points [list $pin $arrival $master $added]
      }
    }
    end {
      set finished 1
    }
    default {
      close $channel
      give_up "$::env(MARGIN_PATHS): line not understood: $line"
    }
  }
}
close $channel
if {!$finished} {
  give_up "$::env(MARGIN_PATHS) is incomplete"
}

# ----------------------------------------------------------------------------
# Parts of each endpoint's optimism
# ----------------------------------------------------------------------------

proc stage_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

# Arcs of a path as from-pin>to-pin, with their delay
proc arcs_of {points} {
  set arcs [dict create]
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    if {$previous ne ""} {
      lassign $previous from before
      dict set arcs "$from>$pin" [expr {$arrival - $before}]
    }
    set previous $point
  }
  return $arcs
}

proc add_to {variable key value} {
  upvar 1 $variable table
  if {![dict exists $table $key]} {
    dict set table $key 0.0
  }
  dict set table $key [expr {[dict get $table $key] + $value}]
}

proc is_scan_end {name} {
  expr {[string match */SI $name] || [string match scan_out* $name]}
}

# Kind of change behind one sign-off arc that the stage does not time
# Kind of change behind one sign-off arc that the stage does not time. An
# added cell counts before a changed master.
proc change_of {from to info} {
  set added {}
  set resized {}
  foreach name [list $from $to] {
    set owner [owner_of $name]
    if {$owner eq ""} {
      continue
    }
    lassign [dict get $info $name] master stage
    set cell [get_cells -quiet $owner]
    if {$cell eq ""} {
      lappend added [expr {[string match hold* $owner] ? "hold buffers, $stage" : "repair buffers, $stage"}]
    } elseif {[get_property $cell ref_name] ne $master} {
      lappend resized "resizing or Vt swap"
    }
  }
  if {[llength $added]} {
    return [lindex $added 0]
  }
  if {[llength $resized]} {
    return [lindex $resized 0]
  }
  if {[is_scan_end $to]} {
    return "chain order"
  }
  return "rewired"
}

set classified {}
set unclassified {}
foreach entry $over {
  lassign $entry optimism name
  if {![dict exists $signoff_paths $name]} {
    lappend unclassified "$name (no sign-off path)"
    continue
  }
  set signoff [dict get $signoff_paths $name]
  set info [dict create]
  foreach point [dict get $signoff points] {
    lassign $point pin arrival master added
    dict set info $pin [list $master $added]
  }

  # The stage's own path between the same ends and through the pins that it
  # shares with sign-off's path, or between the same ends alone
  set end_pin [stage_pin $name]
  set start_pin [stage_pin [dict get $signoff start]]
  set through {}
  foreach point [lrange [dict get $signoff points] 1 end-1] {
    set pin [stage_pin [lindex $point 0]]
    if {$pin ne ""} {
      lappend through -through $pin
    }
  }
  set match "same pins"
  set own ""
  if {$start_pin ne ""} {
    set own [path_facts -from $start_pin {*}$through -to $end_pin]
    if {$own eq ""} {
      set match "same ends"
      set own [path_facts -from $start_pin -to $end_pin]
    }
  }
  if {$own eq ""} {
    set match "other start"
    set own [path_facts -to $end_pin]
  }
  if {$own eq ""} {
    lappend unclassified "$name (no stage path)"
    continue
  }

  # Clock is the change of capture less that of launch, cells the arcs that
  # only one side times or whose cell changed master, and wire the rest of
  # the data path and the setup time. With another start, launch and data
  # both count as changed cells.
  set stage_arcs [arcs_of [dict get $own points]]
  set signoff_arcs [arcs_of [dict get $signoff points]]
  set changed [dict create]
  set cells 0.0
  dict for {arc delay} $signoff_arcs {
    lassign [split $arc >] from to
    if {$match ne "other start" && [dict exists $stage_arcs $arc]} {
      set owner [owner_of $to]
      if {$owner ne "" && $owner eq [owner_of $from]
          && [get_property [get_cells $owner] ref_name] ne [lindex [dict get $info $to] 0]} {
        set difference [expr {$delay - [dict get $stage_arcs $arc]}]
        add_to changed "resizing or Vt swap" $difference
        set cells [expr {$cells + $difference}]
      }
      continue
    }
    add_to changed [change_of $from $to $info] $delay
    set cells [expr {$cells + $delay}]
  }
  dict for {arc delay} $stage_arcs {
    if {$match eq "other start" || ![dict exists $signoff_arcs $arc]} {
      set cells [expr {$cells - $delay}]
    }
  }

  set clock [expr {[dict get $own capture] - [dict get $signoff capture]}]
  set launch_change [expr {[dict get $own launch] - [dict get $signoff launch]}]
  set data_change [expr {[dict get $signoff data] - [dict get $own data]}]
  set forced ""
  if {$match eq "other start"} {
    set cells [expr {$data_change - $launch_change}]
    set forced [expr {[is_scan_end $name] ? "chain order" : "rewired"}]
  } else {
    set clock [expr {$clock - $launch_change}]
  }
  set wire [expr {$data_change - $cells + [dict get $signoff setup] - [dict get $own setup]}]
  if {$match eq "other start"} {
    set wire [expr {[dict get $signoff setup] - [dict get $own setup]}]
  }
  set other [expr {[dict get $stage_slack $name] - [dict get $own slack]}]

  # Sign-off's slack as timed again differs from its list by under a ps
  set retimed [expr {[dict get $signoff slack] - [dict get $reference $name]}]
  set total [expr {$clock + $cells + $wire + $other + $retimed}]
  if {abs($total - $optimism) > $sum_tolerance_ps} {
    lappend unclassified [format "%s (parts add to %.1f ps, optimism %.1f ps)" $name $total $optimism]
    continue
  }

  set parts [list [list clock $clock] [list cells $cells] [list wire $wire]]
  lassign [lindex [lsort -real -decreasing -index 1 $parts] 0] dominant largest
  if {$largest <= 0} {
    lappend unclassified "$name (no part adds optimism)"
    continue
  }
  switch -- $dominant {
    clock { set class "clock estimate" }
    wire  { set class "wire estimate" }
    cells {
      set class $forced
      set most [expr {$forced eq "" ? 0.0 : "Inf"}]
      dict for {kind delay} $changed {
        if {$delay > $most} {
          set most $delay
          set class $kind
        }
      }
      if {$class eq ""} {
        set class "rewired"
      }
    }
  }
  lappend classified [dict create name $name optimism $optimism clock $clock cells $cells wire $wire \
    other $other class $class match $match start [dict get $signoff start] own_start [dict get $own start]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say [format "margin causes: %s, %s, against %s" $stage $::env(STAGE_DB) $::env(MARGIN_PATHS)]
say [format "margin causes: %s, %d endpoints over %.1f ps" $stage [llength $over] $limit]
say ""
say [format "%-8s %8s %8s %8s %8s %8s  %-24s %-11s %s" stage optimism clock cells wire other class match endpoint]
foreach record $classified {
  dict with record {
    say [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f  %-24s %-11s %s" $stage $optimism $clock $cells $wire \
      $other $class $match $name]
  }
}

set counts [dict create]
set worst [dict create]
foreach record $classified {
  set class [dict get $record class]
  dict incr counts $class
  if {![dict exists $worst $class] || [dict get $record optimism] > [dict get $worst $class]} {
    dict set worst $class [dict get $record optimism]
  }
}
say ""
say [format "%-8s %-28s %6s %10s" stage class count "worst ps"]
foreach class [lsort [dict keys $counts]] {
  say [format "%-8s %-28s %6d %10.1f" $stage $class [dict get $counts $class] [dict get $worst $class]]
}

set summary [env_or_empty MARGIN_SUMMARY]
if {$summary ne ""} {
  set out [open $summary w]
  puts $out "stage\t$stage"
  foreach class [lsort [dict keys $counts]] {
    puts $out [join [list class $class [dict get $counts $class] [format %.1f [dict get $worst $class]]] \t]
  }
  if {[llength $unclassified] == 0} {
    puts $out end
  }
  close $out
}

if {[llength $unclassified]} {
  say ""
  foreach entry $unclassified {
    say "margin causes: $stage: not classified: $entry"
  }
  say [format "margin causes: %s, %d of %d endpoints not classified" $stage [llength $unclassified] [llength $over]]
  say "MARGIN CAUSES FAIL"
  exit 1
}
say [format "margin causes: %s, %d endpoints classified" $stage [llength $classified]]
say "MARGIN CAUSES DONE"
exit 0
