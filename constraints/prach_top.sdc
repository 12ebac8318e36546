# prach_top constraints for the func and shift modes, in ps and fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::flow_mode]} {
  set mode $::flow_mode
}

source /opt/signoff/sdc.tcl

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set lane_period 10000
  set fabric_period 10000
} else {
  set core_period 1000
  set lane_period 8138
  set fabric_period 4000
}
create_clock -name core -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane$lane -period $lane_period [get_ports lane${lane}_clk]
}
create_clock -name fabric -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
# The flow reads hold_uncertainty_ps to add its own margin at chosen pins.
set hold_uncertainty_ps 10
set_clock_uncertainty -hold $hold_uncertainty_ps [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan control
# The flow leaves scan_en and test_mode free (scan_pins_free) so that the
# shift paths get hold repair. Otherwise they are held by case analysis, low in
# func and high in shift.
if {!([info exists ::scan_pins_free] && $::scan_pins_free)} {
  set scan_value [expr {$mode eq "shift" ? 1 : 0}]
  # scan_en selects the functional or the shift path of every scan flop
  set_case_analysis $scan_value [get_ports scan_en]
  # test_mode holds every clock gate open during shift
  set_case_analysis $scan_value [get_ports test_mode]
} else {
  # Free in the flow, scan_en and test_mode still change only at the shift
  # period, so their fan-out trees are bounded by 10 ns and not by the core.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# pin budgets, in ps of slew at an input and fF of load on an output
# The views carry them as max_transition and max_capacitance, so that the
# SoC is held to them. The first pattern that matches a port gives its
# figure.
set ::input_slew_budget {{fmt_ready symbol_strobe} 40 {core_clk lane*_clk fabric_clk} 60 * 300}
set ::output_load_budget {* 10}
proc pin_budget {budget port} {
  set name [get_name $port]
  foreach {patterns figure} $budget {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $figure
      }
    }
  }
  error "no budget for $name"
}

# outside drivers and loads
# The port budgets' BUFx4 drives every input. It gives less slew than the
# budgets allow, which costs fmt_ready 2.5 ps at 40 ps (sta on run 20). A
# view leaves the drivers out, because write_timing_model would count the
# clock port's driver into every arc.
if {!([info exists ::abstract_view] && $::abstract_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
foreach port [all_outputs] {
  set_load [pin_budget $::output_load_budget $port] $port
}

# port budgets, from the mean clock arrival
set core_ref [at_mean_arrival core]
set fabric_ref [at_mean_arrival fabric]

# lane inputs
foreach lane {0 1 2 3} {
  set lane_ref [at_mean_arrival lane$lane]
  set lane_inputs [get_ports [list lane${lane}_iq[*] lane${lane}_valid]]
  set_input_delay {*}$lane_ref -max 3700 $lane_inputs
  set_input_delay {*}$lane_ref -min 0 $lane_inputs
}

# AHB-Lite
# fabric_rst_n is the bus reset, synchronous to fabric_clk, so it is timed as
# one of the bus inputs.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
  fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_ref -max 2000 $ahb_inputs
set_input_delay {*}$fabric_ref -min 0 $ahb_inputs
set_output_delay {*}$fabric_ref -max 2000 $ahb_outputs
set_output_delay {*}$fabric_ref -min 0 $ahb_outputs

# symbol strobe
set_input_delay {*}$core_ref -max 400 [get_ports symbol_strobe]
set_input_delay {*}$core_ref -min 0 [get_ports symbol_strobe]

# fronthaul formatter
set fmt_outputs [get_ports {fmt_data[*] fmt_valid fmt_first fmt_last fmt_carrier[*]}]
set_output_delay {*}$core_ref -max 650 $fmt_outputs
set_output_delay {*}$core_ref -min 0 $fmt_outputs
# The top's own mean arrival leaves out the partitions' registers, which are
# most of the block's and arrive later, so in flat timing fmt_ready's budget
# counts from a later point than here. The flow may ask for that difference
# as setup margin (formatter_ready_margin_ps); sign-off times the 650 ps.
set fmt_ready_budget 650
if {[info exists ::formatter_ready_margin_ps]} {
  set fmt_ready_budget [expr {650 + $::formatter_ready_margin_ps}]
}
set_input_delay {*}$core_ref -max $fmt_ready_budget [get_ports fmt_ready]
set_input_delay {*}$core_ref -min 0 [get_ports fmt_ready]

# scan ports
# Chains 4N to 4N+2 run in core and 4N+3 in lane N, inside u_lane<N>. Of the
# top's own chains, 16 to 18 run in core and 19 in fabric. Every scan port
# gets 300 ps outside.
set scan_budget 300
set core_chains {}
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18} {
  lappend core_chains scan_in[$chain] scan_out[$chain]
}
set core_scan_inputs [get_ports [concat scan_en test_mode [lsearch -all -inline $core_chains scan_in*]]]
set core_scan_outputs [get_ports [lsearch -all -inline $core_chains scan_out*]]
set_input_delay {*}$core_ref -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_ref -min 0 $core_scan_inputs
set_output_delay {*}$core_ref -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_ref -min 0 $core_scan_outputs
foreach lane {0 1 2 3} {
  set chain [expr {4 * $lane + 3}]
  set lane_ref [at_mean_arrival lane$lane]
  set_input_delay {*}$lane_ref -max $scan_budget [get_ports scan_in[$chain]]
  set_input_delay {*}$lane_ref -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$lane_ref -max $scan_budget [get_ports scan_out[$chain]]
  set_output_delay {*}$lane_ref -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$fabric_ref -max $scan_budget [get_ports scan_in[19]]
set_input_delay {*}$fabric_ref -min 0 [get_ports scan_in[19]]
set_output_delay {*}$fabric_ref -max $scan_budget [get_ports scan_out[19]]
set_output_delay {*}$fabric_ref -min 0 [get_ports scan_out[19]]
# The scan outputs carry data only in shift, where the tester samples them.
# In func they show the last flop of each chain, which nothing outside
# reads, and a partition's last flop lands about 200 ps after the top's
# registers, up to 380 um from the east edge.
if {$mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# resets
set reset_ports [get_ports {core_rst_n lane*_rst_n}]
# The resets are asynchronous and reach only reset synchronizers, so they
# get a bound of one core period instead of a budget, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# The synchronizers release the reset on their own clock, so hold at the
# asynchronous pin means nothing.
set_false_path -hold -from $reset_ports

# crossings
# Every lane clock and fabric are asynchronous to core. Their crossings run
# through synchronizers or handshakes on held data, so each path is bounded
# by the shorter period instead of being timed against a clock edge, and
# hold between unrelated edges is not checked.
foreach other {lane0 lane1 lane2 lane3 fabric} {
  set crossing [expr {min($core_period, [get_property [get_clocks $other] period])}]
  set_max_delay $crossing -ignore_clock_latency -from [get_clocks $other] -to [get_clocks core]
  set_max_delay $crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks core]
  set_false_path -hold -from [get_clocks core] -to [get_clocks $other]
}
