{
  "top": "mld_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/bias_builder.sv",
    "rtl/pair_builder.sv",
    "rtl/difference_builder.sv",
    "rtl/l1_lane.sv",
    "rtl/l2_lane.sv",
    "rtl/l3_lane.sv",
    "rtl/prior_queue.sv",
    "rtl/bias_unit.sv",
    "rtl/delay_stage.sv",
    "rtl/pipe_ctrl.sv",
    "rtl/cdc_handshake.sv",
    "rtl/reg_ring.sv",
    "rtl/mld_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mld_slice_tb",
    "files": [
      "tb/mld_model_pkg.sv",
      "tb/mld_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload500",
      "+test=workload64",
      "+test=stalls +d1=77 +d2=64 +seed=11",
      "+test=stalls +d1=64 +d2=99 +seed=12",
      "+test=frames +seed=13",
      "+test=ring +seed=14",
      "+test=resets +seed=15",
      "+test=reset_sweep +seed=16",
      "+test=latency +seed=17",
      "+test=restore +seed=18",
      "+test=mixed +seed=19",
      "+test=set_in_stall +d1=100 +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mld_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mld_slice_func.sdc",
      "constraints/mld_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
