# Floorplan stage: netlist, scan flops, outline, pins, macros, taps and grid

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/scan.tcl

read_physical
read_timing SS
read_verilog $build/synth.v
link_design $block
read_constraints

# Synthesis' fan-out buffers go before the outline is sized: placement
# buffers by location instead, so they would only swell the start.
remove_buffers

# Scan flops go in first, so that the outline counts their area.
replace_scan_flops

source $root/flow/$block/floorplan.tcl

global_connect
save_stage floorplan
report_stage floorplan
