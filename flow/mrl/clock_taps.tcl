# ============================================================================
# clock_taps.tcl  Trunk tap of a sink by its location
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

# Returns {column row} of the tap that a sink at (x, y) um hangs on. The
# west strip hangs on column 0 and the east strip on column 3. The south
# row is the strip below the south slices, the north row the strip above
# the north slices, and the centre row everything between.
proc top_tap_of_point {outline x y} {
  set south_edge [dict get $outline y0]
  set north_edge [expr {[dict get $outline y0] + [dict get $outline pitch_y] + [dict get $outline slice_height]}]
  if {$y <= $south_edge + 0.5} {
    set row south
  } elseif {$y >= $north_edge} {
    set row north
  } else {
    set row centre
  }
  set offset [expr {$x - [dict get $outline x0] + [dict get $outline channel_x] / 2.0}]
  set column [expr {max(0, min(3, int(floor($offset / [dict get $outline pitch_x]))))}]
  return [list $column $row]
}

# Centre of an instance in um, or of its pin for a hardened block
proc top_sink_point {iterm} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
