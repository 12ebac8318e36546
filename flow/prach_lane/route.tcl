# prach_lane settings for the stages after the clock tree

# timing repair
# Hold gets 5 ps beyond the SDC's 10 ps, because a partition's hold reads a
# few ps worse in flat timing than alone.
set setup_margin_ps 5
set hold_margin_ps 5
set hold_buffer_percent 8

# late clock for the NCO phase accumulators
# Their 32-bit add of the registered NCO word borrows from the next cycle, so
# they get one RVT buffer ahead of their clock pins. The skew schedule's
# written offsets for them assume this buffer cell.
set late_clock_registers {u_nco.phase*}
set late_clock_buffer BUFx4_ASAP7_75t_R

# routing
set routing_adjustment 0.25
set route_iterations 64
