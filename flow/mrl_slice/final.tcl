# ============================================================================
# final.tcl  Figures of the finished slice, extracted
# ============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] .. extraction.tcl]

# The stock report's extracted file is replaced by the sign-off extractor's
rcx_write_spef $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef

# The stock report reads the extracted file once for all corners, which
# leaves the fast corner's hold a few ps off sign-off. Each corner reads it
# on its own here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

slice_stage_report final $::env(REPORTS_DIR)/slice_final.rpt

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/slice_final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/slice_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/slice_final_limits.rpt
