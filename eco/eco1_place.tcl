# ============================================================================
# eco1_place.tcl  Legal places for the ECO 1 cells
# ============================================================================

read_db $::env(ECO1_LAYOUT_DIR)/1_edit.odb

set block [ord::get_db_block]
set added [dict create]
set handle [open $::env(ECO1_LAYOUT_DIR)/1_edit.added]
foreach name [split [string trim [read $handle]] \n] {
  dict set added $name 1
}
close $handle

# Fill is placed again once the routing is done
set fill_before [llength [$block getInsts]]
remove_fillers
puts "eco1 place: [expr {$fill_before - [llength [$block getInsts]]}] fill cells removed"

# Start cells are locked, so that only the new cells move
set locked {}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  dict set start_places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The new cells sit among routed wires near the register port, where the
# router found more nets than tracks around tightly packed new cells. Two
# sites of padding each side leave their pins room.
set new_insts [lmap name [dict keys $added] {$block findInst $name}]
set_placement_padding -instances $new_insts -left $::env(ECO1_PADDING) -right $::env(ECO1_PADDING)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Placement figures
set moved 0
dict for {name place} $start_places {
  if {[[$block findInst $name] getLocation] ne $place} {
    incr moved
  }
}
puts "eco1 place: [dict size $added] cells placed, cells_moved $moved"
if {$moved} {
  error "eco1 place: $moved start cells moved"
}

write_db $::env(ECO1_LAYOUT_DIR)/2_place.odb
write_def $::env(ECO1_LAYOUT_DIR)/2_place.def
