rtl/mrl_pkg.sv
rtl/mrl_sync2.sv
rtl/mrl_clock_gate.sv
rtl/mrl_fifo.sv
rtl/mrl_round_robin.sv
rtl/mrl_gated_skid.sv
rtl/mrl_merge.sv
rtl/mrl_response_xbar.sv
rtl/mrl_request_xbar.sv
rtl/mrl_record_queue.sv
rtl/mrl_record_intake.sv
rtl/mrl_reset_dist.sv
rtl/mrl_aging.sv
rtl/mrl_counters.sv
rtl/mrl_csr.sv
rtl/mrl.sv
tb/top_dev/top_dev_pkg.sv
tb/top_dev/icg_model.sv
tb/top_dev/mrl_slice_stub.sv
tb/top_dev/merge_checker.sv
tb/top_dev/tb_top.sv
