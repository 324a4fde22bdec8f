{
  "top": "ddbp",
  "files": [
    "build/metal/source/rtl/ddbp_pkg.sv",
    "build/metal/source/rtl/ddbp_clock_gate.sv",
    "build/metal/source/rtl/ddbp_sram_2p.sv",
    "build/metal/source/rtl/ddbp_stepper.sv",
    "build/metal/source/rtl/ddbp_prefetch.sv",
    "build/metal/source/rtl/ddbp_merge.sv",
    "build/metal/source/rtl/ddbp_overlap.sv",
    "build/metal/source/rtl/ddbp_weight.sv",
    "build/metal/source/rtl/ddbp_accumulate.sv",
    "build/metal/source/rtl/ddbp_rmw.sv",
    "build/metal/source/rtl/ddbp_lane.sv",
    "build/metal/source/rtl/ddbp_tile.sv",
    "build/metal/source/rtl/ddbp_clock_reset.sv",
    "build/metal/source/rtl/ddbp_revision.sv",
    "build/metal/source/rtl/ddbp_axil.sv",
    "build/metal/source/rtl/ddbp_status.sv",
    "build/metal/source/rtl/ddbp_intake.sv",
    "build/metal/source/rtl/ddbp_divider.sv",
    "build/metal/source/rtl/ddbp_geometry.sv",
    "build/metal/source/rtl/ddbp_sequencer.sv",
    "build/metal/source/rtl/ddbp_drain.sv",
    "build/metal/source/rtl/ddbp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ddbp_tb",
    "files": [
      "model/ddbp_model_pkg.sv",
      "build/metal/source/tb/ddbp_tb_pkg.sv",
      "build/metal/source/tb/ddbp_tb_axil.sv",
      "build/metal/source/tb/ddbp_tb_view.sv",
      "build/metal/source/tb/ddbp_tb_patch.sv",
      "build/metal/source/tb/ddbp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "ddbp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ddbp_1g/config.mk",
    "sdc": [
      "constraints/ddbp_1g_func.sdc"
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
