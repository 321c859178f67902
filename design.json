{
  "top": "katowice_cal",
  "files": [
    "rtl/cal_prefix_adder.v",
    "rtl/cal_lead_one.v",
    "rtl/cal_mult.v",
    "rtl/cal_sync.v",
    "rtl/cal_reset_sync.v",
    "rtl/cal_clock_gate.v",
    "rtl/cal_sram_512x32.v",
    "rtl/cal_sram_256x32.v",
    "rtl/cal_apb_bridge.v",
    "rtl/cal_regs.v",
    "rtl/cal_chan_regs.v",
    "rtl/cal_correct.v",
    "rtl/cal_capture.v",
    "rtl/cal_farrow.v",
    "rtl/cal_accum.v",
    "rtl/cal_update.v",
    "rtl/cal_channel.v",
    "rtl/katowice_cal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katowice_cal_tb",
    "files": [
      "tb/katowice_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_sample +seed=2",
      "+test=reset_apb +seed=3",
      "+test=references +seed=4",
      "+test=adaptation +seed=5",
      "+test=apb_errors +seed=6",
      "+test=skew_limits +seed=7",
      "+test=fullscale +seed=8",
      "+test=quiet_strong +seed=9",
      "+test=disable_enable +seed=10",
      "+test=commit_edge +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cal_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/constraints/katowice_cal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}