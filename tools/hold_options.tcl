# ============================================================================
# hold_options.tcl  laypnr options of the top's hold repair to a margin
# ============================================================================

# laypnr's repair_timing pads ends that already meet the hold margin as well,
# unless -hold_missed_only is given. On the routed top of run U2 its repair
# to 12 ps found 70 ends under the margin and put in 1,054 hold buffers,
# most of them on paths that met hold without them.
set ::env(TOP_HOLD_REPAIR_ARGS) [list -hold_missed_only]
puts "hold options: repair_timing $::env(TOP_HOLD_REPAIR_ARGS)"
