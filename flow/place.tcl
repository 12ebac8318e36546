# SLVT where setup still misses, then detailed placement

source [file dirname [info script]]/lib/flow.tcl
open_stage repair
set_parasitic_layers
set_dont_use $dont_use_cells
estimate_wires -placement

# The repair only touches failing endpoints, so SLVT goes only where LVT and
# RVT could not close the path.
repair_timing -setup -setup_margin $setup_margin_ps
estimate_wires -placement

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_wires -placement

global_connect
save_stage place
write_verilog $build/stitched.v
report_stage place
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt
