# Setup and hold repair on the built clock tree, at SS and FF together

source [file dirname [info script]]/lib/flow.tcl
source $root/flow/lib/finish.tcl
source $root/flow/$block/route.tcl

# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival.
open_routing_stage cts
set_parasitic_layers
set_dont_use $dont_use_cells
estimate_wires -placement

# later clock for registers named in late_clock_registers
# Each leaf that reaches them gets one buffer ahead of their clock pins.
set leaves [dict create]
foreach pattern $late_clock_registers {
  foreach inst [get_cells $pattern] {
    set pin [get_pins [get_full_name $inst]/CLK]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set index 0
dict for {net pins} $leaves {
  insert_buffer -buffer_cell $late_clock_buffer -load_pins $pins \
    -buffer_name late_clock_$index -net_name late_clock_net_$index
  incr index
}
estimate_wires -placement

repair_setup_and_hold
estimate_wires -placement

detailed_placement
check_placement -verbose
estimate_wires -placement

global_connect
save_stage cts_repair
report_routing_stage cts_repair
