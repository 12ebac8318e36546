# Achieved clock offsets against the skew schedule, in openroad, at one level
#
# LEVEL=prach_top measures the groups of the top's own registers, on the
# top's database with the partition's views. LEVEL=prach_lane measures the
# groups inside the partition, whose patterns start with u_lane*/, on the
# partition's database with that prefix taken off, because the top holds the
# partition as a macro. Each level counts offsets from the mean arrival of
# its own core registers that no group names.

source [file dirname [info script]]/measure.tcl

set partition_prefix "u_lane*/"

measure_main {
  set level [measure_setting LEVEL prach_top]
  if {$level ni {prach_top prach_lane}} {
    error "LEVEL is $level, expected prach_top or prach_lane"
  }
  set written [measure_read_schedule [measure_file SKEW_SCHEDULE]]
  set schedule {}
  set elsewhere 0
  # Each row keeps the pattern as written, for its OFFSET line.
  foreach row $written {
    lappend row [lindex $row 0]
    set inside [expr {[string first $partition_prefix [lindex $row 0]] == 0}]
    if {$level eq "prach_lane" && $inside} {
      lset row 0 [string range [lindex $row 0] [string length $partition_prefix] end]
      lappend schedule $row
    } elseif {$level eq "prach_top" && !$inside} {
      lappend schedule $row
    } else {
      incr elsewhere
    }
  }
  puts "$level: [llength $schedule] schedule groups here, $elsewhere at the other level"
  set corner [measure_setting CORNER SS]
  set column [dict get {SS 1 FF 2} $corner]
  if {$level eq "prach_top"} {
    measure_read_liberty $corner [measure_setting VIEWS]
  } else {
    measure_read_liberty $corner
  }
  set chip_block [measure_open_db DB]
  puts "database: [measure_setting DB]"
  measure_read_sdc $level func
  puts "parasitics: [measure_parasitics SPEF]"

  # formatter port flops at the top, which must keep the tree's own arrival
  set formatter {}
  if {$level eq "prach_top"} {
    set formatter_outputs [get_ports {fmt_data[*] fmt_valid fmt_first fmt_last fmt_carrier[*]}]
    set registers {}
    foreach inst [all_registers -cells] {
      dict set registers [get_full_name $inst] 1
    }
    # Each search frees the paths of the last, so each list is read at once.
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
  }

  # An offset counts from the mean arrival of the level's registers that no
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
    error "no unscheduled core register in $level"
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
    # level, corner, written pattern, registers, achieved, written, spread,
    # then the reference's registers and mean, for the delivered schedule
    puts [format "OFFSET %s %s %s %d %.1f %.1f %.1f %d %.1f" $level $corner [lindex $row 4] \
      [llength $times] $achieved $planned $spread [llength $reference] $zero]
    set worst_error [expr {max($worst_error, abs($achieved - $planned))}]
    set largest [expr {max($largest, abs($achieved), abs($planned))}]
  }
  if {![llength $schedule]} {
    puts "the schedule lists no offset in $level"
  }

  measure_report skew_offset_error_ps [format %.1f $worst_error] 20
  measure_report skew_offset_largest_ps [format %.1f $largest] 150
  measure_report skew_offset_formatter_registers $formatter_registers 0
}
