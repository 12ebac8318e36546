# prach_top settings for the stages after the clock tree

# timing repair
# Hold repair keeps 10 ps, because scan paths from free registers into the
# transform's gated registers can lose about 9 ps of FF hold from estimated
# wires to routing.
set setup_margin_ps 5
set hold_margin_ps 10
set hold_buffer_percent 8

# Design repair keeps 35% in hand, because sign-off can read a routed slew
# about 32% above what repair aimed for on global-route wires, and that
# still ends at 86% of each limit. The top's sign-off reads the partition
# pins' budgets (40 ps at cfg_*, 10 fF at the outputs) through the
# partition's views.
set design_margin_pct 35

# Scan inputs into the partitions can lose about 13 ps of FF hold from
# global route to routing, so hold repair aims 15 ps higher at the
# partitions' clock pins.
set partition_hold_margin_ps 15
set partition_clock_pins {u_lane*/core_clk u_lane*/lane_clk}

# fmt_ready's budget counts from the mean core arrival. The top's mean leaves
# out the partitions' registers, which flat timing counts, and flat timing
# puts that mean about 30 ps later. Repair after the tree therefore times
# fmt_ready 40 ps tighter: about 30 ps for the difference and 10 ps for what
# routing takes.
set formatter_ready_margin_ps 40

# no deliberate clock offsets at the top
set late_clock_registers {}
set late_clock_buffer BUFx4_ASAP7_75t_L

# routing
set routing_adjustment 0.25
set route_iterations 64
