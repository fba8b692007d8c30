# ============================================================================
# global_route.tcl  Figures of the slice after global routing
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

slice_stage_report global_route $::env(REPORTS_DIR)/slice_global_route.rpt
