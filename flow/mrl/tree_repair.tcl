# ============================================================================
# tree_repair.tcl  Tree stage, then slew and load repair
# ============================================================================

source [file join [file dirname [info script]] post_cts.tcl]

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------

# The tree stage adds output port buffers at the ports and remaps gates in
# its timing repair, after placement's repair of slew and load. Global
# routing was left to repair those nets (27 of its 32 signal nets in
# release 1.1), so they are repaired here on the placement estimate.
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_stage_report cts $::env(REPORTS_DIR)/top_cts.rpt
