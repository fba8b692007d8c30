# ============================================================================
# detail_route.tcl  Figures of the top after detailed routing
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
top_stage_report detail_route $::env(REPORTS_DIR)/top_detail_route.rpt
