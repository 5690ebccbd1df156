{
  "top": "fru",
  "files": [
    "rtl/fru_pkg.sv",
    "rtl/fru.sv",
    "rtl/fru_bank.sv",
    "rtl/fru_bank_counter.sv",
    "rtl/fru_bank_pipe.sv",
    "rtl/fru_bank_window.sv",
    "rtl/fru_clock_gate.sv",
    "rtl/fru_drain.sv",
    "rtl/fru_egress.sv",
    "rtl/fru_fanout.sv",
    "rtl/fru_hash.sv",
    "rtl/fru_ingress.sv",
    "rtl/fru_isolation.sv",
    "rtl/fru_mbist.sv",
    "rtl/fru_mbist_compare.sv",
    "rtl/fru_mbist_march.sv",
    "rtl/fru_packer.sv",
    "rtl/fru_regs.sv",
    "rtl/fru_reset_sync.sv",
    "rtl/fru_sequencer.sv",
    "rtl/fru_sram_bank.sv",
    "rtl/fru_sram_stage.sv",
    "rtl/fru_sync.sv",
    "rtl/fru_tap.sv",
    "rtl/fru_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "tap_tck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fru_tb",
    "files": [
      "tb/fru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=resets",
      "+test=intest",
      "+test=hazards",
      "+test=overflow",
      "+test=saturation",
      "+test=packing_credits",
      "+test=axi",
      "+test=random +seed=1",
      "+test=workload_dilute"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
