{
  "top": "octant_concentrator",
  "files": [
    "rtl/accept_queue.sv",
    "rtl/bitonic_merge.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cluster_delay.sv",
    "rtl/cluster_merger.sv",
    "rtl/command_parser.sv",
    "rtl/compare_exchange.sv",
    "rtl/config_unit.sv",
    "rtl/copy_engine.sv",
    "rtl/framing_voter.sv",
    "rtl/history.sv",
    "rtl/l1_summer.sv",
    "rtl/link_front_end.sv",
    "rtl/link_writer.sv",
    "rtl/odd_even_merge.sv",
    "rtl/rank_below.sv",
    "rtl/readout.sv",
    "rtl/readout_reader.sv",
    "rtl/readout_writer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/status_writer.sv",
    "rtl/sync_bits.sv",
    "rtl/top_select.sv",
    "rtl/track_sorter.sv",
    "rtl/octant_concentrator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.1359,
      "target_ns": 12.1359
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[8]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "rx_clk[9]",
      "period_ns": 24.2718,
      "target_ns": 24.2718
    },
    {
      "port": "ro_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ro_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[7]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[8]",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n[9]",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "octant_concentrator_tb",
    "files": [
      "tb/octant_concentrator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=reset_link",
      "+test=reset_readout",
      "+test=reset_core",
      "+test=align",
      "+test=link_errors",
      "+test=accepts",
      "+test=commands",
      "+test=history",
      "+test=framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/octant_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CTOC Firmware Specification"
    ]
  }
}
