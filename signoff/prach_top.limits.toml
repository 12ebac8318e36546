# Milkfish-PRACH top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 17,000 cells of the top's own; the ceiling is twice that
cells = 34000

[limits]
# the top's share of the 2% static drop budget
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

# functional mode
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lane*"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["fabric"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# lane inputs
[[timing.port]]
name = ["lane*_iq*", "lane*_valid"]
modes = ["func"]
input_ns = [0.0, 3.7]

# AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# symbol strobe
[[timing.port]]
name = ["symbol_strobe"]
modes = ["func"]
input_ns = [0.0, 0.4]

# fronthaul formatter
[[timing.port]]
name = ["fmt_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# outside drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the bench's workload run
[[goal]]
figure = "bench_turnaround_cycles"
max = 2500

[[goal]]
figure = "bench_lane_dropped_samples"
max = 0

# outline at RTL freeze: 54% starting utilization of the top's cells, SRAMs
# and partitions, with the core margin (54.5% and 101,155 um2 in run 13)
[[goal]]
figure = "die_area_um2"
max = 102100
