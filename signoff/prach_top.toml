include = "signoff/prach_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/prach_top/synth.v"
odb = "build/flow/prach_top/final.odb"
gds = "build/flow/prach_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "prach_lane"
lef = "build/flow/prach_lane/views/prach_lane.lef"
gds = "build/flow/prach_lane/final.gds"
lib = { slow = "build/flow/prach_lane/views/prach_lane_ss.lib", typical = "build/flow/prach_lane/views/prach_lane_tt.lib", fast = "build/flow/prach_lane/views/prach_lane_ff.lib" }

# scan ports, in both modes
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]

# the functional budgets, held in the shift mode too
[[timing.port]]
name = ["lane*_iq*", "lane*_valid"]
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["symbol_strobe"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["fmt_ready"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["fmt_*"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains on scan_out[19:16] are stitched after global placement and the partition chains pass through"

# each partition draws its own measured workload power at the top
[power]
macro_mw.prach_lane = 12.3
