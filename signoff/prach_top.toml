include = ["signoff/prach_top.limits.toml", "signoff/prach_top.power.toml", "signoff/prach_top.common.toml"]
design = "design.json"

[files]
synth = "build/flow/prach_top/synth.v"
odb = "build/flow/prach_top/final.odb"
gds = "build/flow/prach_top/final.gds"
