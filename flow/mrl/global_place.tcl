# ============================================================================
# global_place.tcl  Scan chains and scan enable tree after placement
# ============================================================================

# Every pin is placed with the floorplan, so the flow skips its first global
# placement, and the chains are stitched after the last one instead.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]
