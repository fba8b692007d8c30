# ============================================================================
# macro_place.tcl  List, timer and head macros of the slice
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

# List banks are the fakeram_256x64 instances in index order. Of the
# fakeram7_256x32 instances the head table is the one named head, the rest
# are timer banks in index order.
set list_banks  {}
set timer_banks {}
set head_tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x64"} {
    lappend list_banks $inst
  } elseif {$master eq "fakeram7_256x32" && [string match -nocase *head* $name]} {
    lappend head_tables $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend timer_banks $inst
  }
}
proc by_name {insts} {
  set named [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}
set list_banks  [by_name $list_banks]
set timer_banks [by_name $timer_banks]
if {[llength $list_banks] != 4 || [llength $timer_banks] != 4 || [llength $head_tables] != 1} {
  error "expected 4 list banks, 4 timer banks and 1 head table, found\
    [llength $list_banks], [llength $timer_banks] and [llength $head_tables]"
}
lassign $list_banks  list0 list1 list2 list3
lassign $timer_banks timer0 timer1 timer2 timer3
set head [lindex $head_tables 0]

set list_width  [[$list0 getMaster] getWidth]
set list_height [[$list0 getMaster] getHeight]
set row_width   [[$head getMaster] getWidth]
set row_height  [[$head getMaster] getHeight]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# Each fakeram has its pins on the west edge in R0. The west column is
# flipped about the y axis (MY, R180) so that its pins face east, the east
# column keeps them facing west (R0, MX). The upper bank of each column is
# also flipped about the x axis, so that the address and control pins of
# both banks of a column meet at its middle.
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

set east_x [expr {$core_right - $list_width}]
set upper_y [expr {$core_bottom + $list_height}]

set placements [list \
  $list0 $core_left $core_bottom MY \
  $list2 $core_left $upper_y     R180 \
  $list1 $east_x    $core_bottom R0 \
  $list3 $east_x    $upper_y     MX]

# North row, west to east: head table facing west, then two facing pairs
# of timer banks, each pair back to back with its neighbour. The row is
# centred between the columns on the site grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round($::env(SLICE_TIMER_CHANNEL) * $dbu)}]
set row_length [expr {5 * $row_width + 2 * $channel}]
set west_end [expr {$core_left + $list_width}]
set gap [expr {($east_x - $west_end - $row_length) / 2 / $site_width * $site_width}]

# The row sits lower than the top of the columns, so the head table faces
# the west column and the east column faces the last timer bank. Each end
# gap must hold the strip in front of those pins free of macros.
set facing [expr {round($::env(SLICE_MACRO_FACING) * $dbu)}]
if {$gap < $facing} {
  error "north row of macros is [expr {$row_length / double($dbu)}] um long and leaves\
    [expr {$gap / double($dbu)}] um at its ends, under the [expr {$facing / double($dbu)}] um\
    kept in front of the pins"
}
set row_y [expr {$core_top - $row_height}]
set x [expr {$west_end + $gap}]
foreach {inst orient space} [list \
    $head   R0 0 \
    $timer0 MY $channel \
    $timer2 R0 0 \
    $timer1 MY $channel \
    $timer3 R0 0] {
  lappend placements $inst $x $row_y $orient
  set x [expr {$x + $row_width + $space}]
}

# A macro flipped about the x axis brings its M4 pins half a track off the
# grid, where the router finds no access to them. It moves up onto a track
# that also leaves the wide-metal spacing of M4 to the macro below, since
# the obstructions of both are wide metal.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
lassign [lrange [$m4_grid getGridY] 0 1] track_origin track_next
set track_pitch [expr {$track_next - $track_origin}]
set wide_spacing [$m4 getSpacing $list_width $list_width]
set aligned {}
foreach {inst x y orient} $placements {
  $inst setOrient $orient
  $inst setLocation $x $y
  set pin [[$inst findITerm {addr_in[0]}] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set off_track [expr {($pin_y - $track_origin) % $track_pitch}]
  if {$off_track != 0} {
    set shift [expr {$track_pitch - $off_track}]
    while {$shift < $wide_spacing} {
      incr shift $track_pitch
    }
    set y [expr {$y + $shift}]
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
  lappend aligned $inst $x $y $orient
}
set placements $aligned

# ----------------------------------------------------------------------------
# Keep-outs for hold buffers
# ----------------------------------------------------------------------------

# A soft blockage along the pin edge of each macro keeps global placement
# out of a strip that later holds about five hold buffers per input pin, at
# half density.
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight]}]
foreach {inst x y orient} $placements {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set depth [expr {int(ceil(2.0 * 5 * $inputs * $hold_area / $height / $site_width)) * $site_width}]
  if {$orient in {MY R180}} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + $depth}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - $depth}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  puts [format "macro %-40s %-5s at %8.3f %8.3f, %3d inputs, keep-out %.2f um" \
    [$inst getName] $orient [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    $inputs [expr {$depth / double($dbu)}]]
}
