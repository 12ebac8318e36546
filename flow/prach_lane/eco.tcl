# prach_lane ECO settings

# targets
# The SDC's uncertainties are in the slacks, so a hold slack below zero is a
# miss. The Vt swaps carry a failing endpoint on to 2 ps.
set eco_hold_target_ps 0.0
set eco_swap_target_ps 2.0

# changes
# buffers for the hold misses that the Vt swaps leave
set eco_buffers 1
