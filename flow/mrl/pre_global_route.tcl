# ============================================================================
# pre_global_route.tcl  Repair of the global route, setup then hold
# ============================================================================

source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] route_rule.tcl]

# The flow's global route stage calls its repair helper once, for setup and
# hold together. It is replaced by the split repair for this stage alone.
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    if {$args eq "-setup"} {
      flow_repair_timing_helper -setup
    } else {
      top_repair_timing
    }
  }
}
