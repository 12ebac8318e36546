# Core clock insertion delay and skew outside the schedule at SS, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  measure_read_liberty SS [measure_setting VIEWS]
  set chip_block [measure_open_db DB]
  measure_read_sdc prach_top func
  puts "parasitics: [measure_parasitics SPEF]"

  # partition tree, from the partition's own database
  set channel [open [measure_file PARTITION_CLOCK]]
  gets $channel
  lassign [split [gets $channel] \t] - inside_low inside_high
  close $channel
  if {![string is double -strict $inside_low] || ![string is double -strict $inside_high]} {
    error "PARTITION_CLOCK holds no insertion figures"
  }

  # Registers in a scheduled group are held to the schedule instead. Without
  # a schedule every register counts.
  set schedule {}
  set schedule_path [measure_setting SKEW_SCHEDULE]
  if {[file exists $schedule_path]} {
    set schedule [measure_read_schedule $schedule_path]
  } else {
    puts "no skew schedule at $schedule_path, so every register counts in the skew"
  }

  set top_times {}
  set skew_times {}
  set partition_high 0.0
  foreach entry [measure_clock_pins core] {
    lassign $entry pin name master is_macro
    set time [measure_arrival $pin core]
    if {$time eq ""} continue
    if {$master eq "prach_lane"} {
      set low [expr {$time + $inside_low}]
      set high [expr {$time + $inside_high}]
      puts [format "%s core_clk at %.1f ps, registers %.1f to %.1f ps" $name $time $low $high]
      set partition_high [expr {max($partition_high, $high)}]
      lappend skew_times $low $high
    } elseif {!$is_macro} {
      lappend top_times $time
      if {![measure_scheduled $name $schedule]} {
        lappend skew_times $time
      }
    }
  }
  if {![llength $top_times] || $partition_high == 0.0} {
    error "no core registers or no partition core_clk pins at the top"
  }

  puts [format "top registers: %d, %.1f to %.1f ps" [llength $top_times] \
    [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]
  measure_report clock_insertion_top_ps [format %.1f [tcl::mathfunc::max {*}$top_times]] 350
  measure_report clock_insertion_partition_ps [format %.1f $partition_high] 595
  set skew [expr {[tcl::mathfunc::max {*}$skew_times] - [tcl::mathfunc::min {*}$skew_times]}]
  measure_report clock_skew_outside_schedule_ps [format %.1f $skew] 100
}
