# The partition's own core clock insertion, for the top's clock figures, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  measure_read_liberty SS
  set chip_block [measure_open_db DB]
  measure_read_sdc prach_lane func
  puts "parasitics: [measure_parasitics SPEF]"

  # The SDC drives core_clk through a BUFx4, about 33 ps at SS, which the
  # top counts in its own arrival at the pin. The tree is therefore measured
  # from the inputs that the pin drives.
  set port_arrival ""
  foreach load [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] {
    set time [measure_arrival $load core]
    if {$time ne "" && ($port_arrival eq "" || $time < $port_arrival)} {
      set port_arrival $time
    }
  }
  if {$port_arrival eq ""} {
    error "no core arrival at the loads of core_clk"
  }
  puts [format "core_clk reaches its loads at %.1f ps" $port_arrival]

  # The schedule names partition groups as u_lane*/NAME; here they are NAME.
  # Their registers are held to the schedule, not to the window.
  set schedule {}
  foreach row [measure_read_schedule [measure_file SKEW_SCHEDULE]] {
    if {[regsub {^u_lane\*/} [lindex $row 0] {} pattern]} {
      lappend schedule [lreplace $row 0 0 $pattern]
    }
  }
  set times {}
  set scheduled 0
  foreach entry [measure_clock_pins core] {
    lassign $entry pin name master is_macro
    if {[measure_scheduled $name $schedule]} {
      incr scheduled
      continue
    }
    set time [measure_arrival $pin core]
    if {$time ne ""} {
      lappend times [expr {$time - $port_arrival}]
    }
  }
  puts "$scheduled registers left to the schedule"
  if {![llength $times]} {
    error "no core register in the partition"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "partition core tree: %d registers, %.1f to %.1f ps from core_clk" [llength $times] $low $high]

  set output [open [measure_setting OUTPUT] w]
  puts $output "registers\tmin_ps\tmax_ps"
  puts $output [format "%d\t%.1f\t%.1f" [llength $times] $low $high]
  close $output
}
