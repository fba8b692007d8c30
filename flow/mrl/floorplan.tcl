# ============================================================================
# floorplan.tcl  Slices placed and top flops made scan flops
# ============================================================================

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
