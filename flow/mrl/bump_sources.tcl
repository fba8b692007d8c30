# ============================================================================
# bump_sources.tcl  Bump source points on the top's M9 straps
# ============================================================================

# The chip's flip-chip bumps lie on one square array of 150 um pitch, VDD
# and VSS alternating in x and in y, with the array centred on the die.
# Only the 50 um landing pad of each bump is taken to feed the grid. A pad
# feeds the M9 straps of its net that lie under it, at points on a 4 um
# lattice over the part of each strap under the pad.
set bump_pitch 150.0
set pad_size    50.0
set point_step   4.0

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]

# ----------------------------------------------------------------------------
# M9 straps by net
# ----------------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bumps: no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [expr {double([$wire xMin]) / $units}] [expr {double([$wire xMax]) / $units}] \
        [expr {double([$wire yMin]) / $units}] [expr {double([$wire yMax]) / $units}]]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    error "bumps: $net_name has no M9 strap"
  }
}

# ----------------------------------------------------------------------------
# Points along one side of a pad's overlap with a strap
# ----------------------------------------------------------------------------

# One point at the middle of an overlap shorter than a step, else points a
# step apart and centred in it
proc lattice_points {low high step} {
  set span [expr {$high - $low}]
  if {$span < $step} {
    return [list [expr {($low + $high) / 2.0}]]
  }
  set count [expr {int(floor($span / $step))}]
  set first [expr {$low + ($span - ($count - 1) * $step) / 2.0}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$first + $index * $step}]
  }
  return $points
}

# ----------------------------------------------------------------------------
# Pads and points
# ----------------------------------------------------------------------------

# Every lattice position whose whole pad lies on the die holds a bump,
# VDD where the column and row indices add up to an even number
set columns [expr {int(floor(($width - $pad_size) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($height - $pad_size) / $bump_pitch)) + 1}]
set x_start [expr {($width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_start [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
set half_pad [expr {$pad_size / 2.0}]

set points [dict create VDD {} VSS {}]
set pads   [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set pad_x [expr {$x_start + $column * $bump_pitch}]
    set pad_y [expr {$y_start + $row * $bump_pitch}]
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_west strap_east strap_south strap_north
      set west  [expr {max($strap_west, $pad_x - $half_pad)}]
      set east  [expr {min($strap_east, $pad_x + $half_pad)}]
      set south [expr {max($strap_south, $pad_y - $half_pad)}]
      set north [expr {min($strap_north, $pad_y + $half_pad)}]
      if {$west >= $east || $south >= $north} {
        continue
      }
      foreach x [lattice_points $west $east $point_step] {
        foreach y [lattice_points $south $north $point_step] {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
      incr fed
    }
    if {$fed == 0} {
      error [format "bumps: %s pad at (%.1f, %.1f) is over no %s strap" $net_name $pad_x $pad_y $net_name]
    }
    dict lappend pads $net_name [format "(%.2f, %.2f) over %d straps" $pad_x $pad_y $fed]
  }
}

# ----------------------------------------------------------------------------
# Sign-off fragment
# ----------------------------------------------------------------------------

set out [open $::env(TOP_BUMPS) w]
puts $out "# Written by flow/mrl/bump_sources.tcl from the top's power grid; not edited by hand."
puts $out [format "# %d VDD and %d VSS bumps on one %.0f um array, %.0f um landing pads, die %.3f x %.3f um." \
  [llength [dict get $pads VDD]] [llength [dict get $pads VSS]] $bump_pitch $pad_size $width $height]
foreach net_name {VDD VSS} {
  foreach pad [dict get $pads $net_name] {
    puts $out "# $net_name pad at $pad"
  }
}
puts $out ""
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  puts $out "  [join [dict get $points $net_name] ",\n  "],"
  puts $out "\]"
}
close $out

puts [format "bumps: %d VDD pads (%d points), %d VSS pads (%d points)" \
  [llength [dict get $pads VDD]] [llength [dict get $points VDD]] \
  [llength [dict get $pads VSS]] [llength [dict get $points VSS]]]
