# Abstract of the clocked partition for the top: LEF and one corner's Liberty

source [file dirname [info script]]/lib/flow.tcl
set corner $::env(CORNER)

# No outside drivers in a view: write_timing_model would count the clock
# port's driver into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
open_stage cts $corner
set_parasitic_layers
estimate_parasitics -placement

file mkdir $build/views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name prach_lane_[string tolower $corner] $build/views/prach_lane_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/prach_lane.lef
}
