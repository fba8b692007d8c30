# ============================================================================
# clock_trunk.tcl  Core clock trunk along the centre channel
# ============================================================================

source [file join [file dirname [info script]] clock_taps.tcl]

set outline [top_outline_from_db]
set block   [ord::get_db_block]
set units   [[[ord::get_db] getTech] getDbUnitsPerMicron]

set ::top_trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
if {$::top_trunk_master eq "NULL"} {
  error "clock trunk: no master $::env(TOP_TRUNK_BUFFER)"
}

set x0       [dict get $outline x0]
set pitch_x  [dict get $outline pitch_x]
set ::top_trunk_y [expr {[dict get $outline y0] + [dict get $outline slice_height] \
                    + [dict get $outline channel_y] / 2.0}]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Places a trunk buffer at (x, y), fed from the net input, and returns the
# net that it drives.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::top_trunk_master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $output
}

# Repeats a net from x_from to x_to in segments of at most the given length,
# and returns the last net.
proc trunk_run {name x_from x_to input} {
  set length [expr {abs($x_to - $x_from)}]
  set count [expr {int(ceil($length / $::env(TOP_TRUNK_SEGMENT) - 1e-6))}]
  set net $input
  for {set step 1} {$step < $count} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / double($count)}]
    set net [trunk_buffer ${name}_repeater$step $x $::top_trunk_y $net]
  }
  return $net
}

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "clock trunk: no net clk"
}
set sinks [$clock_net getITerms]

# ----------------------------------------------------------------------------
# Tap positions
# ----------------------------------------------------------------------------

# Each column gets a buffer on the trunk line right above its north-row
# slice's clock pin, and three taps: one in the centre channel beside it and
# one each in the north and south strips, which the slices separate from the
# channel. The south row's clock pin faces the south strip and hangs on the
# south tap. With one tap a column, the tree reached the south strip of
# column 0 through the west strip, about 100 ps late.
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set pin [[$block findInst u_slice$column] findITerm clk]
  if {$pin eq "NULL"} {
    error "clock trunk: u_slice$column has no clk pin"
  }
  set box [$pin getBBox]
  lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
}
set half_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}] \
                 [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]]
set middle_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]

set south_edge [dict get $outline y0]
set north_edge [expr {[dict get $outline y0] + [dict get $outline pitch_y] + [dict get $outline slice_height]}]
set tap_y [dict create \
  south  [expr {$south_edge / 2.0}] \
  centre $::top_trunk_y \
  north  [expr {($north_edge + [dict get $outline die_height]) / 2.0}]]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Root at the pin, a repeated run to the middle, then an H of equal arms:
# middle to the two halves, each half to its two columns.
set root_x    [expr {$::top_core_margin + 1.0}]
set root_net  [trunk_buffer clk_trunk_root $root_x $::top_trunk_y $clock_net]
set run_net   [trunk_run clk_trunk_run $root_x $middle_x $root_net]
set middle    [trunk_buffer clk_trunk_middle $middle_x $::top_trunk_y $run_net]

set taps [dict create]
set column_nets [dict create]
foreach half {0 1} {
  set x [lindex $half_x $half]
  set arm [trunk_run clk_trunk_arm$half $middle_x $x $middle]
  set half_net [trunk_buffer clk_trunk_half$half $x $::top_trunk_y $arm]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set column_x [lindex $tap_x $column]
    set branch [trunk_run clk_trunk_branch$column $x $column_x $half_net]
    set column_net [trunk_buffer clk_trunk_column$column $column_x $::top_trunk_y $branch]
    dict set column_nets $column $column_net
    foreach row {south centre north} {
      dict set taps $column $row \
        [trunk_buffer clk_tap${column}_$row $column_x [dict get $tap_y $row] $column_net]
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks by tap
# ----------------------------------------------------------------------------

# Every sink moves to the tap of its column and row. The west strip hangs on
# column 0 and the east strip on column 3, each by height. A slice gets a
# tap of its own beside the one of its row, so that its registers can be
# balanced against the top's registers that take its data, apart from the
# top's registers on the same row.
set counts [dict create]
set ::top_slice_taps {}
foreach iterm $sinks {
  if {![$iterm isInputSignal] || [$iterm getInst] eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  lassign [top_sink_point $iterm] x y
  lassign [top_tap_of_point $outline $x $y] column row
  $iterm disconnect
  if {[regexp {^u_slice([0-7])$} [$inst getName] -> index]} {
    set column [expr {$index % 4}]
    set tap [trunk_buffer clk_tap${column}_slice$index [expr {[lindex $tap_x $column] + 2.0}] \
      [dict get $tap_y $row] [dict get $column_nets $column]]
    $iterm connect $tap
    lappend ::top_slice_taps [$tap getName]
    continue
  }
  $iterm connect [dict get $taps $column $row]
  dict incr counts "$column $row"
}

# A tap left without sinks is removed again
set ::top_clock_taps {}
dict for {column rows} $taps {
  dict for {row net} $rows {
    set count [expr {[dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0}]
    puts [format "clock trunk: %-6s tap of column %d drives %4d sinks" $row $column $count]
    if {$count == 0} {
      odb::dbInst_destroy [$block findInst clk_tap${column}_$row]
      odb::dbNet_destroy $net
    } else {
      lappend ::top_clock_taps [$net getName]
    }
  }
}
