{
  "top": "sennar_fhp",
  "files": [
    "build/eco/src/rtl/fhp_pkg.sv",
    "build/eco/src/rtl/fhp_sync2.sv",
    "build/eco/src/rtl/fhp_reset_sync.sv",
    "build/eco/src/rtl/fhp_clock_gate.sv",
    "build/eco/src/rtl/fhp_cdc_link.sv",
    "build/eco/src/rtl/fhp_cdc_fifo.sv",
    "build/eco/src/rtl/fhp_pulse_sync.sv",
    "build/eco/src/rtl/fhp_sram_2048x39.sv",
    "build/eco/src/rtl/fhp_sram_256x64.sv",
    "build/eco/src/rtl/fhp_rx_lane.sv",
    "build/eco/src/rtl/fhp_tx_ddr_out.sv",
    "build/eco/src/rtl/fhp_tx_lane.sv",
    "build/eco/src/rtl/fhp_symtime.sv",
    "build/eco/src/rtl/fhp_ul_compress.sv",
    "build/eco/src/rtl/fhp_ul_packetizer.sv",
    "build/eco/src/rtl/fhp_ul_framebuf.sv",
    "build/eco/src/rtl/fhp_dl_classify.sv",
    "build/eco/src/rtl/fhp_dl_parser.sv",
    "build/eco/src/rtl/fhp_reorder_buf.sv",
    "build/eco/src/rtl/fhp_playout.sv",
    "build/eco/src/rtl/fhp_downlink.sv",
    "build/eco/src/rtl/fhp_regs.sv",
    "build/eco/src/rtl/fhp_counters.sv",
    "build/eco/src/rtl/sennar_fhp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "tx_clk",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "rx_fclk0",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "rx_fclk1",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "rx_fclk2",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    },
    {
      "port": "rx_fclk3",
      "period_ns": 2.0346,
      "target_ns": 2.0346
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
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
    }
  ],
  "bench": {
    "top": "sennar_fhp_tb",
    "files": [
      "model/fhp_ref_pkg.sv",
      "build/eco/src/tb/fhp_tb_pkg.sv",
      "build/eco/src/tb/sennar_fhp_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullsize",
      "+test=registers",
      "+test=uplink",
      "+test=ul_stall",
      "+test=dl_format",
      "+test=window",
      "+test=lock",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=tx_underflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhp_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sennar_fhp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ul_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
