{
  "top": "prach_lane",
  "files": [
    "rtl/sram_256x32.v",
    "rtl/rf_128x64.v",
    "rtl/rf_64x64.v",
    "rtl/clock_gate.v",
    "rtl/zc_inverse_table.v",
    "rtl/zc_square_table.v",
    "rtl/zc_fold_table.v",
    "rtl/zc_table.v",
    "rtl/root_gen.v",
    "rtl/conj_mult.v",
    "rtl/twiddle_table.v",
    "rtl/idft_rotate.v",
    "rtl/idft_delay.v",
    "rtl/idft_stage.v",
    "rtl/idft256.v",
    "rtl/occasion_buffer.v",
    "rtl/power_sum.v",
    "rtl/profile_store.v",
    "rtl/lane_ctrl.v",
    "rtl/prach_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "merlin_prach_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/metal_tie.v",
      "rtl/ahb_regs.v",
      "rtl/cfg_cdc.v",
      "rtl/prach_ingress.v",
      "rtl/occasion_sched.v",
      "rtl/lane_combiner.v",
      "rtl/noise_weight.v",
      "rtl/accumulator.v",
      "rtl/peak_search.v",
      "rtl/report_stream.v",
      "rtl/merlin_prach.v",
      "sim/models/fakeram7_256x32.v",
      "sim/models/fakeregfile_128x64.v",
      "sim/models/fakeregfile_64x64.v",
      "sim/models/ICGx1_ASAP7_75t_L.v",
      "sim/models/TIEHIx1_ASAP7_75t_L.v",
      "sim/models/TIELOx1_ASAP7_75t_L.v",
      "tb/merlin_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/detector.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/pnr.mk",
    "sdc": [
      "constraints/prach_lane.sdc"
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
  }
}