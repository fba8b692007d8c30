# ============================================================================
# clock_groups.tcl  Clock sink groups of the planned slice tree
# ============================================================================

# ---- Clock -----------------------------------------------------------------

# Registers on the root tree, and the port budgets that count from them
clock_group clock -target {get_clocks clk} -sinks {clock_plan_behind [get_ports clk]}

# ---- Clock gates -----------------------------------------------------------

# Gates of the lanes, list banks and head bank sit next to the root
clock_group root_gates -target {get_pins -hierarchical {*.u_entry_gate.u_icg/CLK *.u_output_gate.u_icg/CLK g_list*.u_bank_gate.u_icg/CLK u_head_bank_gate.u_icg/CLK}}

clock_group context_gates -target {get_pins -hierarchical {g_timer*.u_bank_gate.u_icg/CLK *.u_static_gate.u_icg/CLK}}

clock_group park_gates -target {get_pins -hierarchical *.u_park_gate.u_icg/CLK}

# ---- Gated registers -------------------------------------------------------

# A latency on a gate's output holds for every register behind it, so the
# registers are measured and the value is set on the gate
clock_group gated -target {get_pins -hierarchical {*.u_entry_gate.u_icg/GCLK *.u_output_gate.u_icg/GCLK *.u_bank_gate.u_icg/GCLK u_head_bank_gate.u_icg/GCLK *.u_static_gate.u_icg/GCLK}} \
                  -sinks {clock_plan_behind $target}

clock_group parked -target {get_pins -hierarchical *.u_park_gate.u_icg/GCLK} -sinks {clock_plan_behind $target}

# ---- SRAM macros -----------------------------------------------------------

clock_group macro_clocks -target {get_pins -hierarchical *.u_macro/clk}
