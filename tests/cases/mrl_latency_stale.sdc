# ============================================================================
# mrl_latency_stale.sdc  Planned top latencies of run T20, stale
# ============================================================================

# The values that the top's placement read up to release 1.2, in the groups
# of today's plan, with every trunk tap on the clock's own pair and the
# slices at their pins. check-clock-plan-top must fail on this file.

set clk [get_clocks clk]
set_clock_latency -min  517.7 $clk
set_clock_latency -max  594.1 $clk

set reg_clk [get_clocks reg_clk]
set_clock_latency -min  622.0 $reg_clk
set_clock_latency -max  713.0 $reg_clk

set tap0_south [top_tap_pins 0 south]
set_clock_latency -min  517.7 $tap0_south
set_clock_latency -max  594.1 $tap0_south

set tap0_centre [top_tap_pins 0 centre]
set_clock_latency -min  517.7 $tap0_centre
set_clock_latency -max  594.1 $tap0_centre

set tap0_north [top_tap_pins 0 north]
set_clock_latency -min  517.7 $tap0_north
set_clock_latency -max  594.1 $tap0_north

set tap1_south [top_tap_pins 1 south]
set_clock_latency -min  517.7 $tap1_south
set_clock_latency -max  594.1 $tap1_south

set tap1_centre [top_tap_pins 1 centre]
set_clock_latency -min  517.7 $tap1_centre
set_clock_latency -max  594.1 $tap1_centre

set tap1_north [top_tap_pins 1 north]
set_clock_latency -min  517.7 $tap1_north
set_clock_latency -max  594.1 $tap1_north

set tap2_south [top_tap_pins 2 south]
set_clock_latency -min  517.7 $tap2_south
set_clock_latency -max  594.1 $tap2_south

set tap2_centre [top_tap_pins 2 centre]
set_clock_latency -min  517.7 $tap2_centre
set_clock_latency -max  594.1 $tap2_centre

set tap2_north [top_tap_pins 2 north]
set_clock_latency -min  517.7 $tap2_north
set_clock_latency -max  594.1 $tap2_north

set tap3_south [top_tap_pins 3 south]
set_clock_latency -min  517.7 $tap3_south
set_clock_latency -max  594.1 $tap3_south

set tap3_centre [top_tap_pins 3 centre]
set_clock_latency -min  517.7 $tap3_centre
set_clock_latency -max  594.1 $tap3_centre

set tap3_north [top_tap_pins 3 north]
set_clock_latency -min  517.7 $tap3_north
set_clock_latency -max  594.1 $tap3_north

set queue_gates [get_pins -hierarchical u_record_intake.g_queue*.u_icg/CLK]
set_clock_latency -min  421.6 $queue_gates
set_clock_latency -max  483.6 $queue_gates

set column_gates [get_pins -hierarchical *.u_column_merge.*.u_icg/CLK]
set_clock_latency -min  421.6 $column_gates
set_clock_latency -max  483.6 $column_gates

set centre_gates [get_pins -hierarchical *.u_centre_merge.*.u_icg/CLK]
set_clock_latency -min  441.5 $centre_gates
set_clock_latency -max  506.1 $centre_gates

set output_gates [get_pins -hierarchical {u_response_xbar.*.u_output.*.u_icg/CLK u_record_intake.u_stream.*.u_icg/CLK}]
set_clock_latency -min  450.8 $output_gates
set_clock_latency -max  516.2 $output_gates

set request_gates [get_pins -hierarchical u_request_xbar.*.u_icg/CLK]
set_clock_latency -min  470.1 $request_gates
set_clock_latency -max  538.9 $request_gates

set queue_gated [get_pins -hierarchical u_record_intake.g_queue*.u_icg/GCLK]
set_clock_latency -min  507.6 $queue_gated
set_clock_latency -max  586.2 $queue_gated

set column_gated [get_pins -hierarchical *.u_column_merge.*.u_icg/GCLK]
set_clock_latency -min  517.1 $column_gated
set_clock_latency -max  597.5 $column_gated

set centre_gated [get_pins -hierarchical *.u_centre_merge.*.u_icg/GCLK]
set_clock_latency -min  517.1 $centre_gated
set_clock_latency -max  597.5 $centre_gated

set output_gated [get_pins -hierarchical {u_response_xbar.*.u_output.*.u_icg/GCLK u_record_intake.u_stream.*.u_icg/GCLK}]
set_clock_latency -min  517.1 $output_gated
set_clock_latency -max  597.5 $output_gated

set request_gated [get_pins -hierarchical u_request_xbar.*.u_icg/GCLK]
set_clock_latency -min  517.1 $request_gated
set_clock_latency -max  597.5 $request_gated

set slices [get_pins u_slice*/clk]
set_clock_latency -min  344.3 $slices
set_clock_latency -max  394.5 $slices
