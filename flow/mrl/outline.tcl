# ============================================================================
# outline.tcl  Strip widths and slice array of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Strips and channels (um)
# ----------------------------------------------------------------------------

set ::top_strip_north   10.0
set ::top_strip_centre  12.0
set ::top_strip_south   20.0
set ::top_strip_west    22.0
set ::top_strip_east     7.0
set ::top_channel       12.0
set ::top_core_margin    1.08

# Slice origins step on a grid that keeps the slices' M4 and M5 pins on the
# top's tracks (x: 9 x 0.048 = 8 sites) and its rows in pairs (y).
set ::top_slice_step_x   0.432
set ::top_slice_step_y   0.54
set ::top_die_step_y     0.54

# ----------------------------------------------------------------------------
# Array of two rows of four
# ----------------------------------------------------------------------------

# Returns the die and the slice positions for a slice of the given size. The
# die is made exactly twice as wide as tall, and the surplus of the shorter
# side goes to the west strip (width) or the south strip (height), so that no
# channel grows past its nominal width.
proc top_outline {slice_width slice_height} {
  set pitch_x [expr {floor(($slice_width + $::top_channel) / $::top_slice_step_x + 1e-6) * $::top_slice_step_x}]
  set pitch_y [expr {floor(($slice_height + $::top_strip_centre) / $::top_slice_step_y + 1e-6) * $::top_slice_step_y}]

  set width_min  [expr {$::top_strip_west + 3 * $pitch_x + $slice_width + $::top_strip_east}]
  set height_min [expr {$::top_strip_south + $pitch_y + $slice_height + $::top_strip_north}]
  set height [expr {max($height_min, $width_min / 2.0)}]
  set height [expr {ceil($height / $::top_die_step_y - 1e-6) * $::top_die_step_y}]
  set width  [expr {2.0 * $height}]

  set x0 [expr {$width - $::top_strip_east - 3 * $pitch_x - $slice_width}]
  set x0 [expr {floor($x0 / $::top_slice_step_x + 1e-6) * $::top_slice_step_x}]
  set y0 [expr {$height - $::top_strip_north - $pitch_y - $slice_height}]
  set y0 [expr {floor($y0 / $::top_slice_step_y + 1e-6) * $::top_slice_step_y}]

  return [dict create \
    die_width    $width \
    die_height   $height \
    slice_width  $slice_width \
    slice_height $slice_height \
    x0           $x0 \
    y0           $y0 \
    pitch_x      $pitch_x \
    pitch_y      $pitch_y \
    channel_x    [expr {$pitch_x - $slice_width}] \
    channel_y    [expr {$pitch_y - $slice_height}]]
}

# Lower-left corner of slice s: slices 0 to 3 form the north row and 4 to 7
# the south row, both from west to east.
proc top_slice_origin {outline index} {
  set column [expr {$index % 4}]
  set row    [expr {$index < 4 ? 1 : 0}]
  set x [expr {[dict get $outline x0] + $column * [dict get $outline pitch_x]}]
  set y [expr {[dict get $outline y0] + $row * [dict get $outline pitch_y]}]
  return [list $x $y]
}

# Outline of the slice master as read from its abstract
proc top_outline_from_db {} {
  set master [[ord::get_db] findMaster mrl_slice]
  if {$master eq "NULL"} {
    error "outline: no master mrl_slice in the loaded LEFs"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [top_outline [expr {double([$master getWidth]) / $units}] \
                      [expr {double([$master getHeight]) / $units}]]
}
