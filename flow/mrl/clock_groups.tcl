# ============================================================================
# clock_groups.tcl  Clock sink groups of the planned top tree
# ============================================================================

source [file join [file dirname [info script]] clock_taps.tcl]

# ---- Clocks ----------------------------------------------------------------

# The port budgets count from the mean arrival of each clock's registers
clock_group clk     -target {get_clocks clk}     -sinks {top_clock_registers clk}
clock_group reg_clk -target {get_clocks reg_clk} -sinks {top_clock_registers reg_clk}

# ---- Registers by trunk tap ------------------------------------------------

# Ungated registers take the tap of their column and row, found by location
# before the tree and through the trunk after it
clock_group tap0_south  -target {top_tap_pins 0 south}
clock_group tap0_centre -target {top_tap_pins 0 centre}
clock_group tap0_north  -target {top_tap_pins 0 north}
clock_group tap1_south  -target {top_tap_pins 1 south}
clock_group tap1_centre -target {top_tap_pins 1 centre}
clock_group tap1_north  -target {top_tap_pins 1 north}
clock_group tap2_south  -target {top_tap_pins 2 south}
clock_group tap2_centre -target {top_tap_pins 2 centre}
clock_group tap2_north  -target {top_tap_pins 2 north}
clock_group tap3_south  -target {top_tap_pins 3 south}
clock_group tap3_centre -target {top_tap_pins 3 centre}
clock_group tap3_north  -target {top_tap_pins 3 north}

# ---- Clock gates -----------------------------------------------------------

clock_group queue_gates   -target {get_pins -hierarchical u_record_intake.g_queue*.u_icg/CLK}
clock_group column_gates  -target {get_pins -hierarchical *.u_column_merge.*.u_icg/CLK}
clock_group centre_gates  -target {get_pins -hierarchical *.u_centre_merge.*.u_icg/CLK}
clock_group output_gates  -target {get_pins -hierarchical {u_response_xbar.*.u_output.*.u_icg/CLK u_record_intake.u_stream.*.u_icg/CLK}}
clock_group request_gates -target {get_pins -hierarchical u_request_xbar.*.u_icg/CLK}

# ---- Gated registers -------------------------------------------------------

# A latency on a gate's output holds for every register behind it, so the
# registers are measured and the value is set on the gate
clock_group queue_gated   -target {get_pins -hierarchical u_record_intake.g_queue*.u_icg/GCLK} \
                          -sinks {clock_plan_behind $target}
clock_group column_gated  -target {get_pins -hierarchical *.u_column_merge.*.u_icg/GCLK} \
                          -sinks {clock_plan_behind $target}
clock_group centre_gated  -target {get_pins -hierarchical *.u_centre_merge.*.u_icg/GCLK} \
                          -sinks {clock_plan_behind $target}
clock_group output_gated  -target {get_pins -hierarchical {u_response_xbar.*.u_output.*.u_icg/GCLK u_record_intake.u_stream.*.u_icg/GCLK}} \
                          -sinks {clock_plan_behind $target}
clock_group request_gated -target {get_pins -hierarchical u_request_xbar.*.u_icg/GCLK} \
                          -sinks {clock_plan_behind $target}

# ---- Slices ----------------------------------------------------------------

# Measured at the clock pins. The constraints add the view's own insertion.
clock_group slices -target {get_pins u_slice*/clk}
