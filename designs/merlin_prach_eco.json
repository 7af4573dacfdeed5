{
  "top": "merlin_prach",
  "files": [
    "build/eco/src/rtl/sram_256x32.v",
    "build/eco/src/rtl/rf_128x64.v",
    "build/eco/src/rtl/rf_64x64.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/zc_inverse_table.v",
    "build/eco/src/rtl/zc_square_table.v",
    "build/eco/src/rtl/zc_fold_table.v",
    "build/eco/src/rtl/zc_table.v",
    "build/eco/src/rtl/root_gen.v",
    "build/eco/src/rtl/conj_mult.v",
    "build/eco/src/rtl/twiddle_table.v",
    "build/eco/src/rtl/idft_rotate.v",
    "build/eco/src/rtl/idft_delay.v",
    "build/eco/src/rtl/idft_stage.v",
    "build/eco/src/rtl/idft256.v",
    "build/eco/src/rtl/occasion_buffer.v",
    "build/eco/src/rtl/power_sum.v",
    "build/eco/src/rtl/profile_store.v",
    "build/eco/src/rtl/lane_ctrl.v",
    "build/eco/src/rtl/prach_lane.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/metal_tie.v",
    "build/eco/src/rtl/ahb_regs.v",
    "build/eco/src/rtl/cfg_cdc.v",
    "build/eco/src/rtl/prach_ingress.v",
    "build/eco/src/rtl/occasion_sched.v",
    "build/eco/src/rtl/lane_combiner.v",
    "build/eco/src/rtl/noise_weight.v",
    "build/eco/src/rtl/accumulator.v",
    "build/eco/src/rtl/peak_search.v",
    "build/eco/src/rtl/report_stream.v",
    "build/eco/src/rtl/merlin_prach.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "merlin_prach_tb",
    "files": [
      "build/eco/src/sim/models/fakeram7_256x32.v",
      "build/eco/src/sim/models/fakeregfile_128x64.v",
      "build/eco/src/sim/models/fakeregfile_64x64.v",
      "build/eco/src/sim/models/ICGx1_ASAP7_75t_L.v",
      "build/eco/src/sim/models/TIEHIx1_ASAP7_75t_L.v",
      "build/eco/src/sim/models/TIELOx1_ASAP7_75t_L.v",
      "build/eco/src/tb/merlin_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_root",
      "+test=directed",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "prach_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/pnr.mk",
    "sdc": [
      "constraints/merlin_prach.sdc"
    ]
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, section 6.3.3"
    ]
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ]
}