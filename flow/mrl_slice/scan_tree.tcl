# ============================================================================
# scan_tree.tcl  Scan enable tree and clock gates after placement
# ============================================================================

# Runs after the last global placement, since its timing-driven start
# removes buffers. The buffers and inverter pairs that placement put on the
# net are taken out first, and every scan enable pin goes back on the port's
# net. Loads are then split by place, x and y in turn, until each group fits
# one buffer, which goes to the centre of its group. Levels are added until
# the root net is within the fanout too.
set block   [ord::get_db_block]
set fanout  $::env(SLICE_SCAN_ENABLE_FANOUT)
set buffer  $::env(SLICE_SCAN_ENABLE_BUFFER)

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan tree: no net on port scan_en"
}
set net [$port getNet]

# Repeaters already on the net, and the pins behind them
set repeaters {}
set sinks {}
set pending [list $net 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending current inverted]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      if {$inverted} {
        error "scan tree: [$inst getName]/[[$iterm getMTerm] getName] gets the scan enable inverted"
      }
      lappend sinks $iterm
      continue
    }
    lappend repeaters $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$inverted ^ [string match INV* $master]}]
      }
    }
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}
foreach inst $repeaters {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      odb::dbNet_destroy [$output getNet]
    }
  }
  odb::dbInst_destroy $inst
}

proc split_by_place {loads fanout axis} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$axis + 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set other [expr {1 - $axis}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout $other] \
    [split_by_place [lrange $sorted $half end] $fanout $other]]
}

set dbu [$block getDbUnitsPerMicron]
set level 0
set leaves {}
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] <= $fanout} {
    break
  }
  set groups [split_by_place $loads $fanout 0]
  foreach group $groups {
    set pins {}
    set x 0
    set y 0
    foreach load $group {
      lappend pins [sta::db_to_sta_pin [lindex $load 0]]
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set count [llength $group]
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins \
      -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
      -buffer_name scan_enable_l$level -net_name scan_enable_l$level]
    if {$level == 0} {
      lappend leaves $inst
    }
  }
  puts "scan tree: level $level, [llength $loads] loads under [llength $groups] buffers"
  incr level
}

# The constraints hold the scan enable constant in the functional mode, so
# timing repair after the tree took out 68 of the 256 leaves and hung up to
# 88 scan enable pins on one BUFx4 (0.445 ns of slew). The leaves are kept
# as built.
set_dont_touch $leaves

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The tree builder moves every clock gate onto the mean place of its
# registers, 20 to 25 um away from the lane entry gates' enable logic, and
# their enable paths were timed about 45 ps too short at placement. Each gate
# is put there now, so that resizing and placement time the wire that the
# tree will leave.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved
  }
}
puts "clock gates: $moved moved onto their registers"
