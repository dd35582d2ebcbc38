{
  "top": "xpdr",
  "files": [
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/sram_256x32.sv",
    "build/eco3/src/rtl/sram_256x64.sv",
    "build/eco3/src/rtl/sram_256x16.sv",
    "build/eco3/src/rtl/axi_decode.sv",
    "build/eco3/src/rtl/axi_regs.sv",
    "build/eco3/src/rtl/axi_skid.sv",
    "build/eco3/src/rtl/axi_slave.sv",
    "build/eco3/src/rtl/carrier_loop.sv",
    "build/eco3/src/rtl/carrier_nco.sv",
    "build/eco3/src/rtl/core_bridge.sv",
    "build/eco3/src/rtl/core_regs.sv",
    "build/eco3/src/rtl/correlator.sv",
    "build/eco3/src/rtl/correlator_dump.sv",
    "build/eco3/src/rtl/correlator_lane.sv",
    "build/eco3/src/rtl/frontend.sv",
    "build/eco3/src/rtl/frontend_sine_table.sv",
    "build/eco3/src/rtl/ranging_code.sv",
    "build/eco3/src/rtl/snapshot.sv",
    "build/eco3/src/rtl/standby_ctrl.sv",
    "build/eco3/src/rtl/tc_demod.sv",
    "build/eco3/src/rtl/tc_demod_multiplier.sv",
    "build/eco3/src/rtl/tc_demod_sine.sv",
    "build/eco3/src/rtl/tc_fifo.sv",
    "build/eco3/src/rtl/turnaround.sv",
    "build/eco3/src/rtl/xpdr.sv"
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
      "build/eco3/src/tb/xpdr_tb.sv"
    ],
    "inc": [
      "build/eco3/src/tb"
    ],
    "data": [
      "build/eco3/src/tests/cases"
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
      "+test=tc_level",
      "+test=chip_polarity",
      "+test=lock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/xpdr_model/top.py",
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
