# Milkfish-PRACH lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# the partition's share of the 2% static drop budget
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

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

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: 58% starting utilization, with the core margin
# (58.5% and 10,270 um2 in run 09)
[[goal]]
figure = "die_area_um2"
max = 10360
