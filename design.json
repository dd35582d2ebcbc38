{
  "top": "xpdr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/axi_decode.sv",
    "rtl/axi_regs.sv",
    "rtl/axi_skid.sv",
    "rtl/axi_slave.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_nco.sv",
    "rtl/core_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/correlator.sv",
    "rtl/correlator_dump.sv",
    "rtl/correlator_lane.sv",
    "rtl/frontend.sv",
    "rtl/frontend_sine_table.sv",
    "rtl/ranging_code.sv",
    "rtl/snapshot.sv",
    "rtl/standby_ctrl.sv",
    "rtl/tc_demod.sv",
    "rtl/tc_demod_multiplier.sv",
    "rtl/tc_demod_sine.sv",
    "rtl/tc_fifo.sv",
    "rtl/turnaround.sv",
    "rtl/xpdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "axi_clk",
      "period_ns": 14.284,
      "target_ns": 14.284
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
    "top": "xpdr_tb",
    "files": [
      "tb/xpdr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=standby",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=carrier",
      "+test=telecommand",
      "+test=ranging",
      "+test=registers",
      "+test=snapshot",
      "+test=tc_level"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpdr_model/top.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_sample",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BPSK telecommand demodulator thesis (Figueredo, Universidade Federal do Ceara, 2015)",
      "D-QPSK FPGA modem thesis"
    ]
  }
}