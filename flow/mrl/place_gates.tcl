# ============================================================================
# place_gates.tcl  Gate taps, hold padding and scan enable leaves
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_places [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_places [$inst getName] [$inst getLocation]
  }
}

source [file join [file dirname [info script]] place_hold.tcl]

# ----------------------------------------------------------------------------
# Scan enable of moved gates
# ----------------------------------------------------------------------------

# The scan enable tree is built on the global placement. A clock gate that
# place_hold.tcl moves onto its registers' tap keeps the leaf of its old
# place, and one gate moved 125 um from the centre channel to the south
# strip left its enable wire 3% over the slew limit at sign-off (run H3).
# A gate that moved farther than the reach is put onto the nearest leaf.
set reach [expr {$::env(TOP_SCAN_ENABLE_REACH) * $units}]

set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_l0* [$inst getName]]} {
    lappend leaves [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
  }
}

set rewired 0
dict for {name place} $gate_places {
  set inst [$block findInst $name]
  lassign $place old_x old_y
  lassign [$inst getLocation] x y
  if {abs($x - $old_x) + abs($y - $old_y) <= $reach} {
    continue
  }
  set iterm [$inst findITerm SE]
  set nearest ""
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq "" || $nearest eq [$iterm getNet]} {
    continue
  }
  $iterm disconnect
  $iterm connect $nearest
  incr rewired
  puts [format "place gates: %s moved to leaf net %s, %.1f um away" $name [$nearest getName] \
    [expr {$best / double($units)}]]
}
puts "place gates: $rewired moved clock gates onto a nearer scan enable leaf"
