# Global placement, timing-driven, with the ports buffered

source [file dirname [info script]]/lib/flow.tcl
open_stage floorplan
set_parasitic_layers
set_dont_use $dont_use_cells
# Slow flavour first: SLVT is released only in the repair of the place stage.
set_dont_use *_ASAP7_75t_SL

buffer_ports -inputs -outputs
# the inputs' loads are now their port buffers
drive_inputs

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_wires -placement

# scan chains by location, legalized by the next detailed placement
source $root/flow/lib/scan_stitch.tcl
stitch_scan_chains $scan_chains $build/scan_chains.txt
estimate_wires -placement

global_connect
save_stage global_place
report_stage global_place
