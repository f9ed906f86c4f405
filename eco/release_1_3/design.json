{
  "top": "hog",
  "files": [
    "build/eco/src/rtl/hog_pkg.sv",
    "build/eco/src/rtl/hog_sram_512x64.sv",
    "build/eco/src/rtl/hog_clock_gate.sv",
    "build/eco/src/rtl/hog_sync.sv",
    "build/eco/src/rtl/hog_reset_sync.sv",
    "build/eco/src/rtl/hog_input.sv",
    "build/eco/src/rtl/hog_feature_plane.sv",
    "build/eco/src/rtl/hog_resampler.sv",
    "build/eco/src/rtl/hog_rsqrt.sv",
    "build/eco/src/rtl/hog_normalizer.sv",
    "build/eco/src/rtl/hog_operand_rf.sv",
    "build/eco/src/rtl/hog_column.sv",
    "build/eco/src/rtl/hog_weight_mem.sv",
    "build/eco/src/rtl/hog_sequencer.sv",
    "build/eco/src/rtl/hog_detect.sv",
    "build/eco/src/rtl/hog_ahb_slave.sv",
    "build/eco/src/rtl/hog_regs.sv",
    "build/eco/src/rtl/hog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hog_tb",
    "files": [
      "build/eco/src/tb/hog_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=thresh +case=oct2_above +seed=2",
      "+test=program +seed=3",
      "+test=rows +seed=4",
      "+test=backpressure +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_fabric +seed=7",
      "+test=reset_both +seed=8",
      "+test=enable +seed=9",
      "+test=wait_states +seed=10",
      "+test=random_start +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random_start_both +seed=14 +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/hog_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hog_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
