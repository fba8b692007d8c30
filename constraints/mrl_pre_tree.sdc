# ============================================================================
# mrl_pre_tree.sdc  Planned clock tree of the top before it is built
# ============================================================================

# Flow only, read after the functional constraints from the floorplan to
# the last placement stage, with the procs of clock_taps.tcl loaded. Sign-off
# never reads it. The clock tree stage removes every latency again before
# the tree is built.

# ---- Planned latencies -----------------------------------------------------

# Clocks (the port budgets count from them), registers by trunk tap, clock
# gates and the registers behind them by gate group, and the slices' clock
# pins. Registers are sorted onto their taps by location, so the taps are
# found again at each read.
unset -nocomplain ::top_tap_cache
set latency_file $::env(TOP_LATENCY_SDC)
source $latency_file

# ---- Slices ----------------------------------------------------------------

# The timer adds none of a view's own insertion for a clock without slew
# off an ideal latency at its pin, so the slices' latencies are their
# registers' arrivals: the planned pin arrival plus the view's insertion.
lassign [top_slice_view_insertion] view_early view_late
set_clock_latency -min [expr {[top_planned_latency $latency_file slices min] + $view_early}] $slices
set_clock_latency -max [expr {[top_planned_latency $latency_file slices max] + $view_late}] $slices
