include = ["signoff/prach_top.limits.toml", "signoff/prach_top.power.toml", "signoff/prach_top.common.toml"]
design = "design.json"

[files]
synth = "build/flow/prach_top/synth.v"
odb = "build/flow/prach_top/final.odb"
gds = "build/flow/prach_top/final.gds"

# Each partition counts with its own sign-off run's workload power, the
# default for a hardened block.

# workload power at TT, 15% under release 1.3's 125.95 mW (run 27)
[[goal]]
figure = "power_mw"
max = 107.0
