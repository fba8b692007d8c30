# ============================================================================
# flat_timing_tight.sdc  Slice constraints with the clock cut to 600 ps
# ============================================================================

# Read from the repository root. The functional constraints are kept and only
# the period is cut, so that register paths miss setup.
source constraints/mrl_slice_func.sdc
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
