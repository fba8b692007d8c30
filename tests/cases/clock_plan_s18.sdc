# ============================================================================
# clock_plan_s18.sdc  Latencies of run S18, stale against the routed slice
# ============================================================================

# The hand values that the slice's pre-tree constraints carried up to
# release 1.2, written in the generated file's form. check-clock-plan-slice
# must fail on them, because the routed tree of release 1.2 clocks every
# group 6 to 10 ps earlier.

set clock [get_clocks clk]
set_clock_latency -min  172.2 $clock
set_clock_latency -max  201.9 $clock

set root_gates [get_pins -hierarchical {*.u_entry_gate.u_icg/CLK *.u_output_gate.u_icg/CLK g_list*.u_bank_gate.u_icg/CLK u_head_bank_gate.u_icg/CLK}]
set_clock_latency -min   92.5 $root_gates
set_clock_latency -max  108.6 $root_gates

set context_gates [get_pins -hierarchical {g_timer*.u_bank_gate.u_icg/CLK *.u_static_gate.u_icg/CLK}]
set_clock_latency -min  122.3 $context_gates
set_clock_latency -max  143.2 $context_gates

set park_gates [get_pins -hierarchical *.u_park_gate.u_icg/CLK]
set_clock_latency -min  129.5 $park_gates
set_clock_latency -max  152.0 $park_gates

set gated [get_pins -hierarchical {*.u_entry_gate.u_icg/GCLK *.u_output_gate.u_icg/GCLK *.u_bank_gate.u_icg/GCLK u_head_bank_gate.u_icg/GCLK *.u_static_gate.u_icg/GCLK}]
set_clock_latency -min  176.8 $gated
set_clock_latency -max  208.3 $gated

set parked [get_pins -hierarchical *.u_park_gate.u_icg/GCLK]
set_clock_latency -min  181.3 $parked
set_clock_latency -max  214.3 $parked

set macro_clocks [get_pins -hierarchical *.u_macro/clk]
set_clock_latency -min  180.3 $macro_clocks
set_clock_latency -max  207.0 $macro_clocks
