# Trial core clock tree on the placed top, to measure insertion delay and skew

source [file dirname [info script]]/../lib/flow.tcl
source $root/flow/lib/clock.tcl
open_stage place
set_parasitic_layers
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set chip_block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on, the tree builder balances the SRAMs on a macro tree of their own,
# apart from the registers that talk to them.
set sram_clocks [dict create]
set root_nets {}
foreach inst [$chip_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set iterm [$inst findITerm clk]
    dict set sram_clocks $inst [$iterm getNet]
    lappend root_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Only registers on the same ungated net as the SRAMs may lend them a leaf.
set registers {}
foreach inst [$chip_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] in $root_nets} {
    lappend registers $inst
  }
}

# tree
# The trunk is meant for M7; the tree builder estimates it with the M5 wire
# figures set above, and the clock nets may use M4 to M7.
set_routing_layers -signal $min_layer-$max_layer -clock M4-M7
# No delay buffers on the partition branch: the top drives the partition
# clock pins early, by about the partitions' own 200 ps tree.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable -delay_buffer_derate 0 -no_insertion_delay
detailed_placement

# SRAM clock pins join the leaf net of the nearest ungated register, so that
# they are clocked with the registers on both sides of them.
dict for {sram net} $sram_clocks {
  set pin [[$sram findITerm clk] getBBox]
  set best ""
  set best_distance 1e12
  foreach register $registers {
    set clock_net [[$register findITerm CLK] getNet]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $clock_net
    }
  }
  [$sram findITerm clk] connect $best
}

# Reading the SDC again with the tree built moves the port budgets onto the
# mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
global_connect
save_stage cts

# insertion delay and spread at SS
set groups [clock_pins_by_master core]
set sram_pins {}
set partition_pins {}
set register_pins {}
dict for {master pins} $groups {
  switch $master {
    fakeram_256x64 { lappend sram_pins {*}$pins }
    prach_lane { lappend partition_pins {*}$pins }
    default { lappend register_pins {*}$pins }
  }
}
set report [open $build/cts.rpt w]
puts $report [insertion_line "top registers" [clock_arrivals core $register_pins]]
puts $report [insertion_line "SRAM clock pins" [clock_arrivals core $sram_pins]]
puts $report [insertion_line "partition core_clk pins" [clock_arrivals core $partition_pins]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_clock_skew -setup > $build/cts_skew.rpt
puts [exec cat $build/cts.rpt]
