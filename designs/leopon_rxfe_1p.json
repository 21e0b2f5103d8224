{
  "top": "leopon_rxfe",
  "files": [
    "rtl/rxfe_pkg.sv",
    "rtl/rxfe_sine_table.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_sram_1p512x64.sv",
    "rtl/single_port/rxfe_sram_2p512x32.sv",
    "rtl/single_port/rxfe_sram_1p512x32.sv",
    "rtl/single_port/rxfe_sram_1p256x32.sv",
    "rtl/rxfe_dfe_if.sv",
    "rtl/single_port/rxfe_stf_lag.sv",
    "rtl/single_port/rxfe_ltf_lag.sv",
    "rtl/rxfe_lane.sv",
    "rtl/rxfe_combiner.sv",
    "rtl/rxfe_cordic.sv",
    "rtl/rxfe_nco.sv",
    "rtl/rxfe_lookback.sv",
    "rtl/rxfe_framer.sv",
    "rtl/rxfe_ctx.sv",
    "rtl/rxfe_regs.sv",
    "rtl/leopon_rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "axi_clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_model.sv",
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=1",
      "+test=gi +seed=1",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=restore +seed=1",
      "+test=cfo +seed=1",
      "+test=stress14 +seed=1",
      "+test=axi +seed=1",
      "+test=ctxcases +seed=1",
      "+test=rearm +seed=1",
      "+test=rearm_off +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/leopon_rxfe.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
