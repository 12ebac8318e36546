"""Writes design.json and designs/prach_lane.json from the RTL file tree."""
import glob
import json
import os

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
rtl = ['rtl/prach_pkg.sv', 'rtl/prach_tables_pkg.sv'] + sorted(glob.glob('rtl/common/*.sv')) + sorted(glob.glob('rtl/lane/*.sv')) + sorted(glob.glob('rtl/top/*.sv'))
clocks = [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}]
for n in range(4):
    clocks.append({"port": f"lane{n}_clk", "period_ns": 8.138, "target_ns": 8.138})
clocks.append({"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0})
more = [{"port": f"lane{n}_rst_n", "active": "low", "sync": False} for n in range(4)] + [{"port": "fabric_rst_n", "active": "low", "sync": True}]
bench_files = ['tb/prach_tb.sv']
plus = ["+test=" + name for name in ["workload", "reset_core", "reset_lane", "reset_fabric", "backpressure", "r1_tones", "r5_midwrite", "pending_retune", "shift_sat", "r6_aligned", "r7_image", "strobe_reject"]]
d = {"top": "prach_top", "files": rtl, "inc": [], "clocks": clocks,
     "reset": {"port": "core_rst_n", "active": "low", "sync": False},
     "more_resets": more,
     "bench": {"top": "prach_tb", "files": bench_files, "inc": [], "data": ["tests/cases"], "seconds": 40, "plusargs": plus},
     "spec": "doc/specification.rst", "model": "model/prach_model.py", "macros": ["fakeram_256x64", "prach_lane"], "platform": "asap7",
     "flow": {"config": "flow/prach_top/setup.tcl", "sdc": ["constraints/prach_top.sdc"]},
     "goal": {"figure": "bench_turnaround_cycles", "claimed": None},
     "lineage": {"kind": "own", "documents": ["An Effective Joint Implementation Design of Channel Equalizer and DDC for WDAR Receiver", "Multicarrier Demodulator Architecture for Onboard Processing Satellites"]}}
json.dump(d, open('design.json', 'w'), indent=2)

# lane partition
lane_rtl = ['rtl/prach_pkg.sv', 'rtl/prach_tables_pkg.sv'] + sorted(glob.glob('rtl/common/*.sv')) + sorted(glob.glob('rtl/lane/*.sv'))
top_only = sorted(glob.glob('rtl/top/*.sv'))
lane = {"top": "prach_lane", "files": lane_rtl, "inc": [],
        "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "lane_clk", "period_ns": 8.138, "target_ns": 8.138}],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "lane_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "prach_tb", "files": top_only + bench_files, "inc": [], "data": ["tests/cases"], "seconds": 40,
                  "instance": "dut.u_lane0", "plusargs": plus},
        "spec": "doc/specification.rst", "model": "model/prach_model.py", "macros": ["fakeram_256x64"], "platform": "asap7",
        "flow": {"config": "flow/prach_lane/setup.tcl", "sdc": ["constraints/prach_lane.sdc"]},
        "goal": {"figure": None, "claimed": None}, "lineage": d["lineage"]}
os.makedirs('designs', exist_ok=True)
json.dump(lane, open('designs/prach_lane.json', 'w'), indent=2)
