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

# partition port budgets, derived from the top's in the specification
[[timing.port]]
name = ["lane_iq*", "lane_valid"]
input_ns = [0.0, 3.8]
driver = "INVxp33_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 0.35]
driver = "INVx4_ASAP7_75t_R"

[[timing.port]]
name = ["car_*", "sts_*"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.6]
driver = "INVxp33_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.6]

# the constraints' drivers, each input at its slew budget
[[timing.port]]
name = ["lane_clk"]
driver = "INVx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n"]
driver = "INVx1_ASAP7_75t_R"

[[timing.port]]
name = ["lane_rst_n"]
driver = "INVxp33_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low until then"

# the top's SRAMs, which the partition's bench (the top's) instantiates
[[macro]]
name = "fakeram_256x64"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.drop_toggle", "u_crossing.read_gray", "u_crossing.u_write_sync.d", "u_crossing.lane_hold"]
reason = "the FIFO's Gray-coded pointers, the drop toggle and the lane side's pointer hold cross through two-flop level synchronizers"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
reason = "the asynchronous lane reset reaches only reset synchronizers, in the lane and core domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the asynchronous core reset reaches only reset synchronizers, in the core and lane domains"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.entry"]
to = ["u_filter_bank.held_sample"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"
