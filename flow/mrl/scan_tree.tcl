# ============================================================================
# scan_tree.tcl  Buffer tree on the scan enable
# ============================================================================

# Runs after the last global placement, since its timing-driven start
# removes buffers. The buffers and inverter pairs that placement put on the
# net are taken out first, and every scan enable pin goes back on the port's
# net. Loads are then split by place, x and y in turn, until each group fits
# one buffer, which goes to the centre of its group. Levels are added until
# the root net is within the fanout too.
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline_from_db]
set block   [ord::get_db_block]
set fanout  $::env(TOP_SCAN_ENABLE_FANOUT)
set buffer  $::env(TOP_SCAN_ENABLE_BUFFER)
set trunk_buffer $::env(TOP_SCAN_ENABLE_TRUNK_BUFFER)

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

# Rows of the top, in which the leaves stand: the west strip, and east of
# it the south strip, the centre channel and the north strip, which the
# slice rows keep apart. Returns the area nearest to a point in um.
proc row_area {outline x y} {
  if {$x < [dict get $outline x0]} {
    return west
  }
  set south_edge [dict get $outline y0]
  set north_edge [expr {$south_edge + [dict get $outline pitch_y] + [dict get $outline slice_height]}]
  set centre [expr {$south_edge + [dict get $outline slice_height] + [dict get $outline channel_y] / 2.0}]
  set best south
  set distance [expr {abs($y - $south_edge / 2.0)}]
  foreach {area middle} [list centre $centre north [expr {($north_edge + [dict get $outline die_height]) / 2.0}]] {
    if {abs($y - $middle) < $distance} {
      set best $area
      set distance [expr {abs($y - $middle)}]
    }
  }
  return $best
}

# A slice's scan enable pin lies on its north edge, 60 um from the slice's
# centre, so a load is placed by its pin where it is a block.
set dbu [$block getDbUnitsPerMicron]
set level 0
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
      lappend loads [list $iterm \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] <= $fanout} {
    break
  }

  # Leaves serve one row area each. Split by place alone, a leaf took flops
  # of the south strip and the centre channel and drove 123 um across a
  # south-row slice.
  if {$level == 0} {
    set areas [dict create]
    foreach load $loads {
      dict lappend areas [row_area $outline [expr {[lindex $load 1] / double($dbu)}] \
        [expr {[lindex $load 2] / double($dbu)}]] $load
    }
    set groups {}
    dict for {area members} $areas {
      lappend groups {*}[split_by_place $members $fanout 0]
    }
  } else {
    set groups [split_by_place $loads $fanout 0]
  }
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
    insert_buffer -buffer_cell [expr {$level == 0 ? $buffer : $trunk_buffer}] -load_pins $pins \
      -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
      -buffer_name scan_enable_l$level -net_name scan_enable_l$level
  }
  puts "scan tree: level $level, [llength $loads] loads under [llength $groups] buffers"
  incr level
}

# Port driver
# The root buffer stands at the centre of its loads, about 170 um from the
# port on the east edge, and the port's own BUFx2 drove that wire at 0.39 ns
# of slew. A trunk buffer beside the port drives it instead.
set core   [$block getCoreArea]
set margin [expr {2 * $dbu}]
set pin    [$port getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
set pins {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pins [sta::db_to_sta_pin $iterm]
  }
}
insert_buffer -buffer_cell $trunk_buffer -load_pins $pins \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name scan_enable_l$level -net_name scan_enable_l$level
puts "scan tree: port driver $trunk_buffer at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [llength $pins] loads"

# The constraints hold the scan enable constant in the functional mode, so
# timing repair saw the tree as free, merged its leaves, made its buffers
# smaller and hung 41 flops on one BUFx2. Every buffer of the tree is kept
# as built, found from the port down.
set kept 0
set pending [list $net]
while {[llength $pending] > 0} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_enable_l* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan tree: $kept buffers kept"
