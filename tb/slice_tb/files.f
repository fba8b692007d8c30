rtl/mrl_pkg.sv
rtl/mrl_clock_gate.sv
rtl/mrl_fifo.sv
rtl/mrl_bank_arbiter.sv
rtl/mrl_ram_256x32.sv
rtl/mrl_ram_256x64.sv
rtl/mrl_response_lane.sv
rtl/mrl_skid_buffer.sv
rtl/mrl_editor.sv
rtl/mrl_free_lists.sv
rtl/mrl_retire_queue.sv
rtl/mrl_scanner.sv
rtl/mrl_slice_init.sv
rtl/mrl_slice_maint.sv
rtl/mrl_slice_request.sv
rtl/mrl_walk_context.sv
rtl/mrl_slice.sv
model/fakeram_256x64.sv
model/fakeram7_256x32.sv
tb/slice/mrl_clock_gate_cell.sv
tb/slice_tb/mrl_slice_xtb.sv
