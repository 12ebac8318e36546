# Achieved clock offsets at the top against the skew schedule, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  set schedule [measure_read_schedule [measure_file SKEW_SCHEDULE]]
  set corner [measure_setting CORNER SS]
  set column [dict get {SS 1 FF 2} $corner]
  measure_read_liberty $corner [measure_setting VIEWS]
  set chip_block [measure_open_db DB]
  measure_read_sdc prach_top func
  puts "parasitics: [measure_parasitics SPEF]"

  # formatter port flops, which must keep the tree's own arrival
  set formatter_outputs [get_ports {fmt_data[*] fmt_valid fmt_first fmt_last fmt_carrier[*]}]
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  # Each search frees the paths of the last, so each list is read at once.
  set formatter {}
  foreach {side search} [list \
      startpoint [list -to $formatter_outputs -endpoint_path_count 10 -unique_paths_to_endpoint] \
      endpoint [list -from [get_ports fmt_ready] -endpoint_path_count 1]] {
    foreach path_end [find_timing_paths {*}$search -group_path_count 1000] {
      set name [get_full_name [[get_property $path_end $side] instance]]
      if {[dict exists $registers $name]} {
        dict set formatter $name 1
      }
    }
  }
  if {[dict size $formatter] < 38} {
    error "found [dict size $formatter] formatter port flops, expected at least 38"
  }
  puts "[dict size $formatter] formatter port flops"

  # An offset counts from the mean arrival of the top registers that no
  # group names. SRAM clock pins may form a group; partition pins may not.
  set arrivals {}
  set reference {}
  foreach entry [measure_clock_pins core] {
    lassign $entry pin name master is_macro
    if {$master eq "prach_lane"} continue
    set time [measure_arrival $pin core]
    if {$time eq ""} continue
    dict set arrivals $name $time
    if {!$is_macro && ![measure_scheduled $name $schedule]} {
      lappend reference $time
    }
  }
  if {![llength $reference]} {
    error "no unscheduled core register at the top"
  }
  set zero [measure_mean $reference]
  puts [format "reference: %d registers, mean %.1f ps at %s" [llength $reference] $zero $corner]

  set worst_error 0.0
  set largest 0.0
  set formatter_registers 0
  foreach row $schedule {
    set pattern [lindex $row 0]
    set planned [lindex $row $column]
    set times {}
    dict for {name time} $arrivals {
      if {![string match $pattern $name]} continue
      lappend times $time
      if {[dict exists $formatter $name]} {
        incr formatter_registers
      }
    }
    if {![llength $times]} {
      error "schedule group $pattern names no core register"
    }
    set achieved [expr {[measure_mean $times] - $zero}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "%s: %d registers, offset %.1f ps, written %.1f ps, spread %.1f ps" \
      $pattern [llength $times] $achieved $planned $spread]
    set worst_error [expr {max($worst_error, abs($achieved - $planned))}]
    set largest [expr {max($largest, abs($achieved), abs($planned))}]
  }
  if {![llength $schedule]} {
    puts "the schedule lists no offset"
  }

  measure_report skew_offset_error_ps [format %.1f $worst_error] 20
  measure_report skew_offset_largest_ps [format %.1f $largest] 150
  measure_report skew_offset_formatter_registers $formatter_registers 0
}
