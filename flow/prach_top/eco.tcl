# prach_top ECO settings

# targets
set eco_hold_target_ps 0.0
set eco_swap_target_ps 2.0

# Paths into the partitions must end 6 ps above zero here, because a
# partition's view reads hold a few ps better than flat timing.
set eco_partition_hold_margin_ps 6

# changes
# Hold misses left after the Vt swaps are not mended by buffers here,
# because a buffer ECO on the routed top takes about 20 minutes a
# detailed-route pass.
set eco_buffers 0

# Slew: drivers whose net reads above its target on the routed database at
# SS go from L or R to SL. A net's target is the smallest max_transition at
# its loads less this margin. The flow's extraction is not sign-off's and
# can read a slew lower than sign-off does, so the target keeps 15% in hand
# (272 ps on a 320 ps load, 34 ps at a partition's cfg_* pin).
set eco_slew_margin_pct 15

# Load: a partition output whose routed net still exceeds the view's
# max_capacitance (the top's 10 fF budget plus the partition's own wire to
# the pin) gets this buffer at the pin.
set eco_load_buffer BUFx4_ASAP7_75t_R
# A pin within 10% of its limit is buffered as well, where its SS setup
# slack holds 10 ps for the buffer's delay, since the flow's extraction is
# not sign-off's and the router may move the net's neighbours after the
# read. A pin still over its limit after the reroute gets one more round.
set eco_load_margin_pct 10
set eco_load_min_slack_ps 10
set eco_load_rounds 2
set eco_load_masters {prach_lane}
