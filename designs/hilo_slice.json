{
  "top": "hilo_slice",
  "files": [
    "rtl/hilo_pkg.sv",
    "rtl/hilo_bist.sv",
    "rtl/hilo_clock_gate.sv",
    "rtl/hilo_free_list.sv",
    "rtl/hilo_fwd_buffer.sv",
    "rtl/hilo_init.sv",
    "rtl/hilo_mem_arb.sv",
    "rtl/hilo_out_queue.sv",
    "rtl/hilo_slice.sv",
    "rtl/hilo_slice_ingress.sv",
    "rtl/hilo_sram_256x64.sv",
    "rtl/hilo_update.sv",
    "rtl/hilo_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hilo_tb",
    "files": [
      "rtl/hilo_apb_regs.sv",
      "rtl/hilo_clock_mux.sv",
      "rtl/hilo_cmd_decode.sv",
      "rtl/hilo_ctrl.sv",
      "rtl/hilo_distribute.sv",
      "rtl/hilo_merge.sv",
      "rtl/hilo_reset_sync.sv",
      "rtl/hilo_sync.sv",
      "rtl/hilo_sync_track.sv",
      "rtl/hilo_test_clock.sv",
      "rtl/hilo_top.sv",
      "model/hilo_ref_model.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/hilo_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fill_rate +seed=2",
      "+test=latency +seed=3",
      "+test=ordering +seed=4",
      "+test=overflow +seed=5",
      "+test=commands +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=crossing +seed=9",
      "+test=scan +seed=10",
      "+test=random +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hilo_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hilo_slice/config.mk",
    "sdc": [
      "constraints/hilo_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_nodes_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
