# prach_lane constraints for the func and shift modes, in ps and fF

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
} else {
  set core_period 1000
  set lane_period 8138
}
create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name lane -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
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
# top's repair and sign-off hold the top's side of every pin. The first
# pattern that matches a port gives its figure. core_rst_n's first cell
# lies far from its pin, and its wire adds 31 ps to the slew.
set ::input_slew_budget {{cfg_*} 40 {core_clk lane_clk} 60 core_rst_n 250 * 300}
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

# outside loads
foreach port [all_outputs] {
  set_load [pin_budget $::output_load_budget $port] $port
}

# outside drivers
# Sign-off takes a driving cell at every input and no bare input transition,
# and a cell alone gives each pin a slew that follows its load (a BUFx4 gave
# 13.6 to 21.8 ps at the cfg_* pins of run 27 at SS, 6.7 to 10.5 ps at FF).
# So every input gets its own cell from input_drive_cells, the one that
# sign-off's port entries name, and the edge at the cell's own input is
# bisected, rise and fall apart, to the least that gives the budget at the
# pin. This holds at whatever corner and parasitics the session has; where
# the flow holds SS and FF in one session, the late side is set at SS. Each
# cell is the strongest that stays within the budget from a sharp edge on its
# heaviest pin at SS, and none is stronger than the BUFx4 that the top's port
# budgets assume. So core_clk overshoots where its load is estimated heavier
# than on run 27's routed partition (78 to 82 ps at SS on a trial's global
# route, 17 to 18 fF against 10.6 fF). Lighter pins need input edges beyond
# the end of the kit's tables (320 ps), where the timer extrapolates: up to
# about 460 ps at cfg_* and 580 ps at lane_clk at FF, about 1 ns at core_clk
# at FF, and some ns for the 300 ps inputs.
# A view leaves the drivers out, because write_timing_model would count the
# clock port's driver into every arc.
set ::input_drive_cells {{cfg_*} INVx4_ASAP7_75t_R core_clk BUFx4_ASAP7_75t_R
  lane_clk INVx4_ASAP7_75t_R core_rst_n INVx1_ASAP7_75t_R * INVxp33_ASAP7_75t_R}

# drive of one port edge: rise or fall at the pin, min or max
proc drive_input {port edge side cell transition} {
  set_driving_cell -$edge -$side -lib_cell $cell -pin Y \
    -input_transition_rise $transition -input_transition_fall $transition $port
}

proc drive_at_budget {port edge side cell budget} {
  set pin [sta::get_port_pin $port]
  set slew slew_${side}_$edge
  set low 0.0
  set high 320.0
  drive_input $port $edge $side $cell $high
  while {[get_property $pin $slew] < $budget} {
    set low $high
    set high [expr {2 * $high}]
    if {$high > 20480} {
      error "[get_name $port] does not reach $budget ps"
    }
    drive_input $port $edge $side $cell $high
  }
  for {set step 0} {$step < 16} {incr step} {
    set middle [expr {($low + $high) / 2}]
    drive_input $port $edge $side $cell $middle
    if {[get_property $pin $slew] >= $budget} {
      set high $middle
    } else {
      set low $middle
    }
  }
  drive_input $port $edge $side $cell $high
  return $high
}

# Hold is worst with the fastest edge that the top may deliver, so the early
# side of a data input keeps a BUFx4 from a sharp edge and only its late side
# is held at the budget. At the budget, the hold slack from lane_iq[8] on run
# 27's partition at FF read 124 ps instead of 3.1 ps, a slow edge hiding a
# real hold path from the pin. A clock's slew enters both ends of every path,
# so its early side is set at the budget too. In the flow's session with SS
# and FF, that would set the early side at FF and the late one at SS, and the
# clock's early edge would come out slower than its late one at either
# corner; so there the early side copies the late one.
set ::clock_ports {core_clk lane_clk}

# The flow calls this again once it has estimated the wires.
proc drive_inputs_at_budget {} {
  if {[info exists ::abstract_view] && $::abstract_view} {
    return
  }
  foreach port [all_inputs] {
    set budget [pin_budget $::input_slew_budget $port]
    set cell [pin_budget $::input_drive_cells $port]
    foreach edge {rise fall} {
      set transition [drive_at_budget $port $edge max $cell $budget]
      if {[get_name $port] ni $::clock_ports} {
        drive_input $port $edge min BUFx4_ASAP7_75t_R 0
      } elseif {[sta::multi_scene]} {
        drive_input $port $edge min $cell $transition
      } else {
        drive_at_budget $port $edge min $cell $budget
      }
    }
  }
}
drive_inputs_at_budget

# port budgets, from the mean clock arrival
# The partition's budgets follow from the top's. Partition and top registers
# land within 100 ps of each other, so a core path between the levels allows
# 100 ps of clock offset. A top flop launches the settings (45 ps
# clock-to-output at SS) over up to 150 um of top wire (150 ps with its
# repeaters), 300 ps with the offset. We give the top 350 ps, and the
# partition keeps 620 ps, in which it registers the NCO word at the pin and
# takes the other settings through a few gates. The carrier samples and
# status go over up to 100 um of top wire (100 ps) into a top flop (30 ps
# setup), 230 ps with the offset. They leave registers at the
# partition pins, which need about 100 ps, so the top gets 600 ps and both
# sides keep a margin.
set core_ref [at_mean_arrival core]
set lane_ref [at_mean_arrival lane]

# lane inputs: the top's 3.7 ns plus 100 ps for its pin buffer and the wire
# up to the partition edge
set lane_inputs [get_ports {lane_iq[*] lane_valid}]
set_input_delay {*}$lane_ref -max 3800 $lane_inputs
set_input_delay {*}$lane_ref -min 0 $lane_inputs

# carrier settings
# At one carrier a lane cfg_enable is a single bit, which the netlist names
# without an index, so the pattern takes both forms.
set cfg_inputs [get_ports {cfg_enable* cfg_channel[*] cfg_nco_word[*]}]
set_input_delay {*}$core_ref -max 350 $cfg_inputs
set_input_delay {*}$core_ref -min 0 $cfg_inputs

# carrier samples and status
set core_outputs [get_ports {car_data[*] car_valid car_index[*] sts_*}]
set_output_delay {*}$core_ref -max 600 $core_outputs
set_output_delay {*}$core_ref -min 0 $core_outputs

# scan ports
# The top's 300 ps at its east pins plus up to 300 um of top wire (300 ps).
# Chains 0 to 2 run in core and chain 3 in lane.
set_input_delay {*}$core_ref -max 600 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_ref -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$lane_ref -max 600 [get_ports {scan_in[3]}]
set_input_delay {*}$lane_ref -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core_ref -max 600 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_ref -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$lane_ref -max 600 [get_ports {scan_out[3]}]
set_output_delay {*}$lane_ref -min 0 [get_ports {scan_out[3]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# resets
# The resets are asynchronous and reach only reset synchronizers, so they
# get a bound of one core period instead of a budget, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n}]
# The synchronizers release the reset on their own clock, so hold at the
# asynchronous pin means nothing.
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n}]

# lane and core crossings
# Samples and FIFO pointers cross between the asynchronous lane and core
# clocks through synchronizers, so each path is bounded by the shorter period
# instead of being timed against a clock edge.
set crossing [expr {min($core_period, $lane_period)}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks lane] -to [get_clocks core]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks core] -to [get_clocks lane]
# Hold between unrelated edges is meaningless across these synchronizers.
set_false_path -hold -from [get_clocks lane] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks lane]
