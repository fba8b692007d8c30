# ============================================================================
# pre_tree_clear.tcl  Planned clock latencies removed before the tree
# ============================================================================

source [file join [file dirname [info script]] tree_latency.tcl]

# A pin latency holds even on a propagated clock, so every latency that the
# placement stages carried is removed before the tree is built and timed.
unset_clock_latency [all_clocks]
unset_clock_latency [get_pins -hierarchical *]

set left [tree_latency_pins]
set count [expr {[dict size [dict get $left pin]] + [dict size [dict get $left clock]]}]
if {$count} {
  error "pre tree clear: $count clock latencies remain, [lindex [dict keys [dict get $left pin]] 0] first"
}
puts "pre tree clear: no clock latency remains"
