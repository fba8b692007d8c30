# ============================================================================
# place_hold.tcl  Hold before the tree, padded after resizing
# ============================================================================

# The input ports carry a minimum delay of 0 from the mean clock arrival,
# and the SRAMs a hold time of 50 ps, so the hold need of both stands before
# any tree and is padded here, where placement times the buffers. Hold from
# a register to another register is left to the tree's repair, because the
# planned latencies read every such path with the whole early-to-late spread
# of a group as skew.
set flops {}
foreach cell [all_registers -cells] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master ne "NULL" && ![$master isBlock]} {
    lappend flops $cell
  }
}
set register_clocks [all_registers -clock_pins]
set_false_path -hold -from $register_clocks -to $flops

# Hold is timed at the fast corner, whose tree is about 40% shorter, so the
# repair reads the latencies measured there and the slow ones come back after
read_sdc $::env(SLICE_PRE_TREE_FAST_SDC)

# Placement clears the flow's repair margins, so the slice's own are used
repair_timing -hold -hold_margin $::env(SLICE_PORT_HOLD_MARGIN) \
  -setup_margin $::env(SLICE_PORT_SETUP_MARGIN) -verbose

read_sdc $::env(SLICE_PRE_TREE_SDC)
unset_path_exceptions -hold -from $register_clocks -to $flops
