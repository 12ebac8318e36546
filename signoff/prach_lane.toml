include = "signoff/prach_lane.limits.toml"
design = "designs/prach_lane.json"

[files]
synth = "build/flow/prach_lane/synth.v"
odb = "build/flow/prach_lane/final.odb"
gds = "build/flow/prach_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_lane.sdc"]
vars = { MODE = "shift" }
