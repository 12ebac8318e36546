{
  "top": "prach_top",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_tables_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/prach_lane.sv",
    "rtl/top/prach_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane1_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane2_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lane3_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_top/setup.tcl",
    "sdc": [
      "constraints/prach_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Effective Joint Implementation Design of Channel Equalizer and DDC for WDAR Receiver",
      "Multicarrier Demodulator Architecture for Onboard Processing Satellites"
    ]
  }
}