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
