# Final database, DEF, netlist and parasitics, with timing at SS and FF

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/finish.tcl
source $root/flow/$block/route.tcl

open_routing_stage fill
global_connect
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# Both corners read the SPEF back, since the timing straight after
# extract_parasitics read up to 23 ps off the SPEF's in this session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/final.spef
}
drive_inputs
report_routing_stage final
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/final_hold_paths.rpt
