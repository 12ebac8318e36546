# prach_lane settings for the stages after the clock tree

# timing repair
# Hold gets 5 ps beyond the SDC's 10 ps, because a partition's hold reads a
# few ps worse in flat timing than alone.
set setup_margin_ps 5
set hold_margin_ps 5
set hold_buffer_percent 8

# The NCO phase accumulators add cfg_nco_word straight from the pins, and
# that budget counts from the mean clock arrival. The tree clocked them about
# 35 ps before the mean and the add missed by 16 ps after repair, so they get
# one buffer ahead of their clock pins. Routed with an LVT BUFx4, they landed
# 34 ps after the other core registers at SS and 23 ps at FF. With the cfg_*
# pins timed at their 40 ps budget the add kept 1.8 ps on run 27's partition,
# and the RVT buffer gives it 9.5 ps there (about 9 ps later at SS, 3 ps at
# FF, within sign-off's 50 ps of port skew).
set late_clock_registers {u_nco.phase*}
set late_clock_buffer BUFx4_ASAP7_75t_R

# routing
set routing_adjustment 0.25
set route_iterations 64
