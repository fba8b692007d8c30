# ============================================================================
# mrl_slice_func_935.sdc  Slice constraints, functional mode, 935 MHz
# ============================================================================

# Written by flow/grade_sdc.py from mrl_slice_func.sdc, with the functional
# clock periods of the 935 MHz grade (2 replaced). Edit that
# file and run make grade-sdc.

# ---- Clock -----------------------------------------------------------------

create_clock -name clk -period 1069.5 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Mode ------------------------------------------------------------------

# Functional mode: scan_en is held low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ---- Variation -------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ---- Port environment ------------------------------------------------------

set_load 5 [all_outputs]

# Timing views are written with SDC_FOR_VIEWS=1, which leaves every driver
# out, the clock port's included, because write_timing_model folds a port's
# driving cell into every arc and the top would then read hold too kindly.
set with_drivers [expr {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)}]
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ---- Boundary budgets ------------------------------------------------------

# Ports are registered on both sides of the slice edge. Every data port gets
# 40% of the period from the mean clock arrival as its outside delay.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set budget   [expr {0.40 * 1069.5}]

# Record queue, north edge
set record_in  [get_ports {rec_valid rec_group[*] rec_id[*] rec_lifetime[*] rec_prune}]
set record_out [get_ports rec_ready]
set_input_delay  {*}$clk_mean -max $budget $record_in
set_input_delay  {*}$clk_mean -min 0       $record_in
set_output_delay {*}$clk_mean -max $budget $record_out
set_output_delay {*}$clk_mean -min 0       $record_out

# Reset, aging and status, north edge
set status_in  [get_ports {core_rst tick}]
set status_out [get_ports {init_done free_chunks[*] epoch[*] evt_*}]
set_input_delay  {*}$clk_mean -max $budget $status_in
set_input_delay  {*}$clk_mean -min 0       $status_in
set_output_delay {*}$clk_mean -max $budget $status_out
set_output_delay {*}$clk_mean -min 0       $status_out

# Walk requests and credits, south edge
set request_in  [get_ports {req_valid req_channel[*] req_group[*] req_tag[*]}]
set request_out [get_ports walk_done[*]]
set_input_delay  {*}$clk_mean -max $budget $request_in
set_input_delay  {*}$clk_mean -min 0       $request_in
set_output_delay {*}$clk_mean -max $budget $request_out
set_output_delay {*}$clk_mean -min 0       $request_out

# Response lanes, south edge
set lane_in  [get_ports lane_ready[*]]
set lane_out [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay  {*}$clk_mean -max $budget $lane_in
set_input_delay  {*}$clk_mean -min 0       $lane_in
set_output_delay {*}$clk_mean -max $budget $lane_out
set_output_delay {*}$clk_mean -min 0       $lane_out

# Scan, north edge
set scan_in_ports  [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports scan_out[*]]
set_input_delay  {*}$clk_mean -max $budget $scan_in_ports
set_input_delay  {*}$clk_mean -min 0       $scan_in_ports
set_output_delay {*}$clk_mean -max $budget $scan_out_ports
set_output_delay {*}$clk_mean -min 0       $scan_out_ports
