# Hand-off views of the partition for the top: netlist, LEF, or one corner's Liberty

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/views.tcl
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set corner [expr {$view in {netlist lef} ? "SS" : [string toupper $view]}]

# No outside drivers in a view: write_timing_model would count the clock
# port's driver into every arc.
set ::abstract_view 1
set ::clock_tree_built 1
open_stage $stage $corner
set_parasitic_layers

# A floorplan has no port buffers yet, so an input would show its whole
# fan-out as its pin load (7,197 fF on scan_en). CI places the top on these
# views, so the ports are buffered here as global placement buffers them.
if {$stage eq "floorplan"} {
  set_dont_use $dont_use_cells
  set_dont_use *_ASAP7_75t_SL
  buffer_ports -inputs -outputs
}
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
if {$view eq "netlist"} {
  write_verilog $build/views/$block.v
} elseif {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
} else {
  set_clock_latency -source 0 [all_clocks]
  write_liberty_view ${block}_$view $build/views/${block}_$view.lib
}
