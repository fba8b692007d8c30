{
  "top": "mrl",
  "files": [
    "rtl/mrl_pkg.sv",
    "rtl/mrl_aging.sv",
    "rtl/mrl_counters.sv",
    "rtl/mrl_csr.sv",
    "rtl/mrl_clock_gate.sv",
    "rtl/mrl_gated_skid.sv",
    "rtl/mrl_fifo.sv",
    "rtl/mrl_record_queue.sv",
    "rtl/mrl_record_intake.sv",
    "rtl/mrl_round_robin.sv",
    "rtl/mrl_request_xbar.sv",
    "rtl/mrl_sync2.sv",
    "rtl/mrl_reset_dist.sv",
    "rtl/mrl_merge.sv",
    "rtl/mrl_response_xbar.sv",
    "rtl/mrl_bank_arbiter.sv",
    "rtl/mrl_ram_256x32.sv",
    "rtl/mrl_ram_256x64.sv",
    "rtl/mrl_response_lane.sv",
    "rtl/mrl_skid_buffer.sv",
    "rtl/mrl_editor.sv",
    "rtl/mrl_free_lists.sv",
    "rtl/mrl_retire_queue.sv",
    "rtl/mrl_scanner.sv",
    "rtl/mrl_slice_init.sv",
    "rtl/mrl_slice_maint.sv",
    "rtl/mrl_slice_request.sv",
    "rtl/mrl_walk_context.sv",
    "rtl/mrl_slice.sv",
    "rtl/mrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "reg_clk",
      "period_ns": 2.353,
      "target_ns": 2.353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrl_tb",
    "files": [
      "model/mrl_ref_model.sv",
      "tb/mrl_tb_pkg.sv",
      "tb/mrl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency +seed=2",
      "+test=csr +seed=9",
      "+test=workload +seed=1",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=held_channel +seed=7",
      "+test=two_held +seed=8",
      "+test=one_group +seed=3",
      "+test=same_bank +seed=4",
      "+test=edits +seed=5",
      "+test=aging +seed=6",
      "+test=slices +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrl_ref_model.sv",
  "macros": [
    "mrl_slice",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrl/config.mk",
    "sdc": [
      "constraints/mrl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
