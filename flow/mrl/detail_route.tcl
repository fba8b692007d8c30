# ============================================================================
# detail_route.tcl  Repair and figures after detailed routing
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

top_stage_report detail_route $::env(REPORTS_DIR)/top_detail_route.rpt
