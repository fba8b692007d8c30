rtl/mrl_pkg.sv
rtl/mrl_fifo.sv
rtl/mrl_slice_init.sv
rtl/mrl_free_lists.sv
rtl/mrl_retire_queue.sv
rtl/mrl_scanner.sv
rtl/mrl_editor.sv
rtl/mrl_slice_maint.sv
tb/maint/tb_maint.sv
