# Port timing of the routed top, for comparison with its Liberty model: the
# setup and hold figure at inputs and the clock-to-output delay at outputs,
# each counted from the clock edge at the clock port

source [file normalize [file dirname [info script]]/../../flow/lib/flow.tcl]
set corner $::env(CORNER)
set output $::env(OUTPUT)

read_timing $corner
read_db $build/final.odb
read_spef $::env(SPEF)

# The func SDC as sign-off reads it, less two things the model leaves out:
# the input drivers, and the registers that the port budgets count from,
# since the model's arcs count from the clock port. The clocks are
# propagated after the SDC, so that at_mean_arrival gives no reference pin.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}
set ::flow_mode func
set ::clock_tree_built 0
source $root/constraints/$block.sdc
set_propagated_clock [all_clocks]

# ports and their clocks
set inputs {
  fmt_ready core
  symbol_strobe core
  ahb_hsel fabric
  ahb_hwrite fabric
  ahb_htrans[1] fabric
  ahb_haddr[2] fabric
  ahb_haddr[11] fabric
  ahb_hwdata[0] fabric
  ahb_hwdata[31] fabric
  ahb_hready fabric
  lane0_valid lane0
  lane0_iq[0] lane0
  lane1_iq[31] lane1
  lane2_iq[16] lane2
  lane3_valid lane3
  lane3_iq[15] lane3
}
set outputs {
  fmt_valid core
  fmt_first core
  fmt_last core
  fmt_data[0] core
  fmt_data[31] core
  fmt_carrier[0] core
  ahb_hreadyout fabric
  ahb_hresp fabric
  ahb_hrdata[0] fabric
  ahb_hrdata[31] fabric
}
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# The worst figure over the paths from one input edge into registers of its
# clock, as write_timing_model finds it: data delay less the capture clock's
# latency plus the setup time, or latency less data delay plus the hold time.
proc input_figure {port edge check clock} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
      -path_delay $side -group_path_count 50 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} continue
    set data [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    set margin [$path_end margin]
    set figure [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  return [expr {$worst eq "" ? "none" : [ps $worst]}]
}

proc output_figure {port edge} {
  set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return none
  }
  return [ps [[lindex $path_ends 0] data_arrival_time]]
}

# Each figure with the SDC's 5% derates, as sign-off times the block, and
# without them, as write_timing_model writes the model.
proc figures {} {
  global inputs outputs
  set rows {}
  foreach {port clock} $inputs {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        lappend rows [list $port $check $clock $edge [input_figure $port $edge $check $clock]]
      }
    }
  }
  foreach {port clock} $outputs {
    foreach edge {rise fall} {
      lappend rows [list $port output $clock $edge [output_figure $port $edge]]
    }
  }
  return $rows
}

# The core clock's earliest and latest register, the partitions' registers
# counted through their Liberty's own tree, as rows for core_clk
proc latencies {} {
  sta::redirect_string_begin
  report_clock_latency -clocks core -include_internal_latency -digits 1
  set report [sta::redirect_string_end]
  puts $report
  set rows {}
  foreach edge {rise fall} {
    set pattern [format {%s -> %s\n.*?\n\s*(\S+)\s+(\S+) latency\n} $edge $edge]
    if {![regexp $pattern $report -> early late]} {
      error "no $edge latency of core in report_clock_latency"
    }
    lappend rows [list core_clk latency_min core $edge $early] [list core_clk latency_max core $edge $late]
  }
  return $rows
}

set derated [concat [figures] [latencies]]
unset_timing_derate
set underated [concat [figures] [latencies]]

set channel [open $output.partial w]
puts $channel [join {port arc clock edge routed_ps routed_underated_ps} \t]
foreach row $derated other $underated {
  puts $channel [join [concat $row [lindex $other end]] \t]
}
close $channel
file rename -force $output.partial $output
