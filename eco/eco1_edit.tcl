# ============================================================================
# eco1_edit.tcl  Netlist edit of ECO 1 on the routed top
# ============================================================================

read_db $::env(ECO1_START_DB)
source $::env(ECO1_CONES)

set db     [ord::get_db]
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set added   {}
set removed 0
set touched [dict create]

proc master {name} {
  set cell [$::db findMaster $name]
  if {$cell eq "NULL"} {
    error "eco1 edit: no cell $name"
  }
  return $cell
}

# Instance names keep the escaped brackets of the netlist they came from
proc plain {name} {
  string map {\\ ""} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc net_name {name} {
  regsub -all {[^A-Za-z0-9_.]} $name _
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc new_net {name} {
  set name [net_name $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc new_inst {master_name name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco1 edit: $name exists already"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1 edit: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Registers of the routed top
# ----------------------------------------------------------------------------

set flops_by_rtl [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set flops_by_rtl [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

proc routed_flop {name} {
  set rtl [lindex [split $name \$] 0]
  if {![dict exists $::flops_by_rtl $rtl]} {
    error "eco1 edit: no register $rtl in the routed top"
  }
  return [dict get $::flops_by_rtl $rtl]
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# The scan flop takes the name of the synthesized register. Its threshold
# and clock leaf follow once it has a place.
set new_flops [dict create]
foreach entry $eco1_registers {
  lassign $entry kind name synth_master clock d_net qn_net
  if {$kind ne "new"} {
    continue
  }
  set rtl [lindex [split $name \$] 0]
  if {[dict exists $flops_by_rtl $rtl]} {
    error "eco1 edit: $rtl is already in the routed top"
  }
  set inst [new_inst SDFHx1_ASAP7_75t_R [escaped $name]]
  connect $inst QN [new_net "eco1_$rtl"]
  dict set new_flops $name [list $inst $clock]
  dict set flops_by_rtl $rtl $inst
}

# ----------------------------------------------------------------------------
# Cone leaves
# ----------------------------------------------------------------------------

# An input port's leaf is the net after its input buffer
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco1 edit: no port $name"
  }
  set net [$port getNet]
  set buffers [loads $net]
  if {[llength $buffers] == 1 && [string match BUF* [[[[lindex $buffers 0] getInst] getMaster] getName]]} {
    return [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set leaf_nets [dict create]
foreach entry $eco1_leaves {
  lassign $entry synth_net kind ref pin
  switch $kind {
    register {
      set net [[[routed_flop $ref] findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "eco1 edit: $ref has no QN net"
      }
    }
    port {
      set net [port_net $ref]
    }
    macro {
      set net [[[$block findInst $ref] findITerm $pin] getNet]
    }
    const {
      set tie [new_inst [expr {$ref ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] "eco1_tie_$synth_net"]
      set net [new_net "eco1_tie_net_$synth_net"]
      connect $tie [expr {$ref ? "H" : "L"}] $net
    }
  }
  dict set leaf_nets $synth_net $net
}

proc cone_net {synth_net} {
  if {[dict exists $::leaf_nets $synth_net]} {
    return [dict get $::leaf_nets $synth_net]
  }
  return [new_net "eco1_$synth_net"]
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

foreach entry $eco1_cells {
  lassign $entry name cell pins
  set inst [new_inst $cell "eco1[string trimright $name _]"]
  foreach {pin synth_net} $pins {
    connect $inst $pin [cone_net $synth_net]
  }
}

# ----------------------------------------------------------------------------
# Register inputs and the sweep of the old cones
# ----------------------------------------------------------------------------

set changed_flops {}
foreach entry $eco1_registers {
  lassign $entry kind name synth_master clock d_net qn_net
  if {$kind eq "new"} {
    connect [lindex [dict get $new_flops $name] 0] D [cone_net $d_net]
    continue
  }
  set inst [routed_flop $name]
  set d [$inst findITerm D]
  set old [$d getNet]
  $d disconnect
  touch $old
  connect $inst D [cone_net $d_net]
  lappend changed_flops $inst
  lappend sweep [$old getName]
}

# Gates whose outputs no longer drive anything go, until none is left
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set output [driver $net]
  if {$output eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$output getInst]
  if {[is_flop $inst] || [[$inst getMaster] isBlock] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isInputSignal] && [$pin_net getSigType] eq "SIGNAL"} {
      lappend inputs [$pin_net getName]
      touch $pin_net
    }
  }
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend sweep {*}$inputs
}

# ----------------------------------------------------------------------------
# Counter clear
# ----------------------------------------------------------------------------

proc qn_of {rtl} {
  [[dict get $::flops_by_rtl $rtl] findITerm QN] getNet
}

proc has_flop {rtl} {
  dict exists $::flops_by_rtl $rtl
}

proc gate {cell name pins} {
  set inst [new_inst $cell $name]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  return $inst
}

proc inverted {net name} {
  set out [new_net $name]
  gate INVx1_ASAP7_75t_R "${name}_inv" [list A $net Y $out]
  return $out
}

# Decode of the counter being cleared. The core reset is folded in, since a
# clear seen in the first cycle of a core reset must not load the counter.
set seen [inverted [qn_of u_counters.clear_seen] eco1_clear_seen]
set now [new_net eco1_clear_now]
gate AND3x1_ASAP7_75t_R eco1_clear_now_and [list A $seen B [qn_of u_counters.clear_seen_last] \
  C [qn_of u_reset_dist.core_rst] Y $now]
for {set k 0} {$k < 3} {incr k} {
  set slot_n($k) [qn_of "u_counters.clear_slot\[$k\]"]
  set slot($k) [inverted $slot_n($k) "eco1_clear_slot_$k"]
}

# Operand bits of the restart value, in true polarity. A step bit is taken
# from the D input of its last-step register where there is one, so that
# the step register's own output, on the counters' critical path, gets no
# new load.
proc recent_bit {i bit} {
  set rtl "u_counters.g_counter\[$i\].recent\[$bit\]"
  if {![has_flop $rtl]} {
    return ""
  }
  inverted [qn_of $rtl] "eco1_recent_${i}_$bit"
}

proc step_bit {i bit} {
  foreach rtl [list "u_counters.g_counter\[$i\].step_last\[$bit\]" "u_counters.g_counter\[$i\].step_last"] {
    if {[has_flop $rtl] && ($bit == 0 || [string match *\] $rtl])} {
      return [[[dict get $::flops_by_rtl $rtl] findITerm D] getNet]
    }
  }
  set rtl "u_counters.step\[[expr {6 * $i + $bit}]\]"
  if {$bit >= 6 || ![has_flop $rtl]} {
    return ""
  }
  inverted [qn_of $rtl] "eco1_step_${i}_$bit"
}

# Ripple sum of the two steps since the read and the step of the clear
# cycle, which is the value a cleared counter restarts from
proc restart_sum {i} {
  set sum {}
  set carry ""
  for {set bit 0} {$bit < 32} {incr bit} {
    set terms {}
    foreach term [list [recent_bit $i $bit] [step_bit $i $bit] $carry] {
      if {$term ne ""} {
        lappend terms $term
      }
    }
    set name "eco1_restart_${i}_$bit"
    switch [llength $terms] {
      0 {
        break
      }
      1 {
        lappend sum [lindex $terms 0]
        set carry ""
      }
      2 {
        set out [new_net $name]
        set carry [new_net "${name}_carry"]
        gate XOR2x1_ASAP7_75t_R "${name}_xor" [list A [lindex $terms 0] B [lindex $terms 1] Y $out]
        gate AND2x2_ASAP7_75t_R "${name}_and" [list A [lindex $terms 0] B [lindex $terms 1] Y $carry]
        lappend sum $out
      }
      3 {
        set half [new_net "${name}_half"]
        set out [new_net $name]
        set carry [new_net "${name}_carry"]
        gate XOR2x1_ASAP7_75t_R "${name}_xor0" [list A [lindex $terms 0] B [lindex $terms 1] Y $half]
        gate XOR2x1_ASAP7_75t_R "${name}_xor1" [list A $half B [lindex $terms 2] Y $out]
        gate MAJx2_ASAP7_75t_R "${name}_maj" [list A [lindex $terms 0] B [lindex $terms 1] \
          C [lindex $terms 2] Y $carry]
        lappend sum $out
      }
    }
  }
  return $sum
}

# Pins of a cell that the core reset reaches through buffers and inverters
# alone, each with 0 where the pin sees the reset's QN (low in reset) and 1
# where it sees the reset itself
proc reset_pins {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 16} {incr depth} {
      set output [driver $net]
      if {$output eq "NULL"} {
        break
      }
      set source [$output getInst]
      set cell [[$source getMaster] getName]
      if {[is_flop $source]} {
        if {[string match u_reset_dist.core_rst* [plain [$source getName]]]} {
          lappend result $iterm $parity
        }
        break
      }
      if {[string match INV* $cell]} {
        set parity [expr {!$parity}]
      } elseif {![string match BUF* $cell]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return $result
}

# The clear joins the core reset at the gate that already holds each counter
# bit at zero, so that it stays off the adder's carry path. The bits that the
# restart sum reaches then take it in through an AO21 after that gate.
set gated_bits 0
set reset_gates [dict create]
for {set i 0} {$i < 8} {incr i} {
  set literals [list $now]
  for {set k 0} {$k < 3} {incr k} {
    lappend literals [expr {($i >> $k) & 1 ? $slot($k) : $slot_n($k)}]
  }

  # One decode copy for each quarter of the counter
  set copies $::env(ECO1_DECODE_COPIES)
  for {set copy 0} {$copy < $copies} {incr copy} {
    set clear_copy($copy) [new_net "eco1_clear_${i}_$copy"]
    set clear_n_copy($copy) [new_net "eco1_clear_n_${i}_$copy"]
    gate AND4x1_ASAP7_75t_R "eco1_clear_and_${i}_$copy" [list A [lindex $literals 0] B [lindex $literals 1] \
      C [lindex $literals 2] D [lindex $literals 3] Y $clear_copy($copy)]
    gate INVx1_ASAP7_75t_R "eco1_clear_inv_${i}_$copy" [list A $clear_copy($copy) Y $clear_n_copy($copy)]
  }

  set sum [restart_sum $i]
  for {set bit 0} {$bit < 32} {incr bit} {
    set copy [expr {$bit * $copies / 32}]
    set index [expr {32 * $i + $bit}]
    set flop [dict get $flops_by_rtl "u_counters.counter_value\[$index\]"]
    set d [$flop findITerm D]
    set next [$d getNet]
    set output [driver $next]
    if {$output eq "NULL"} {
      error "eco1 edit: counter bit $index has no driver on [$next getName]"
    }
    set pins [reset_pins [$output getInst]]
    if {![llength $pins]} {
      error "eco1 edit: the core reset reaches no pin of [[$output getInst] getName] at counter bit $index"
    }

    # Reset pin nets shared by a quarter get one gate
    foreach {pin parity} $pins {
      set reset [$pin getNet]
      set key "$i $copy [$reset getName] $parity"
      if {![dict exists $reset_gates $key]} {
        set net [new_net "eco1_reset_or_clear_${i}_${copy}_[dict size $reset_gates]"]
        set name "eco1_reset_or_clear_gate_${i}_${copy}_[dict size $reset_gates]"
        if {$parity} {
          gate OR2x2_ASAP7_75t_R $name [list A $reset B $clear_copy($copy) Y $net]
        } else {
          gate AND2x2_ASAP7_75t_R $name [list A $reset B $clear_n_copy($copy) Y $net]
        }
        dict set reset_gates $key $net
      }
      $pin disconnect
      touch $reset
      $pin connect [dict get $reset_gates $key]
    }

    if {$bit < [llength $sum]} {
      set loaded [new_net "eco1_counter_next_$index"]
      gate AO21x1_ASAP7_75t_R "eco1_counter_restart_$index" \
        [list A1 [lindex $sum $bit] A2 $clear_copy($copy) B $next Y $loaded]
      $d disconnect
      touch $next
      connect $flop D $loaded
    }
    incr gated_bits
  }
}

# ----------------------------------------------------------------------------
# Places, thresholds, clocks and scan enable
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins around it, then the
# detailed placer makes it legal.
proc pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::xy($inst)]} {
    return $::xy($inst)
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tcl::mathfunc::avg {args} {
  expr {[tcl::mathop::+ {*}$args] / double([llength $args])}
}

for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set point [pin_xy $other]
          if {[llength $point]} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
          }
        }
      }
    }
    if {[llength $xs]} {
      set ::xy($inst) [list [expr {round([tcl::mathfunc::avg {*}$xs])}] \
                            [expr {round([tcl::mathfunc::avg {*}$ys])}]]
    }
  }
}

set core [$block getCoreArea]
foreach inst $added {
  if {![info exists ::xy($inst)]} {
    set ::xy($inst) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign $::xy($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock leaves that reach their port through buffers only, never through a
# clock gate, and the scan enable nets, by the places of their flops
proc leaf_clock {net} {
  if {[info exists ::leaf_clock_memo($net)]} {
    return $::leaf_clock_memo($net)
  }
  set start $net
  set clock ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set clock [[lindex [$net getBTerms] 0] getName]
      break
    }
    set output [driver $net]
    if {$output eq "NULL"} {
      break
    }
    set inst [$output getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [$input getNet]
  }
  set ::leaf_clock_memo($start) $clock
  return $clock
}

set sinks {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [dict exists $new_flops [plain [$inst getName]]]} {
    continue
  }
  set clock [leaf_clock [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend sinks [list $inst $x $y $clock]
}

proc nearest {x y clock} {
  set best ""
  set best_distance inf
  foreach sink $::sinks {
    lassign $sink inst sx sy sink_clock
    if {$clock ne "" && $sink_clock ne $clock} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# A new flop joins the leaf of its nearest flop of the same clock. One that
# lies farther than this from that flop is put beside it, since the leaf
# would otherwise reach it over a long wire: counter_clear, placed among
# the counters 98 um from its reg_clk leaf, read 95.8 ps of clock slew
# against 60 ps (run E15).
set leaf_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set moved_to_leaf 0
dict for {name entry} $new_flops {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set neighbour [nearest $x $y $clock]
  if {$neighbour eq ""} {
    error "eco1 edit: no $clock leaf for $name"
  }
  lassign [$neighbour getLocation] nx ny
  if {abs($nx - $x) + abs($ny - $y) > $leaf_reach} {
    $inst setLocation $nx $ny
    incr moved_to_leaf
  }
  set vt [lindex [split [[$neighbour getMaster] getName] _] end]
  $inst swapMaster [master "SDFHx1_ASAP7_75t_$vt"]
  connect $inst CLK [[$neighbour findITerm CLK] getNet]
  connect $inst SE [[$neighbour findITerm SE] getNet]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set out $::env(ECO1_LAYOUT_DIR)
set handle [open $out/1_edit.touched w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
set handle [open $out/1_edit.added w]
puts $handle [join [lmap inst $added {$inst getName}] \n]
close $handle

puts "eco1 edit: $moved_to_leaf new flops put beside their clock leaf"
puts [format "eco1 edit: %d cells added (%d flops), %d removed, %d counter bits gated, %d nets touched" \
  [llength $added] [dict size $new_flops] $removed $gated_bits [dict size $touched]]
write_db $out/1_edit.odb
write_def $out/1_edit.def
set physical {}
foreach lib [$db getLibs] {
  foreach cell [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $out/1_edit.v
