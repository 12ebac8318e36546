{
  "top": "prach_lane",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_tables_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/lane_crossing.sv",
    "rtl/lane/lane_filter_bank.sv",
    "rtl/lane/lane_halfband.sv",
    "rtl/lane/lane_halfband_history.sv",
    "rtl/lane/lane_multiplier.sv",
    "rtl/lane/lane_nco.sv",
    "rtl/lane/lane_rotation.sv",
    "rtl/lane/prach_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "rtl/top/ahb_slave.sv",
      "rtl/top/bank.sv",
      "rtl/top/bank_port.sv",
      "rtl/top/merge.sv",
      "rtl/top/merge_queue.sv",
      "rtl/top/occasion_carrier.sv",
      "rtl/top/occasion_control.sv",
      "rtl/top/occasion_queue.sv",
      "rtl/top/prach_regs.sv",
      "rtl/top/prach_top.sv",
      "rtl/top/prach_transform.sv",
      "rtl/top/regs_file.sv",
      "rtl/top/transform_butterfly.sv",
      "rtl/top/transform_unload.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=r1_tones",
      "+test=r5_midwrite",
      "+test=pending_retune",
      "+test=shift_sat",
      "+test=r6_aligned",
      "+test=r7_image",
      "+test=strobe_reject"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_lane/setup.tcl",
    "sdc": [
      "constraints/prach_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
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