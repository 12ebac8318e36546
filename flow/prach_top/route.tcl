# prach_top settings for the stages after the clock tree

# timing repair
# In run 14 a scan path from a free register into the transform's gated
# registers had 5 ps of FF hold after repair on estimated wires and -3.7 ps
# routed (-0.4 ps after the ECO's swaps), so hold repair keeps 10 ps.
set setup_margin_ps 5
set hold_margin_ps 10
set hold_buffer_percent 8

# In run 11 the NCO words' INVx1 drivers met the slew limit on global-route
# estimates and missed it routed (16 pins, worst 0.44 ns against 0.32 ns),
# and in run 16, with a fifth kept in hand (256 ps aimed for), sign-off read
# one top driver at 339.2 ps: 32% above the aim. The partition pins' budgets
# (40 ps at cfg_*, 10 fF at the outputs, in the specification's partition
# budget section) are read by the top's sign-off through the partition's
# views, so design repair keeps 35% in hand: an overshoot of 32% on the aim
# still ends at 86% of each limit.
set design_margin_pct 35

# In run 11 the scan inputs into the partitions had +5 ps of hold at global
# route and -8 ps routed at FF, so hold repair aims 15 ps higher at the
# partitions' clock pins.
set partition_hold_margin_ps 15
set partition_clock_pins {u_lane*/core_clk u_lane*/lane_clk}

# fmt_ready's budget counts from the mean core arrival. The top's mean leaves
# out the partitions' registers, which flat timing counts: in run 18 the top's
# sign-off timed fmt_ready into fmt_data[6] from a register at 321.7 ps
# (slack +17.7 ps at SS) and flat timing from one at 351.4 ps (-12.0 ps).
# Repair after the tree therefore times fmt_ready 40 ps tighter: the 29.7 ps
# between the two and 10 ps for what routing takes.
set formatter_ready_margin_ps 40

# no deliberate clock offsets at the top yet
set late_clock_registers {}
set late_clock_buffer BUFx4_ASAP7_75t_L

# routing
set routing_adjustment 0.25
set route_iterations 64
