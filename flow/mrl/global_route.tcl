# ============================================================================
# global_route.tcl  Figures of the top after global routing
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

top_stage_report global_route $::env(REPORTS_DIR)/top_global_route.rpt
