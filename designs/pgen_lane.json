{
  "top": "pgen_lane",
  "files": [
    "rtl/pgen_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_regs.sv",
    "rtl/tx_sched.sv",
    "rtl/seq.sv",
    "rtl/enc_8b10b.sv",
    "rtl/tx_scrambler.sv",
    "rtl/tx_gearbox.sv",
    "rtl/tx_enc.sv",
    "rtl/tx_phy.sv",
    "rtl/rx_align.sv",
    "rtl/dec_8b10b.sv",
    "rtl/rx_sym.sv",
    "rtl/rx_repack.sv",
    "rtl/rx_block.sv",
    "rtl/rx_cut.sv",
    "rtl/rx_descrambler.sv",
    "rtl/rx_payload.sv",
    "rtl/rx_dec.sv",
    "rtl/eb.sv",
    "rtl/deskew.sv",
    "rtl/cmp.sv",
    "rtl/pgen_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pgen_lane_tb",
    "files": [
      "tb/lane_tb_pkg.sv",
      "tb/lane_far_end.sv",
      "tb/lane_tx_check.sv",
      "tb/pgen_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ppm=0",
      "+test=vectors8 +ppm=-5300 +seed=2",
      "+test=long130 +ppm=300",
      "+test=long130 +ppm=-5300 +skp_vary",
      "+test=phases +ppm=300 +seed=3",
      "+test=prbs8 +ppm=300 +seed=4",
      "+test=prbs130 +ppm=-5300 +seed=22",
      "+test=skp24 +case=prbs130 +ppm=-5300",
      "+test=reset_core +ppm=-5300",
      "+test=reset_rx +ppm=300 +seed=6",
      "+test=saturate +ppm=0",
      "+test=fail_lost +ppm=-5300"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pgen_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
