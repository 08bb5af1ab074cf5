{
  "top": "sgr_top",
  "files": [
    "rtl/sgr_bist_collar.v",
    "rtl/sgr_buf_ram.v",
    "rtl/sgr_credit.v",
    "rtl/sgr_egress.v",
    "rtl/sgr_group_capture.v",
    "rtl/sgr_group_table.v",
    "rtl/sgr_icg.v",
    "rtl/sgr_ingress.v",
    "rtl/sgr_lane.v",
    "rtl/sgr_lane_align.v",
    "rtl/sgr_lane_amount.v",
    "rtl/sgr_lane_csa.v",
    "rtl/sgr_lane_decode.v",
    "rtl/sgr_lane_lzc13.v",
    "rtl/sgr_lane_max2.v",
    "rtl/sgr_lane_round.v",
    "rtl/sgr_mbist_ctrl.v",
    "rtl/sgr_reset_sync.v",
    "rtl/sgr_slice.v",
    "rtl/sgr_sync.v",
    "rtl/sgr_tagfifo.v",
    "rtl/sgr_tap.v",
    "rtl/sgr_top.v",
    "rtl/sgr_tracker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgr_tb",
    "files": [
      "tb/sgr_tb_pkg.sv",
      "tb/sgr_tb_ahb.sv",
      "tb/sgr_tb_tap.sv",
      "tb/sgr_tb_ingress.sv",
      "tb/sgr_tb_scoreboard.sv",
      "tb/sgr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bf16",
      "+test=fp8",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gapfree+order",
      "+test=core_reset+hclk_reset",
      "+test=tck_reset",
      "+test=errors",
      "+test=mbist",
      "+test=mbist_fault +ram_fault=u_ram",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sgr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgr_top/setup.tcl",
    "sdc": [
      "constraints/sgr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GRAPE-MP: An SIMD Accelerator Board for Multi-precision Arithmetic, section 2.1",
      "GRAPE9-MPX extension and performance evaluation, section 2, Table 1"
    ]
  }
}
