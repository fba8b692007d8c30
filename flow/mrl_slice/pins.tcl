# ============================================================================
# pins.tcl  Slice pin sides
# ============================================================================

# Record, tick, status, reset and scan pins on the north edge. Request,
# credit, lane and clock pins on the south edge.
set north_patterns {core_rst scan_* rec_* tick init_done free_chunks* epoch* evt_*}
set south_patterns {clk req_* walk_done* lane_*}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set north [ports_matching $north_patterns]
set south [ports_matching $south_patterns]
set unassigned [llength [all_inputs]]
incr unassigned [llength [all_outputs]]
incr unassigned -[llength $north]
incr unassigned -[llength $south]
if {$unassigned != 0} {
  error "$unassigned ports match neither the north nor the south pin patterns"
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*

# No pin stands over a macro that touches its edge, beyond the core, or on
# the west and east edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set excluded [list left:* right:*]
foreach edge {top bottom} {
  lappend excluded [format "%s:0-%.3f" $edge [expr {[$core xMin] / double($dbu)}]]
  lappend excluded [format "%s:%.3f-%.3f" $edge [expr {[$core xMax] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - 1.0}]
  set x2 [expr {[$box xMax] / double($dbu) + 1.0}]
  if {[$box xMin] <= [$core xMin]} {
    set x1 0.0
  }
  if {[$box xMax] >= [$core xMax]} {
    set x2 [expr {[$die xMax] / double($dbu)}]
  }
  if {[$box yMax] >= [$core yMax]} {
    lappend excluded [format "top:%.3f-%.3f" $x1 $x2]
  }
  if {[$box yMin] <= [$core yMin]} {
    lappend excluded [format "bottom:%.3f-%.3f" $x1 $x2]
  }
}
foreach region $excluded {
  lappend ::env(PLACE_PINS_ARGS) -exclude $region
}
