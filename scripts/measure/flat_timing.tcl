# Flat timing of the top with its four partitions, one mode and corner a run, in sta

source [file dirname [info script]]/measure.tcl

measure_main {
  set mode [measure_setting MODE]
  set corner [measure_setting CORNER]
  measure_read_liberty $corner

  read_verilog [measure_file LANE_NETLIST]
  read_verilog [measure_file TOP_NETLIST]
  link_design prach_top
  set partitions [get_cells u_lane*]
  if {[llength $partitions] != 4} {
    error "prach_top holds [llength $partitions] partitions, expected 4"
  }

  # Each level's SPEF comes from its own extraction, the partition's once
  # for every instance. A missing file fails the run, but the timing is
  # still reported without it.
  set missing 0
  set spef [measure_setting TOP_PARASITICS]/$corner.spef
  if {[file isfile $spef]} {
    read_spef $spef
  } else {
    puts "no parasitics at $spef"
    incr missing
  }
  set spef [measure_setting LANE_PARASITICS]/$corner.spef
  foreach partition $partitions {
    if {[file isfile $spef]} {
      read_spef -path [get_full_name $partition] $spef
    } else {
      puts "no parasitics at $spef for [get_full_name $partition]"
      incr missing
    }
  }

  measure_read_sdc prach_top $mode
  measure_report flat_setup_slack_ps_${mode}_$corner [format %.1f [worst_slack -max]] 0 min
  measure_report flat_hold_slack_ps_${mode}_$corner [format %.1f [worst_slack -min]] 0 min
  # Port budgets count from the mean core arrival, which in the flat netlist
  # takes in the partitions' late registers. The worst paths between
  # registers are shown apart, since that mean does not touch them.
  set registers [all_registers -edge_triggered]
  foreach {check type} {setup max hold min} {
    set worst [find_timing_paths -path_delay $type -from $registers -to $registers \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $worst]} {
      set path_end [lindex $worst 0]
      puts [format "register to register %s: %.1f ps at %s" $check \
        [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    } else {
      puts "register to register $check: no path"
    }
  }
  report_checks -path_delay min -from $registers -to $registers -format full_clock_expanded -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -format full_clock_expanded -digits 1
  if {$missing} {
    puts "the slack above lacks the parasitics of $missing instances"
    measure_fail flat_missing_spef_${mode}_$corner $missing 0
  }
}
