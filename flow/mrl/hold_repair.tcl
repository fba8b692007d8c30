# ============================================================================
# hold_repair.tcl  Hold repair of the tree and the global route
# ============================================================================

# Options of the router's own hold repair
if {[info exists ::env(PNR_HOLD_TCL)] && $::env(PNR_HOLD_TCL) ne ""} {
  source $::env(PNR_HOLD_TCL)
}

# The flow's repair pads setup and hold in one call, and its hold repair
# pads every path under the margin once an end misses it (399 buffers for
# 14 ends at the global route of run V1). Setup is repaired alone, and hold
# then only on the ends that miss the margin, keeping the setup margin.
proc top_repair_timing {} {
  set before [top_hold_buffer_count]
  repair_timing_helper -setup
  set options [expr {[info exists ::env(TOP_HOLD_REPAIR_ARGS)] ? $::env(TOP_HOLD_REPAIR_ARGS) : {}}]
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    {*}$options -verbose
  puts [format "hold repair: %d hold buffers added, hold %.1f ps, setup %.1f ps" \
    [expr {[top_hold_buffer_count] - $before}] [worst_slack -min] [worst_slack -max]]
}

proc top_hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
