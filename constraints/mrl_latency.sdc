# ============================================================================
# mrl_latency.sdc  Planned clock latencies of the top, generated
# ============================================================================

# Written by flow/mrl/clock_latency.tcl (make clock-plan-top) from the
# routed top 6_final.odb at the slow corner. Each value is the
# mean early or late clock arrival of the group's sinks in ps, with the
# constraints' derates. Never edit by hand.

# clk, 8872 sinks
set_clock_latency -min   531.4 [get_clocks clk]
set_clock_latency -max   615.0 [get_clocks clk]
# reg_clk, 167 sinks
set_clock_latency -min   658.0 [get_clocks reg_clk]
set_clock_latency -max   755.3 [get_clocks reg_clk]
# tap0_centre, 73 sinks
set_clock_latency -min   524.7 [top_clock_group_pins tap0_centre]
set_clock_latency -max   599.4 [top_clock_group_pins tap0_centre]
# tap0_north, 440 sinks
set_clock_latency -min   536.6 [top_clock_group_pins tap0_north]
set_clock_latency -max   617.5 [top_clock_group_pins tap0_north]
# tap0_south, 20 sinks
set_clock_latency -min   510.3 [top_clock_group_pins tap0_south]
set_clock_latency -max   586.4 [top_clock_group_pins tap0_south]
# tap1_centre, 54 sinks
set_clock_latency -min   539.6 [top_clock_group_pins tap1_centre]
set_clock_latency -max   619.6 [top_clock_group_pins tap1_centre]
# tap1_north, 225 sinks
set_clock_latency -min   537.2 [top_clock_group_pins tap1_north]
set_clock_latency -max   617.4 [top_clock_group_pins tap1_north]
# tap1_south, 407 sinks
set_clock_latency -min   530.8 [top_clock_group_pins tap1_south]
set_clock_latency -max   611.5 [top_clock_group_pins tap1_south]
# tap2_centre, 44 sinks
set_clock_latency -min   542.2 [top_clock_group_pins tap2_centre]
set_clock_latency -max   623.3 [top_clock_group_pins tap2_centre]
# tap2_north, 41 sinks
set_clock_latency -min   542.5 [top_clock_group_pins tap2_north]
set_clock_latency -max   621.6 [top_clock_group_pins tap2_north]
# tap2_south, 58 sinks
set_clock_latency -min   529.3 [top_clock_group_pins tap2_south]
set_clock_latency -max   609.5 [top_clock_group_pins tap2_south]
# tap3_centre, 40 sinks
set_clock_latency -min   531.3 [top_clock_group_pins tap3_centre]
set_clock_latency -max   612.4 [top_clock_group_pins tap3_centre]
# tap3_north, 30 sinks
set_clock_latency -min   534.4 [top_clock_group_pins tap3_north]
set_clock_latency -max   612.9 [top_clock_group_pins tap3_north]
# tap3_south, 22 sinks
set_clock_latency -min   536.9 [top_clock_group_pins tap3_south]
set_clock_latency -max   615.2 [top_clock_group_pins tap3_south]
# slices, 8 sinks
set_clock_latency -min   550.5 [top_clock_group_pins slices]
set_clock_latency -max   633.8 [top_clock_group_pins slices]
# queue_gates, 8 sinks
set_clock_latency -min   438.7 [top_clock_group_pins queue_gates]
set_clock_latency -max   504.1 [top_clock_group_pins queue_gates]
# column_gates, 64 sinks
set_clock_latency -min   436.3 [top_clock_group_pins column_gates]
set_clock_latency -max   502.2 [top_clock_group_pins column_gates]
# centre_gates, 32 sinks
set_clock_latency -min   451.3 [top_clock_group_pins centre_gates]
set_clock_latency -max   519.0 [top_clock_group_pins centre_gates]
# output_gates, 10 sinks
set_clock_latency -min   450.3 [top_clock_group_pins output_gates]
set_clock_latency -max   518.2 [top_clock_group_pins output_gates]
# request_gates, 8 sinks
set_clock_latency -min   471.3 [top_clock_group_pins request_gates]
set_clock_latency -max   544.4 [top_clock_group_pins request_gates]
# queue_gated, 968 sinks
set_clock_latency -min   534.2 [top_clock_group_pins queue_gated]
set_clock_latency -max   618.7 [top_clock_group_pins queue_gated]
# column_gated, 3840 sinks
set_clock_latency -min   528.0 [top_clock_group_pins column_gated]
set_clock_latency -max   611.7 [top_clock_group_pins column_gated]
# centre_gated, 1920 sinks
set_clock_latency -min   535.0 [top_clock_group_pins centre_gated]
set_clock_latency -max   619.9 [top_clock_group_pins centre_gated]
# output_gated, 546 sinks
set_clock_latency -min   532.1 [top_clock_group_pins output_gated]
set_clock_latency -max   616.7 [top_clock_group_pins output_gated]
# request_gated, 144 sinks
set_clock_latency -min   527.3 [top_clock_group_pins request_gated]
set_clock_latency -max   613.0 [top_clock_group_pins request_gated]
