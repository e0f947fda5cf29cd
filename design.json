{
  "top": "pgen_top",
  "files": [
    "rtl/pgen_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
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
    "rtl/pgen_lane.sv",
    "rtl/prog_bank.sv",
    "rtl/apb_slave.sv",
    "rtl/regs.sv",
    "rtl/start.sv",
    "rtl/bond.sv",
    "rtl/fill.sv",
    "rtl/fail_log.sv",
    "rtl/pgen_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk4",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk5",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk6",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "rx_clk7",
      "period_ns": 0.9408,
      "target_ns": 0.9408
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pgen_top_tb",
    "files": [
      "tb/models/pgen_tb_trace_pkg.sv",
      "tb/pgen_top_tb_pkg.sv",
      "tb/pgen_top_far_end.sv",
      "tb/pgen_top_tx_checker.sv",
      "tb/pgen_top_fail_sink.sv",
      "tb/pgen_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_prog.hex",
      "tests/cases/top_vec.hex",
      "tests/cases/top_info.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ppm=mixed",
      "+test=skew +skew=7 +ppm=300",
      "+test=skew +skew=8 +ppm=300",
      "+test=skew_ports +ppm=mixed +seed=1",
      "+test=swap +ppm=-5300",
      "+test=fail +ppm=mixed",
      "+test=fail_ports +ppm=mixed +seed=3",
      "+test=reset_core +ppm=-5300",
      "+test=reset_apb +ppm=300",
      "+test=reset_rx +ppm=mixed",
      "+test=bond_prbs +mode=130 +ppm=0 +seed=1 +skewed_setups=2",
      "+test=restart_prbs +mode=130 +ppm=0 +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "pgen_lane",
      "design": "designs/pgen_lane.json"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/pgen_top.sdc"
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
