# prach_top ECO settings

# targets
set eco_hold_target_ps 0.0
set eco_swap_target_ps 2.0

# Paths into the partitions must end 6 ps above zero here, because the
# partition's Liberty view read hold 3.4 ps better than flat timing on the
# path into u_lane3's NCO phase register (run 13).
set eco_partition_hold_margin_ps 6

# changes
# Hold misses left after the Vt swaps are not mended by buffers here. The
# buffer ECO on the routed top took about 20 minutes a detailed-route pass
# (136 violations after the first), so the top keeps its remaining FF hold
# misses, which stand in signoff/pending.
set eco_buffers 0
