# ============================================================================
# synth.tcl  gatesyn script for the slice and the top
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit, so the standard cells (ps) come
# before the macros (ns).
foreach library [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options $::env(SYNTH_RTL)

# Registers keep the names and values of the RTL, so that the equivalence
# check and sign-off's register checks can pair them. This costs about 5% of
# cells against the free policy.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results             > $out_dir/results.rpt
report_estimate            > $out_dir/estimate.rpt
report_cell_usage -flat    > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

set cell_count 0
set slvt_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_count
  }
}
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
set report [open $out_dir/threshold_share.rpt w]
puts $report [format "cells        %d" $cell_count]
puts $report [format "slvt_cells   %d" $slvt_count]
puts $report [format "slvt_pct     %.1f" $slvt_share]
close $report
puts [format "SLVT share: %d of %d standard cells (%.1f%%)" $slvt_count $cell_count $slvt_share]
