{
  "top": "ddbp_tile",
  "files": [
    "rtl/ddbp_pkg.sv",
    "rtl/ddbp_clock_gate.sv",
    "rtl/ddbp_sram_2p.sv",
    "rtl/ddbp_stepper.sv",
    "rtl/ddbp_prefetch.sv",
    "rtl/ddbp_merge.sv",
    "rtl/ddbp_overlap.sv",
    "rtl/ddbp_weight.sv",
    "rtl/ddbp_accumulate.sv",
    "rtl/ddbp_rmw.sv",
    "rtl/ddbp_lane.sv",
    "rtl/ddbp_tile.sv"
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
    "top": "ddbp_tb",
    "files": [
      "rtl/ddbp_clock_reset.sv",
      "rtl/ddbp_revision.sv",
      "rtl/ddbp_axil.sv",
      "rtl/ddbp_status.sv",
      "rtl/ddbp_intake.sv",
      "rtl/ddbp_divider.sv",
      "rtl/ddbp_geometry.sv",
      "rtl/ddbp_sequencer.sv",
      "rtl/ddbp_drain.sv",
      "rtl/ddbp.sv",
      "model/ddbp_model_pkg.sv",
      "tb/ddbp_tb_pkg.sv",
      "tb/ddbp_tb_axil.sv",
      "tb/ddbp_tb_view.sv",
      "tb/ddbp_tb_patch.sv",
      "tb/ddbp_tb.sv"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=steep",
      "+test=limits",
      "+test=backpressure",
      "+test=malformed",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_start +seed=1",
      "+test=reset_start +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddbp_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddbp_tile/config.mk",
    "sdc": [
      "constraints/ddbp_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_view_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
