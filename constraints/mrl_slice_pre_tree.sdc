# ============================================================================
# mrl_slice_pre_tree.sdc  Planned clock tree for the stages before it
# ============================================================================

# Flow only, read after the functional constraints from the floorplan to
# the last placement stage. Sign-off never reads it. Each value is the mean
# early or late clock arrival of one group of sinks in the routed slice of
# run S18 at the slow corner, with the tree's 5% derate in it. The clock tree
# stage removes every latency again before the tree is built.

# ---- Clock -----------------------------------------------------------------

# Registers on the root tree, and the port budgets that count from them
set_clock_latency -min 172.2 [get_clocks clk]
set_clock_latency -max 201.9 [get_clocks clk]

# ---- Clock gates -----------------------------------------------------------

# Gates of the lanes, list banks and head bank sit next to the root
set root_gates [get_pins -hierarchical {*.u_entry_gate.u_icg/CLK *.u_output_gate.u_icg/CLK
                                        g_list*.u_bank_gate.u_icg/CLK u_head_bank_gate.u_icg/CLK}]
set_clock_latency -min  92.5 $root_gates
set_clock_latency -max 108.6 $root_gates

set context_gates [get_pins -hierarchical {g_timer*.u_bank_gate.u_icg/CLK *.u_static_gate.u_icg/CLK}]
set_clock_latency -min 122.3 $context_gates
set_clock_latency -max 143.2 $context_gates

set park_gates [get_pins -hierarchical *.u_park_gate.u_icg/CLK]
set_clock_latency -min 129.5 $park_gates
set_clock_latency -max 152.0 $park_gates

# ---- Gated registers -------------------------------------------------------

# A latency on a gate's output holds for every register behind it
set gated [get_pins -hierarchical {*.u_entry_gate.u_icg/GCLK *.u_output_gate.u_icg/GCLK
                                   *.u_bank_gate.u_icg/GCLK u_head_bank_gate.u_icg/GCLK
                                   *.u_static_gate.u_icg/GCLK}]
set_clock_latency -min 176.8 $gated
set_clock_latency -max 208.3 $gated

set parked [get_pins -hierarchical *.u_park_gate.u_icg/GCLK]
set_clock_latency -min 181.3 $parked
set_clock_latency -max 214.3 $parked

# ---- SRAM macros -----------------------------------------------------------

set macro_clocks [get_pins -hierarchical *.u_macro/clk]
set_clock_latency -min 180.3 $macro_clocks
set_clock_latency -max 207.0 $macro_clocks
