# ============================================================================
# clock_plan_slice_late.sdc  Bad input: slice latencies 30 ps late
# ============================================================================

# The measured values of the slice's pre-tree constraints with 30 ps added
# to every group. check-clock-plan-slice must fail on them, since no rebuild
# has moved a group by more than 11 ps.

# clock, 1703 sinks
set clock [get_clocks clk]
set_clock_latency -min  201.4 $clock
set_clock_latency -max  231.7 $clock

# root_gates, 21 sinks
set root_gates [get_pins -hierarchical {*.u_entry_gate.u_icg/CLK *.u_output_gate.u_icg/CLK g_list*.u_bank_gate.u_icg/CLK u_head_bank_gate.u_icg/CLK}]
set_clock_latency -min  119.0 $root_gates
set_clock_latency -max  134.6 $root_gates

# context_gates, 20 sinks
set context_gates [get_pins -hierarchical {g_timer*.u_bank_gate.u_icg/CLK *.u_static_gate.u_icg/CLK}]
set_clock_latency -min  144.2 $context_gates
set_clock_latency -max  163.7 $context_gates

# park_gates, 16 sinks
set park_gates [get_pins -hierarchical *.u_park_gate.u_icg/CLK]
set_clock_latency -min  156.1 $park_gates
set_clock_latency -max  177.9 $park_gates

# gated, 1639 sinks
set gated [get_pins -hierarchical {*.u_entry_gate.u_icg/GCLK *.u_output_gate.u_icg/GCLK *.u_bank_gate.u_icg/GCLK u_head_bank_gate.u_icg/GCLK *.u_static_gate.u_icg/GCLK}]
set_clock_latency -min  204.5 $gated
set_clock_latency -max  235.6 $gated

# parked, 176 sinks
set parked [get_pins -hierarchical *.u_park_gate.u_icg/GCLK]
set_clock_latency -min  207.8 $parked
set_clock_latency -max  239.8 $parked

# macro_clocks, 9 sinks
set macro_clocks [get_pins -hierarchical *.u_macro/clk]
set_clock_latency -min  206.8 $macro_clocks
set_clock_latency -max  233.9 $macro_clocks
