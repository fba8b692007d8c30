# ============================================================================
# floorplan.tcl  Slices placed and top flops made scan flops
# ============================================================================

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# Repair options of the router, kept in the database for every later stage
if {[info exists ::env(PNR_TOP_TCL)] && $::env(PNR_TOP_TCL) ne ""} {
  source $::env(PNR_TOP_TCL)
}
