# ============================================================================
# rc_fit.tcl  Per-layer wire R and C against extraction
# ============================================================================

source [file join [file dirname [info script]] timing_load.tcl]

set check "rc fit"
set min_length 20.0
set tolerance 0.10
set required 0.90

proc give_up {text} {
  say "rc fit: cannot run: $text"
  say "RC FIT FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Settings files
# ----------------------------------------------------------------------------

# Reads set_layer_rc and set_wire_rc from a file, and its sources, in an
# interpreter of its own, so that a file holding anything else fails here
# rather than half-applied in the timer. Values stay in the kit's units.
proc read_rc_file {path} {
  set reader [interp create]
  $reader eval {
    set layers {}
    proc set_layer_rc {args} {
      global layers
      set name ""
      set values {}
      foreach {option value} $args {
        switch -- $option {
          -layer - -via { set name $value }
          -resistance { dict set values resistance $value }
          -capacitance { dict set values capacitance $value }
          default { error "set_layer_rc: unknown option $option" }
        }
      }
      if {$name eq ""} {
        error "set_layer_rc without -layer or -via"
      }
      foreach {key value} $values {
        if {![string is double -strict $value]} {
          error "set_layer_rc $name: $key '$value' is not a number"
        }
        dict set layers $name $key $value
      }
    }
    proc set_wire_rc {args} {}
  }
  if {[catch {$reader eval [list source $path]} message]} {
    interp delete $reader
    give_up "$path: $message"
  }
  set layers [$reader eval {set layers}]
  interp delete $reader
  return $layers
}

proc merge_rc {base over} {
  dict for {name values} $over {
    dict for {key value} $values {
      dict set base $name $key $value
    }
  }
  return $base
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach {variable what} {
  RC_DB "routed database" RC_SPEF "extracted parasitics" RC_BASE "flow wire settings"
} {
  require_file $check [env_or_empty $variable] $what
}
set layers [env_or_empty RC_LAYERS]
if {$layers eq ""} {
  set layers {M2 M3 M4 M5 M6 M7}
}

# Lengths that the capacitance is fitted on
set fit_lengths [env_or_empty RC_LENGTHS]
if {$fit_lengths eq ""} {
  set fit_lengths routed
}
if {$fit_lengths ni {routed global_route}} {
  give_up "RC_LENGTHS is '$fit_lengths', not routed or global_route"
}

set base [read_rc_file $::env(RC_BASE)]

# The Liberty files set the units of the settings files
foreach library [env_or_empty RC_LIBS] {
  require_file $check $library "Liberty file"
  read_liberty $library
}
if {[env_or_empty RC_LIBS] eq ""} {
  give_up "no Liberty files, which give the settings their units"
}
set ohm_scale [sta::resistance_ui_sta 1.0]
set ff_scale [expr {[sta::capacitance_ui_sta 1.0] * 1e15}]

read_db $::env(RC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "rc fit: $::env(RC_DB) against $::env(RC_SPEF)"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Total capacitance (fF), the sum of the resistors (ohm) and the coupling
# capacitance of every net. A net's resistors form a tree, so their sum is
# its wire and via resistance.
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
      set net [lindex $words 1]
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      set net [string map {\\ {}} $net]
      dict set extracted $net [list [expr {[lindex $words 2] * $cap_scale}] 0.0 0.0]
      set section net
    }
    *CONN { set section net }
    *CAP { set section capacitors }
    *RES { set section resistors }
    *END { set section between }
    default {
      if {$section eq "names" && [llength $words] == 2} {
        dict set names $head [lindex $words 1]
      } elseif {$section eq "resistors" && [llength $words] == 4 && [string is double -strict [lindex $words 3]]} {
        lassign [dict get $extracted $net] cap res coupled
        dict set extracted $net [list $cap [expr {$res + [lindex $words 3] * $res_scale}] $coupled]
      } elseif {$section eq "capacitors" && [llength $words] in {3 4} && [string is double -strict [lindex $words end]]} {
        if {[llength $words] == 4} {
          lassign [dict get $extracted $net] cap res coupled
          dict set extracted $net [list $cap $res [expr {$coupled + [lindex $words 3] * $cap_scale}]]
        }
      } elseif {$section in {header ports net}} {
        continue
      } else {
        close $spef
        give_up "$::env(RC_SPEF) line $number not understood: $line"
      }
    }
  }
}
close $spef
if {$cap_scale eq "" || $res_scale eq "" || [dict size $extracted] == 0} {
  give_up "$::env(RC_SPEF) has no units or no nets"
}

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------

# Length on each layer (um, along the wire's centre line) and vias by cut
set wires {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set lengths {}
  set vias {}
  set last ""
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict incr vias [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict incr vias [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
    }
  }
  set micron {}
  dict for {layer step} $lengths {
    dict set micron $layer [expr {double($step) / $dbu}]
  }
  dict set wires [string map {\\ {}} [$net getName]] [list $micron $vias]
}
if {[dict size $wires] == 0} {
  give_up "$::env(RC_DB) has no routed wires"
}

# Nets over the length limit, each with its extraction
set judged {}
set missing {}
dict for {net entry} $wires {
  set total [tcl::mathop::+ 0.0 {*}[dict values [lindex $entry 0]]]
  if {$total <= $min_length} {
    continue
  }
  if {![dict exists $extracted $net]} {
    lappend missing $net
    continue
  }
  dict set judged $net [concat $entry [dict get $extracted $net]]
}
if {[llength $missing]} {
  give_up "[llength $missing] nets over $min_length um are not in the extraction, [lindex $missing 0] first"
}
if {[dict size $judged] == 0} {
  give_up "no net over $min_length um"
}
say [format "rc fit: %d routed nets, %d extracted, %d over %.0f um" \
  [dict size $wires] [dict size $extracted] [dict size $judged] $min_length]

# ----------------------------------------------------------------------------
# Global route lengths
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

# The flow's estimate is linear in the layer capacitances, so the length
# that it gives a net on one layer is the net's wire capacitance with
# 1 fF/um on that layer and none on the others. The sum is checked against
# the real estimate further down.
set probe_layers [concat M1 $layers]
set guided {}
foreach probe $probe_layers {
  foreach layer $probe_layers {
    set_layer_rc -layer $layer -capacitance [expr {$layer eq $probe ? 1.0 / $ff_scale : 0.0}]
  }
  estimate_parasitics -global_routing
  dict for {net entry} $judged {
    set length [expr {[[dict get $timer_nets $net] wire_capacitance $corner max] * 1e15}]
    if {$length > 0.0} {
      dict set guided $net $probe $length
    }
  }
}
proc add_lengths {name lengths} {
  upvar $name sums
  dict for {layer length} $lengths {
    dict set sums $layer [expr {([dict exists $sums $layer] ? [dict get $sums $layer] : 0.0) + $length}]
  }
}

proc sum_of {sums layer} {
  expr {[dict exists $sums $layer] ? [dict get $sums $layer] : 0.0}
}

set guided_total 0.0
set routed_total 0.0
set routed_by_layer {}
set guided_by_layer {}
dict for {net entry} $judged {
  if {![dict exists $guided $net]} {
    dict set guided $net {}
  }
  add_lengths routed_by_layer [lindex $entry 0]
  add_lengths guided_by_layer [dict get $guided $net]
  set guided_total [expr {$guided_total + [tcl::mathop::+ 0.0 {*}[dict values [dict get $guided $net]]]}]
  set routed_total [expr {$routed_total + [tcl::mathop::+ 0.0 {*}[dict values [lindex $entry 0]]]}]
}
say [format "rc fit: nets over %.0f um, %.0f um routed and %.0f um in the global route" \
  $min_length $routed_total $guided_total]

# The capacitance fit takes its lengths from here
set fit_nets {}
dict for {net entry} $judged {
  if {$fit_lengths eq "global_route"} {
    lset entry 0 [dict get $guided $net]
  }
  dict set fit_nets $net $entry
}

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

# Solves the normal equations of a least-squares fit by Gaussian elimination
proc solve {matrix vector} {
  set size [llength $vector]
  for {set col 0} {$col < $size} {incr col} {
    set pivot $col
    for {set row [expr {$col + 1}]} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $col]) > abs([lindex $matrix $pivot $col])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $col]) < 1e-30} {
      return {}
    }
    foreach name {matrix vector} {
      set swap [lindex [set $name] $col]
      lset $name $col [lindex [set $name] $pivot]
      lset $name $pivot $swap
    }
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $col} {
        continue
      }
      set factor [expr {[lindex $matrix $row $col] / [lindex $matrix $col $col]}]
      for {set k $col} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $col $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $col]}]
    }
  }
  set result {}
  for {set k 0} {$k < $size} {incr k} {
    lappend result [expr {[lindex $vector $k] / [lindex $matrix $k $k]}]
  }
  return $result
}

# Fits one quantity per um on the given layers so that the relative error
# over the nets is least, every net weighing the same. The layers left out
# keep the flow's values, and vias add their resistance as they are.
proc fit_layers {nets fitted known quantity} {
  global ohm_scale ff_scale
  set size [llength $fitted]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  dict for {net entry} $nets {
    lassign $entry lengths vias cap res coupled
    set target [expr {$quantity eq "capacitance" ? $cap : $res}]
    set rest 0.0
    dict for {layer length} $lengths {
      if {$layer ni $fitted && [dict exists $known $layer $quantity]} {
        set rest [expr {$rest + $length * [dict get $known $layer $quantity]}]
      }
    }
    if {$quantity eq "resistance"} {
      dict for {cut count} $vias {
        if {[dict exists $known $cut resistance]} {
          set rest [expr {$rest + $count * [dict get $known $cut resistance]}]
        }
      }
    }
    set scale [expr {$quantity eq "capacitance" ? $ff_scale : $ohm_scale}]
    set rest [expr {$rest * $scale}]
    set row {}
    foreach layer $fitted {
      lappend row [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) / $target}]
    }
    set right [expr {($target - $rest) / $target}]
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
      lset vector $i [expr {[lindex $vector $i] + [lindex $row $i] * $right}]
    }
  }
  set values {}
  foreach layer $fitted value [solve $matrix $vector] {
    if {$value eq "" || $value <= 0.0} {
      give_up "no positive $quantity fits $layer"
    }
    dict set values $layer [expr {$value / $scale}]
  }
  return $values
}

# Layers of this level with wire on the judged nets
set used {}
dict for {net entry} $judged {
  foreach layer [dict keys [lindex $entry 0]] {
    dict incr used $layer
  }
}
set fit_layers {}
foreach layer $layers {
  if {[dict exists $used $layer]} {
    lappend fit_layers $layer
  }
}

# A least-squares fit is pulled by the nets that no value per layer can
# reach, while the figure counts the nets within 10%. With a band given,
# the fit is repeated on the nets within that band of the last fit until
# that set of nets stops changing.
proc trimmed_fit {nets fitted known band} {
  global ff_scale
  set values [fit_layers $nets $fitted $known capacitance]
  set inside [dict keys $nets]
  set rounds 0
  while {$band > 0.0 && $rounds < 20} {
    set applied $known
    dict for {layer value} $values {
      dict set applied $layer capacitance $value
    }
    set kept {}
    dict for {net entry} $nets {
      lassign $entry lengths vias cap
      set estimate 0.0
      dict for {layer length} $lengths {
        if {[dict exists $applied $layer capacitance]} {
          set estimate [expr {$estimate + $length * [dict get $applied $layer capacitance] * $ff_scale}]
        }
      }
      if {abs($estimate - $cap) <= $band * $cap} {
        dict set kept $net $entry
      }
    }
    if {[dict keys $kept] eq $inside} {
      break
    }
    set inside [dict keys $kept]
    set values [fit_layers $kept $fitted $known capacitance]
    incr rounds
  }
  say [format "rc fit: capacitance fitted on %d of %d nets after %d rounds, band %.0f%%" \
    [llength $inside] [dict size $nets] $rounds [expr {100 * $band}]]
  return $values
}

set fit_band [env_or_empty RC_FIT_BAND]
if {$fit_band eq ""} {
  set fit_band 0.0
}
if {![string is double -strict $fit_band] || $fit_band < 0.0} {
  give_up "RC_FIT_BAND is '$fit_band', not a fraction"
}

# The figure counts nets within the tolerance, which neither fit above
# maximizes. Along one layer each net is within it for one interval of that
# layer's value, so the value inside the most intervals is found exactly by a
# sweep. Layers are taken in turn until no layer gains a net.
proc share_fit {nets fitted known values} {
  global ff_scale tolerance
  set applied $known
  dict for {layer value} $values {
    dict set applied $layer capacitance $value
  }
  set rounds 0
  set best 0
  while {$rounds < 20} {
    set gained 0
    foreach layer $fitted {
      set events {}
      set fixed 0
      dict for {net entry} $nets {
        lassign $entry lengths vias cap
        set rest 0.0
        set own 0.0
        dict for {name length} $lengths {
          if {$name eq $layer} {
            set own $length
          } elseif {[dict exists $applied $name capacitance]} {
            set rest [expr {$rest + $length * [dict get $applied $name capacitance] * $ff_scale}]
          }
        }
        if {$own > 0.0} {
          lappend events [list [expr {((1.0 - $tolerance) * $cap - $rest) / $own}] 1] \
            [list [expr {((1.0 + $tolerance) * $cap - $rest) / $own}] -1]
        } elseif {abs($rest - $cap) <= $tolerance * $cap} {
          incr fixed
        }
      }
      set events [lsort -real -index 0 [lsort -integer -decreasing -index 1 $events]]
      set inside 0
      set most 0
      set chosen ""
      for {set k 0} {$k < [llength $events] - 1} {incr k} {
        incr inside [lindex $events $k 1]
        set here [lindex $events $k 0]
        if {$inside > $most && $here > 0.0} {
          set most $inside
          set chosen [expr {($here + [lindex $events [expr {$k + 1}] 0]) / 2.0}]
        }
      }
      if {$chosen ne "" && $most + $fixed > $best} {
        set best [expr {$most + $fixed}]
        dict set applied $layer capacitance [expr {$chosen / $ff_scale}]
        set gained 1
      }
    }
    incr rounds
    if {!$gained} {
      break
    }
  }
  say [format "rc fit: capacitance set layer by layer for the most nets within %.0f%%, %d of %d after %d rounds" \
    [expr {100 * $tolerance}] $best [dict size $nets] $rounds]
  set result {}
  foreach layer $fitted {
    dict set result $layer [dict get $applied $layer capacitance]
  }
  return $result
}

set fit_method [env_or_empty RC_FIT_METHOD]
if {$fit_method eq ""} {
  set fit_method least_squares
}
if {$fit_method ni {least_squares share}} {
  give_up "RC_FIT_METHOD is '$fit_method', not least_squares or share"
}

set fit {}
if {[llength $fit_layers]} {
  set values [trimmed_fit $fit_nets $fit_layers $base $fit_band]
  if {$fit_method eq "share"} {
    set values [share_fit $fit_nets $fit_layers $base $values]
  }
  dict for {layer value} $values {
    dict set fit $layer capacitance $value
  }
  dict for {layer value} [fit_layers $judged $fit_layers $base resistance] {
    dict set fit $layer resistance $value
  }
}
say "rc fit: capacitance fitted on [string map {_ { }} $fit_lengths] lengths, resistance on routed wires"

# ----------------------------------------------------------------------------
# Settings file
# ----------------------------------------------------------------------------

proc value_of {rc layer quantity} {
  if {[dict exists $rc $layer $quantity]} {
    return [dict get $rc $layer $quantity]
  }
  return ""
}

set written [env_or_empty RC_FIT_OUT]
if {$written ne ""} {
  set units [format "%s/um and %s/um" [dict get {1.0 ohm 1000.0 kohm} $ohm_scale] [dict get {1.0 fF 1000.0 pF} $ff_scale]]
  set out [open $written w]
  puts $out "# [string repeat = 76]"
  puts $out "# [file tail $written]  Wire R and C per layer, fitted to extraction"
  puts $out "# [string repeat = 76]"
  puts $out ""
  puts $out "# Generated by scripts/rc_fit.tcl (make rc-fit), in $units. The"
  puts $out "# comment after each line counts the nets over [format %.0f $min_length] um that its fit used."
  set method "[string map {_ { }} $fit_lengths] lengths"
  if {$fit_band > 0.0} {
    append method [format ", trimmed to a band of %.0f%%" [expr {100 * $fit_band}]]
  }
  set here "[pwd]/"
  puts $out "# Capacitance is fitted on the $method,"
  if {$fit_method eq "share"} {
    puts $out "# then set layer by layer to bring the most nets within [format %.0f [expr {100 * $tolerance}]]%,"
  }
  puts $out "# resistance on the routed wires."
  puts $out "# Fitted on [string map [list $here {}] $::env(RC_DB)]"
  puts $out "#   with [string map [list $here {}] $::env(RC_SPEF)]"
  puts $out ""
  foreach layer $layers {
    if {![dict exists $fit $layer]} {
      puts $out "# $layer keeps the flow's value: [$block getName] routes no net on it."
      continue
    }
    set values [dict get $fit $layer]
    puts $out [format "set_layer_rc -layer %-3s -resistance %.4E -capacitance %.4E  ;# %s" \
      $layer [dict get $values resistance] [dict get $values capacitance] [dict get $used $layer]]
  }
  close $out
  say "rc fit: wrote $written"
}

# ----------------------------------------------------------------------------
# Estimates against extraction
# ----------------------------------------------------------------------------

# The file judged is the one given, else this fit. Its values are laid over
# the flow's own, as the flow would source it after them.
set judged_file [env_or_empty RC_FILE]
if {$judged_file eq ""} {
  set judged_file $written
}
if {$judged_file eq ""} {
  give_up "neither RC_FILE nor RC_FIT_OUT names a settings file to judge"
}
require_file $check $judged_file "settings file to judge"
set judged_rc [read_rc_file $judged_file]
set applied [merge_rc $base $judged_rc]
say "rc fit: judged $judged_file over $::env(RC_BASE)"
set apart 0.0
set apart_at ""
dict for {layer values} $fit {
  dict for {quantity value} $values {
    set given [value_of $judged_rc $layer $quantity]
    set difference [expr {$given eq "" ? 1.0 : abs($given - $value) / $value}]
    if {$difference > $apart} {
      set apart $difference
      set apart_at "$layer $quantity"
    }
  }
}
if {$apart > 0.01} {
  say [format "rc fit: the judged file is up to %.1f%% from this fit (%s); make rc-fit writes it again" [expr {100 * $apart}] $apart_at]
}
foreach layer $layers {
  if {![dict exists $judged_rc $layer capacitance]} {
    say "rc fit: $layer keeps the flow's value in $judged_file"
  }
}

# The flow's own estimate, from its global route
source $::env(RC_BASE)
source $judged_file
estimate_parasitics -global_routing

set within_routed 0
set within_global 0
set within_load 0
set within_res 0
set by_layer {}
set worst {}
set global_ratios {}
set coupling {}
set estimate_sum 0.0
set extracted_sum 0.0
set linear_error 0.0
dict for {net entry} $judged {
  lassign $entry lengths vias cap res coupled
  lappend coupling [expr {$coupled / $cap}]
  set estimate 0.0
  set resistance 0.0
  dict for {layer length} $lengths {
    set value [value_of $applied $layer capacitance]
    if {$value eq ""} {
      give_up "$layer has no capacitance in $judged_file or $::env(RC_BASE)"
    }
    set estimate [expr {$estimate + $length * $value * $ff_scale}]
    set resistance [expr {$resistance + $length * [value_of $applied $layer resistance] * $ohm_scale}]
  }
  dict for {cut count} $vias {
    set value [value_of $applied $cut resistance]
    if {$value ne ""} {
      set resistance [expr {$resistance + $count * $value * $ohm_scale}]
    }
  }
  set routed_ok [expr {abs($estimate - $cap) <= $tolerance * $cap}]
  incr within_routed $routed_ok
  if {abs($resistance - $res) <= $tolerance * $res} {
    incr within_res
  }
  lappend worst [list [expr {$estimate / $cap}] $net]
  set estimate_sum [expr {$estimate_sum + $estimate}]
  set extracted_sum [expr {$extracted_sum + $cap}]

  set object [dict get $timer_nets $net]
  set global [expr {[$object wire_capacitance $corner max] * 1e15}]
  set pins [expr {[$object pin_capacitance $corner max] * 1e15}]
  set global_ok [expr {abs($global - $cap) <= $tolerance * $cap}]
  lappend global_ratios [expr {$global / $cap}]
  incr within_global $global_ok
  if {abs($estimate - $cap) <= $tolerance * ($cap + $pins)} {
    incr within_load
  }

  # The probed lengths must give the same estimate
  set probed 0.0
  dict for {layer length} [dict get $guided $net] {
    set probed [expr {$probed + $length * [value_of $applied $layer capacitance] * $ff_scale}]
  }
  set linear_error [expr {max($linear_error, abs($probed - $global) / max($global, 1e-6))}]

  # Share by the layer that holds most of the routed wire
  set main ""
  dict for {layer length} $lengths {
    if {$main eq "" || $length > [dict get $lengths $main]} {
      set main $layer
    }
  }
  if {![dict exists $by_layer $main]} {
    dict set by_layer $main {0 0 0}
  }
  lassign [dict get $by_layer $main] nets routed_in global_in
  dict set by_layer $main [list [incr nets] [incr routed_in $routed_ok] [incr global_in $global_ok]]
}
if {$linear_error > 0.001} {
  give_up [format "the global route estimate differs by %.2f%% from its probed layer lengths" [expr {100 * $linear_error}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say [format "%-6s %11s %10s %10s %11s %10s %10s %12s %12s %10s %10s" Layer "R ohm/um" "C fF/um" "Nets used" \
  "Flow R" "Flow C" "Main layer" "Routed in" "Global in" "Routed um" "Global um"]
foreach layer [concat M1 $layers] {
  set flow_r [value_of $base $layer resistance]
  set flow_c [value_of $base $layer capacitance]
  set flow [format "%11s %10s" \
    [if {$flow_r eq ""} {string cat -} else {format %.2f [expr {$flow_r * $ohm_scale}]}] \
    [if {$flow_c eq ""} {string cat -} else {format %.4f [expr {$flow_c * $ff_scale}]}]]
  set shares [format "%10s %12s %12s" 0 - -]
  if {[dict exists $by_layer $layer]} {
    lassign [dict get $by_layer $layer] nets routed_in global_in
    set shares [format "%10d %11.1f%% %11.1f%%" $nets [expr {100.0 * $routed_in / $nets}] [expr {100.0 * $global_in / $nets}]]
  }
  append shares [format " %10.0f %10.0f" [sum_of $routed_by_layer $layer] [sum_of $guided_by_layer $layer]]
  if {[dict exists $fit $layer]} {
    say [format "%-6s %11.2f %10.4f %10d %s %s" $layer [expr {[dict get $fit $layer resistance] * $ohm_scale}] \
      [expr {[dict get $fit $layer capacitance] * $ff_scale}] [dict get $used $layer] $flow $shares]
  } elseif {$layer in $layers} {
    say [format "%-6s %11s %10s %10s %s %s" $layer unfitted - 0 $flow $shares]
  } elseif {[sum_of $routed_by_layer $layer] + [sum_of $guided_by_layer $layer] > 0.0} {
    say [format "%-6s %11s %10s %10s %s %s" $layer - - - $flow $shares]
  }
}

set count [dict size $judged]
set ratios [lsort -real -index 0 $worst]
set low [lindex $ratios [expr {int(0.1 * $count)}] 0]
set middle [lindex $ratios [expr {int(0.5 * $count)}] 0]
set high [lindex $ratios [expr {int(0.9 * $count)}] 0]
say [format "rc fit: routed wires, estimate over extracted, 10th, 50th and 90th percentile: %.3f %.3f %.3f, over all nets together %.3f" \
  $low $middle $high [expr {$estimate_sum / $extracted_sum}]]
set global_ratios [lsort -real $global_ratios]
say [format "rc fit: global route, estimate over extracted, 10th, 50th and 90th percentile: %.3f %.3f %.3f" \
  [lindex $global_ratios [expr {int(0.1 * $count)}]] [lindex $global_ratios [expr {int(0.5 * $count)}]] \
  [lindex $global_ratios [expr {int(0.9 * $count)}]]]
set coupling [lsort -real $coupling]
say [format "rc fit: coupling share of extracted capacitance, 10th, 50th and 90th percentile: %.2f %.2f %.2f" \
  [lindex $coupling [expr {int(0.1 * $count)}]] [lindex $coupling [expr {int(0.5 * $count)}]] \
  [lindex $coupling [expr {int(0.9 * $count)}]]]
say [format "rc fit: resistance on routed wires within %.0f%% for %d of %d nets (%.1f%%)" \
  [expr {100 * $tolerance}] $within_res $count [expr {100.0 * $within_res / $count}]]
say [format "rc fit: wire capacitance with the pins' own added on both sides, within %.0f%% for %d of %d nets (%.1f%%)" \
  [expr {100 * $tolerance}] $within_load $count [expr {100.0 * $within_load / $count}]]

set failures {}
foreach {label within} [list "routed wires" $within_routed "global route" $within_global] {
  set share [expr {double($within) / $count}]
  say [format "rc fit: %s, capacitance within %.0f%% of extracted for %d of %d nets over %.0f um (%.1f%%, %.0f%% required)" \
    $label [expr {100 * $tolerance}] $within $count $min_length [expr {100 * $share}] [expr {100 * $required}]]
  if {$share < $required} {
    lappend failures $label
  }
}
if {[llength $failures]} {
  say "rc fit: [join $failures { and }] below [expr {round(100 * $required)}]%"
}
say "RC FIT [expr {[llength $failures] ? {FAIL} : {PASS}}]"
exit [expr {[llength $failures] ? 1 : 0}]
