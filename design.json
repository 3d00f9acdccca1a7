{
  "top": "ofe_top",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_top.sv",
    "rtl/ofe_clk_rst.sv",
    "rtl/ofe_clock_mux.sv",
    "rtl/ofe_clock_divider.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_bit_sync.sv",
    "rtl/ofe_axil.sv",
    "rtl/ofe_trig_in.sv",
    "rtl/ofe_scoreboard.sv",
    "rtl/ofe_fire.sv",
    "rtl/ofe_xbar.sv",
    "rtl/ofe_csum.sv",
    "rtl/ofe_tmpl_bank.sv",
    "rtl/ofe_sess_bank.sv",
    "rtl/ofe_egress_fifo.sv",
    "rtl/ofe_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_tx",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "model/ofe_model.sv",
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=races +seed=1",
      "+test=order +seed=1",
      "+test=core_reset +seed=1",
      "+test=tx_reset +seed=1",
      "+test=cfg_reset +seed=1",
      "+test=all_resets +seed=1",
      "+test=axil +seed=1",
      "+test=stress +seed=2",
      "+test=reconfig +seed=1",
      "+test=scan_mode +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ofe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
