{
  "top": "levee_rnk",
  "files": [
    "build/eco2/src/rtl/lr_pkg.sv",
    "build/eco2/src/rtl/lr_clock_gate.sv",
    "build/eco2/src/rtl/lr_clock_mux.sv",
    "build/eco2/src/rtl/lr_compare_lane.sv",
    "build/eco2/src/rtl/lr_core.sv",
    "build/eco2/src/rtl/lr_extract.sv",
    "build/eco2/src/rtl/lr_feature_loader.sv",
    "build/eco2/src/rtl/lr_ingest.sv",
    "build/eco2/src/rtl/lr_leaf_loader.sv",
    "build/eco2/src/rtl/lr_mbist.sv",
    "build/eco2/src/rtl/lr_mbist_march.sv",
    "build/eco2/src/rtl/lr_regfile_wrap.sv",
    "build/eco2/src/rtl/lr_regs.sv",
    "build/eco2/src/rtl/lr_reset_sync.sv",
    "build/eco2/src/rtl/lr_ring_stop.sv",
    "build/eco2/src/rtl/lr_score_out.sv",
    "build/eco2/src/rtl/lr_sram_wrap.sv",
    "build/eco2/src/rtl/lr_sync.sv",
    "build/eco2/src/rtl/lr_tap.sv",
    "build/eco2/src/rtl/levee_rnk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7092,
      "target_ns": 0.7092
    },
    {
      "port": "rr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "levee_rnk_tb",
    "files": [
      "build/eco2/src/tb/levee_rnk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=degenerate",
      "+test=slow",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=ring",
      "+test=tap",
      "+test=mbist +macro_fault=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/levee_rnk_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
