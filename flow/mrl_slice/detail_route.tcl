# ============================================================================
# detail_route.tcl  Figures of the slice after detailed routing
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
slice_stage_report detail_route $::env(REPORTS_DIR)/slice_detail_route.rpt
