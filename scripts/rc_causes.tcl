# ============================================================================
# rc_causes.tcl  Per-net wire data for the RC error budget
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "rc causes"
set min_length 20.0

proc give_up {text} {
  say "rc causes: cannot run: $text"
  say "RC CAUSES FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach {variable what} {
  RC_DB "routed database" RC_SPEF "extracted parasitics" RC_BASE "flow wire settings"
} {
  require_file $check [env_or_empty $variable] $what
}
foreach variable {RC_NETS RC_SHAPES} {
  if {[env_or_empty $variable] eq ""} {
    give_up "$variable names no output file"
  }
}
set layers {M1 M2 M3 M4 M5 M6 M7}

foreach library [env_or_empty RC_LIBS] {
  require_file $check $library "Liberty file"
  read_liberty $library
}
if {[env_or_empty RC_LIBS] eq ""} {
  give_up "no Liberty files, which give the settings their units"
}
set ff_scale [expr {[sta::capacitance_ui_sta 1.0] * 1e15}]
set ohm_scale [sta::resistance_ui_sta 1.0]

read_db $::env(RC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
say "rc causes: $::env(RC_DB) against $::env(RC_SPEF)"

# The flow's settings are applied as the flow sources them, and every value
# set on the way is kept, so the last one of each layer is the one in use.
set applied {}
rename set_layer_rc flow_set_layer_rc
proc set_layer_rc {args} {
  global applied
  set name ""
  foreach {option value} $args {
    if {$option in {-layer -via}} {
      set name $value
    }
  }
  foreach {option value} $args {
    if {$option in {-resistance -capacitance}} {
      dict set applied $name [string range $option 1 end] $value
    }
  }
  flow_set_layer_rc {*}$args
}
source $::env(RC_BASE)
rename set_layer_rc {}
rename flow_set_layer_rc set_layer_rc

# Cut resistances in ohm, by which the extraction's via resistors are known
set cut_ohms {}
dict for {name values} $applied {
  if {[string match V* $name] && [dict exists $values resistance]} {
    lappend cut_ohms [expr {[dict get $values resistance] * $ohm_scale}]
  }
}
if {[llength $cut_ohms] == 0} {
  give_up "$::env(RC_BASE) sets no via resistance"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Per net: total, coupling and pin-node capacitance (fF), and the count of
# resistors whose value is exactly a cut resistance. Pin capacitance of the
# cells is not in the file (PIN_CAP NONE), so the pin nodes hold only the
# wire that reaches each pin.
set spef [open $::env(RC_SPEF)]
set names {}
set extracted {}
set section header
set cap_scale ""
set res_scale ""
set number 0
set unit_scale {FF 1.0 PF 1e3 NF 1e6 OHM 1.0 KOHM 1e3}
while {[gets $spef line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match //* $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set head [lindex $words 0]
  switch -exact -- $head {
    *C_UNIT - *R_UNIT {
      set unit [string toupper [lindex $words 2]]
      if {![dict exists $unit_scale $unit]} {
        give_up "$::env(RC_SPEF) line $number: unit $unit not known"
      }
      set scale [expr {[lindex $words 1] * [dict get $unit_scale $unit]}]
      if {$head eq "*C_UNIT"} {
        set cap_scale $scale
      } else {
        set res_scale $scale
      }
    }
    *NAME_MAP { set section names }
    *PORTS { set section ports }
    *D_NET {
      if {$cap_scale eq "" || $res_scale eq ""} {
        close $spef
        give_up "$::env(RC_SPEF) line $number: a net before the units"
      }
      set net [lindex $words 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set net [string map {\\ {}} $net]
      set total [expr {[lindex $words 2] * $cap_scale}]
      set coupled 0.0
      set on_pins 0.0
      set via_resistors 0
      set resistors 0
      set pins {}
      set section net
    }
    *CONN { set section conn }
    *CAP { set section capacitors }
    *RES { set section resistors }
    *END {
      dict set extracted $net [list $total $coupled $on_pins $via_resistors $resistors]
      set section between
    }
    *P - *I {
      if {$section ne "conn" && $section ne "ports"} {
        close $spef
        give_up "$::env(RC_SPEF) line $number not understood: $line"
      }
      if {$section eq "conn"} {
        dict set pins [lindex $words 1] 1
      }
    }
    default {
      set value [lindex $words end]
      if {$section eq "names" && [llength $words] == 2} {
        dict set names $head [lindex $words 1]
      } elseif {$section eq "resistors" && [llength $words] == 4 && [string is double -strict $value]} {
        set ohms [expr {$value * $res_scale}]
        incr resistors
        foreach cut $cut_ohms {
          if {abs($ohms - $cut) < 1e-3} {
            incr via_resistors
            break
          }
        }
      } elseif {$section eq "capacitors" && [llength $words] in {3 4} && [string is double -strict $value]} {
        set farads [expr {$value * $cap_scale}]
        if {[llength $words] == 4} {
          set coupled [expr {$coupled + $farads}]
        }
        if {[dict exists $pins [lindex $words 1]]} {
          set on_pins [expr {$on_pins + $farads}]
        }
      } elseif {$section in {header ports}} {
        continue
      } else {
        close $spef
        give_up "$::env(RC_SPEF) line $number not understood: $line"
      }
    }
  }
}
close $spef
if {$section ne "between" || [dict size $extracted] == 0} {
  give_up "$::env(RC_SPEF) has no nets or ends inside a net"
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# Every wire segment goes to the shape file, so that the track occupancy
# beside each judged net can be measured against all other nets. Power
# shapes are written under net name "-".
set shape_file [open $::env(RC_SHAPES) w]
puts $shape_file "# layer pitch direction"
foreach layer $layers {
  set object [$tech findLayer $layer]
  if {$object eq "NULL"} {
    continue
  }
  puts $shape_file [format "layer\t%s\t%d\t%s" $layer [$object getPitch] [$object getDirection]]
}

set wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          puts $shape_file [format "box\t-\t%s\t%d\t%d\t%d\t%d" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set lengths {}
  set vias 0
  set last ""
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
        if {$step > 0} {
          puts $shape_file [format "wire\t%s\t%s\t%d\t%d\t%d\t%d" $name $layer {*}$last {*}$point]
        }
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      incr vias
    }
  }
  set micron {}
  dict for {layer step} $lengths {
    dict set micron $layer [expr {double($step) / $dbu}]
  }
  set pin_count [expr {[$net getITermCount] + [$net getBTermCount]}]
  dict set wires $name [list $micron $vias $pin_count]
}
close $shape_file

set judged {}
dict for {net entry} $wires {
  set total [tcl::mathop::+ 0.0 {*}[dict values [lindex $entry 0]]]
  if {$total <= $min_length} {
    continue
  }
  if {![dict exists $extracted $net]} {
    give_up "net $net over $min_length um is not in the extraction"
  }
  dict set judged $net $entry
}
if {[dict size $judged] == 0} {
  give_up "no net over $min_length um"
}
say [format "rc causes: %d routed nets, %d extracted, %d over %.0f um" \
  [dict size $wires] [dict size $extracted] [dict size $judged] $min_length]

# ----------------------------------------------------------------------------
# Global route lengths and the flow's estimate
# ----------------------------------------------------------------------------

if {![grt::have_routes]} {
  give_up "$::env(RC_DB) holds no global route"
}
set corner [sta::cmd_corner]
set timer_nets {}
foreach net [get_nets -hierarchical *] {
  dict set timer_nets [string map {\\ {}} [get_full_name $net]] $net
}
dict for {net entry} $judged {
  if {![dict exists $timer_nets $net]} {
    give_up "the timer has no net $net"
  }
}

# The estimate is linear in the layer capacitances, so 1 fF/um on one layer
# and none on the others gives the global route's length on that layer.
set guided {}
foreach probe $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -capacitance [expr {$layer eq $probe ? 1.0 / $ff_scale : 0.0}]
  }
  estimate_parasitics -global_routing
  dict for {net entry} $judged {
    dict set guided $net $probe [expr {[[dict get $timer_nets $net] wire_capacitance $corner max] * 1e15}]
  }
}

source $::env(RC_BASE)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Net table
# ----------------------------------------------------------------------------

set out [open $::env(RC_NETS) w]
set values {}
foreach layer $layers {
  lappend values $layer [format %.6f [expr {[dict get $applied $layer capacitance] * $ff_scale}]]
}
puts $out "# capacitance fF/um\t[join $values \t]"
set header {net extracted coupled on_pins spef_vias spef_resistors global_estimate routed_estimate vias pins}
foreach layer $layers {
  lappend header routed_$layer global_$layer
}
puts $out [join $header \t]
set worst_probe 0.0
dict for {net entry} $judged {
  lassign $entry lengths vias pin_count
  lassign [dict get $extracted $net] total coupled on_pins via_resistors resistors
  set global [expr {[[dict get $timer_nets $net] wire_capacitance $corner max] * 1e15}]
  set routed_estimate 0.0
  set probed 0.0
  set row {}
  foreach layer $layers {
    set routed [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    set guide [dict get $guided $net $layer]
    if {![dict exists $applied $layer capacitance]} {
      give_up "$layer has no capacitance in $::env(RC_BASE)"
    }
    set value [expr {[dict get $applied $layer capacitance] * $ff_scale}]
    set routed_estimate [expr {$routed_estimate + $routed * $value}]
    set probed [expr {$probed + $guide * $value}]
    lappend row [format %.3f $routed] [format %.3f $guide]
  }
  set worst_probe [expr {max($worst_probe, abs($probed - $global) / max($global, 1e-6))}]
  puts $out [join [concat [list $net [format %.5f $total] [format %.5f $coupled] [format %.5f $on_pins] \
    $via_resistors $resistors [format %.5f $global] [format %.5f $routed_estimate] $vias $pin_count] $row] \t]
}
close $out
if {$worst_probe > 0.001} {
  give_up [format "the global route estimate differs by %.2f%% from its probed layer lengths" [expr {100 * $worst_probe}]]
}

say "rc causes: capacitance per layer in use (fF/um): $values"
say "rc causes: wrote $::env(RC_NETS) and $::env(RC_SHAPES)"
