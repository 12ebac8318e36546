# Modes, macros, port budgets and netlist entries of the top, shared by its ECOs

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

# scan ports, in both modes; in func the SDC takes the scan outputs out of
# timing, because only shift carries data on them
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]

# the bus reset is one of the bus inputs
[[timing.port]]
name = ["fabric_rst_n"]
input_ns = [0.0, 2.0]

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

# clock-domain crossings of the register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "the register bridge's request and acknowledge levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_data", "u_regs.request_word"]
to = ["u_regs.u_regs_file.command_*"]
reason = "the request's write flag, word and data are held until the acknowledge, and taken in core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_data"]
to = ["ahb_hrdata*"]
reason = "the read data has no reset and is held in core until the next request, and reaches HRDATA only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.*", "u_regs.u_ahb_slave.u_core_reset.*"]
modes = ["func"]
reason = "the asynchronous core reset reaches only reset synchronizers, in the core and fabric domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
modes = ["func"]
reason = "each partition takes the raw resets into its own reset synchronizers, which its own crossings check passes"

# netlist structure
[[allow]]
what = "constant_output"
names = ["fmt_carrier[3]"]
reason = "the carrier index port is four bits wide for up to twelve carriers, and at two carriers a lane its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's HTRANS[0] tells SEQ from NONSEQ, and the slave treats both transfers alike"
