# ============================================================================
# cts.tcl  Clock tree settings of the slice
# ============================================================================

# Planned latencies off
source [file join [file dirname [info script]] pre_tree_clear.tcl]

# Options of the tree that the router's own tree builder adds
if {[info exists ::env(PNR_CTS_TCL)] && $::env(PNR_CTS_TCL) ne ""} {
  source $::env(PNR_CTS_TCL)
}
