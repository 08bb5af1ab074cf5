{
  "top": "sgr_slice",
  "files": [
    "rtl/sgr_icg.v",
    "rtl/sgr_buf_ram.v",
    "rtl/sgr_bist_collar.v",
    "rtl/sgr_lane.v",
    "rtl/sgr_lane_align.v",
    "rtl/sgr_lane_amount.v",
    "rtl/sgr_lane_csa.v",
    "rtl/sgr_lane_decode.v",
    "rtl/sgr_lane_lzc13.v",
    "rtl/sgr_lane_max2.v",
    "rtl/sgr_lane_round.v",
    "rtl/sgr_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sgr_slice_tb",
    "files": [
      "tb/sgr_tb_pkg.sv",
      "tb/sgr_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/slice"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=rows +seed=1",
      "+test=rows +seed=2",
      "+test=rows +seed=3",
      "+test=vectors +seed=1",
      "+test=vectors +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgr_slice/setup.tcl",
    "sdc": [
      "constraints/sgr_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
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
