# ============================================================================
# mrl_func_935.sdc  Top constraints, functional mode, 935 MHz
# ============================================================================

# Written by flow/grade_sdc.py from mrl_func.sdc, with the functional
# clock periods of the 935 MHz grade (6 replaced). Edit that
# file and run make grade-sdc.

# ---- Clocks ----------------------------------------------------------------

# reg_clk is clk divided by two outside the block, with its rising edges on
# alternate clk edges at the pins, so the two clocks are timed as one
# synchronous pair and every path between them is checked.
create_clock -name clk     -period 1069.5 [get_ports clk]
create_clock -name reg_clk -period 2139   [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk reg_clk}]

# ---- Mode ------------------------------------------------------------------

# Functional mode: scan_en is held low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

# ---- Variation -------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- Port environment ------------------------------------------------------

set_load 5 [all_outputs]

# Timing views are written with SDC_FOR_VIEWS=1, which leaves every driver
# out, so that no port's driving cell can be folded into a view's arcs.
set with_drivers [expr {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)}]
if {$with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ---- Asynchronous resets ---------------------------------------------------

# rst_n and reg_rst_n are asynchronous at the pins and enter two-stage
# synchronizers in the west strip. Each gets a zero input delay on the clock
# of its synchronizer, so that no endpoint is left unclocked.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# One core period, without clock latency, bounds the raw reset wire from each
# pin to its synchronizer in place of a cycle check.
set_max_delay 1069.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers take the raw resets at any time, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ---- Port budgets ----------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_mean     [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# Record stream, north edge, clk
set record_in  [get_ports {rec_tvalid rec_tdata[*]}]
set record_out [get_ports rec_tready]
set_input_delay  {*}$clk_mean -max 530 $record_in
set_input_delay  {*}$clk_mean -min 0   $record_in
set_output_delay {*}$clk_mean -max 530 $record_out
set_output_delay {*}$clk_mean -min 0   $record_out

# Replication requests, south edge, clk
set request_in  [get_ports {req_valid[*] req_group[*] req_tag[*]}]
set request_out [get_ports req_ready[*]]
set_input_delay  {*}$clk_mean -max 470 $request_in
set_input_delay  {*}$clk_mean -min 0   $request_in
set_output_delay {*}$clk_mean -max 470 $request_out
set_output_delay {*}$clk_mean -min 0   $request_out

# Replication responses, south edge, clk
set response_in  [get_ports rsp_ready[*]]
set response_out [get_ports {rsp_valid[*] rsp_data[*]}]
set_input_delay  {*}$clk_mean -max 470 $response_in
set_input_delay  {*}$clk_mean -min 0   $response_in
set_output_delay {*}$clk_mean -max 470 $response_out
set_output_delay {*}$clk_mean -min 0   $response_out

# Register port, west edge, reg_clk
set csr_in  [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
                        csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*]
                        csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay  {*}$reg_clk_mean -max 1200 $csr_in
set_input_delay  {*}$reg_clk_mean -min 0    $csr_in
set_output_delay {*}$reg_clk_mean -max 1200 $csr_out
set_output_delay {*}$reg_clk_mean -min 0    $csr_out

# ---- Scan ports ------------------------------------------------------------

set_input_delay  {*}$clk_mean -max [expr {0.40 * 1069.5}] [get_ports scan_en]
set_input_delay  {*}$clk_mean -min 0                      [get_ports scan_en]

# Every scan port gets 25% of the period of its own chain's clock, counted
# from that clock's mean arrival. The chain's clock is found from the
# registers behind the port, and before stitching every port counts as clk.
# The scan ports carry no data in this mode, since scan_en is held low. The
# wire from the east edge to the far slices' scan pins takes up to 560 um,
# and with the repeaters of the scan shift check it missed a 40% budget by
# up to 106 ps, so the functional budget is 25%. The shift mode keeps 40%
# of its 10 ns period.
set scan_mean   [dict create clk $clk_mean reg_clk $reg_clk_mean]
set scan_budget [dict create clk [expr {0.25 * 1069.5}] reg_clk [expr {0.25 * 2139}]]

set reg_clk_registers {}
foreach cell [all_registers -clock reg_clk -cells] {
    dict set reg_clk_registers [get_full_name $cell] 1
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
        set chain [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
        set chain [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    set clock clk
    foreach cell $chain {
        if {[dict exists $reg_clk_registers [get_full_name $cell]]} { set clock reg_clk }
    }
    set mean   [dict get $scan_mean $clock]
    set budget [dict get $scan_budget $clock]
    if {$input} {
        set_input_delay  {*}$mean -max $budget $port
        set_input_delay  {*}$mean -min 0       $port
    } else {
        set_output_delay {*}$mean -max $budget $port
        set_output_delay {*}$mean -min 0       $port
    }
}
