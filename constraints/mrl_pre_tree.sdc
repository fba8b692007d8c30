# ============================================================================
# mrl_pre_tree.sdc  Planned clock tree of the top before it is built
# ============================================================================

# Flow only, read after the functional constraints from the floorplan to
# the last placement stage. Sign-off never reads it. Each value is the mean
# early or late clock arrival of one group of sinks in the routed top of run
# T20 at the slow corner, with the tree's 5% derate in it. The clock tree
# stage removes every latency again before the tree is built.

# ---- Clocks ----------------------------------------------------------------

# Registers on the trunk taps, and the port budgets that count from them
set_clock_latency -min 517.7 [get_clocks clk]
set_clock_latency -max 594.1 [get_clocks clk]
set_clock_latency -min 622.0 [get_clocks reg_clk]
set_clock_latency -max 713.0 [get_clocks reg_clk]

# ---- Slices ----------------------------------------------------------------

# The timer takes the view's own insertion for a clock without slew off an
# ideal latency at this pin, so these are the slice registers' arrivals: the
# pin's arrival plus 155.3 ps early and 183.7 ps late.
set slice_clocks [get_pins u_slice*/clk]
set_clock_latency -min 499.6 $slice_clocks
set_clock_latency -max 578.2 $slice_clocks

# ---- Clock gates -----------------------------------------------------------

set queue_gates [get_pins -hierarchical {u_record_intake.g_queue*.u_icg/CLK *.u_column_merge.*.u_icg/CLK}]
set_clock_latency -min 421.6 $queue_gates
set_clock_latency -max 483.6 $queue_gates

set centre_gates [get_pins -hierarchical *.u_centre_merge.*.u_icg/CLK]
set_clock_latency -min 441.5 $centre_gates
set_clock_latency -max 506.1 $centre_gates

set output_gates [get_pins -hierarchical {u_response_xbar.*.u_output.*.u_icg/CLK u_record_intake.u_stream.*.u_icg/CLK}]
set_clock_latency -min 450.8 $output_gates
set_clock_latency -max 516.2 $output_gates

set request_gates [get_pins -hierarchical u_request_xbar.*.u_icg/CLK]
set_clock_latency -min 470.1 $request_gates
set_clock_latency -max 538.9 $request_gates

# ---- Gated registers -------------------------------------------------------

# A latency on a gate's output holds for every register behind it
set queued [get_pins -hierarchical u_record_intake.g_queue*.u_icg/GCLK]
set_clock_latency -min 507.6 $queued
set_clock_latency -max 586.2 $queued

set gated [get_pins -hierarchical {*.u_column_merge.*.u_icg/GCLK *.u_centre_merge.*.u_icg/GCLK
                                   u_response_xbar.*.u_output.*.u_icg/GCLK u_record_intake.u_stream.*.u_icg/GCLK
                                   u_request_xbar.*.u_icg/GCLK}]
set_clock_latency -min 517.1 $gated
set_clock_latency -max 597.5 $gated
