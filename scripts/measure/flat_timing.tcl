# Flat timing of the top with its four partitions, one mode and corner a run, in sta

source [file dirname [info script]]/measure.tcl

# pin limits of the partition's view, as {pin {max_transition 40} ...}. An
# output's max_capacitance is the top's budget plus the pin's capacitance in
# the view, and the flat load on the partition's driver takes in that
# capacitance too (sts_lane_reset[0] in run 25: 27.4 fF flat, 27.44 fF at
# the top's sign-off), so the view's figure is the limit here as it is there.
proc view_limits {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set found [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*(max_transition|max_capacitance) : ([^;]+);$} $line -> key value]} {
      dict set found $pin $key $value
    }
  }
  set limits [dict create]
  dict for {pin keys} $found {
    if {[dict exists $keys max_transition]} {
      dict set limits $pin [list max_transition [dict get $keys max_transition]]
    } elseif {[dict exists $keys max_capacitance]} {
      dict set limits $pin [list max_capacitance [dict get $keys max_capacitance]]
    }
  }
  if {![dict size $limits]} {
    error "$path gives no pin a limit"
  }
  return $limits
}

proc leaf_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

# rows of sta's check of one net, as {pin limit figure}, the pin's smallest
# limit where it has several
proc check_rows {kind net} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -$kind -net $net -max_count 1000000 -no_line_splits -digits 3} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set rows [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit figure]} {
      if {![dict exists $rows $pin] || $limit < [lindex [dict get $rows $pin] 0]} {
        dict set rows $pin [list $limit $figure]
      }
    } elseif {[string trim $line] ne "" && ![regexp {^(max (slew|capacitance)|Pin\s+Limit.*|-+)$} $line]} {
      error "unread line in the $kind check of [get_full_name $net]: $line"
    }
  }
  return $rows
}

# Capacitance of every net against its drivers' limits (Liberty's
# max_capacitance and the SDC's), read net by net: sta's violator search
# left out small overloads that a read of the net shows. Each driver over
# its limit is listed. Returns the number over.
proc read_capacitance {} {
  set seen [dict create]
  set over 0
  set worst {0 {}}
  set nets 0
  foreach net [get_nets -hierarchical *] {
    incr nets
    dict for {pin row} [check_rows max_capacitance $net] {
      if {[dict exists $seen $pin]} continue
      dict set seen $pin 1
      lassign $row limit cap
      set line [format "%s %.3f fF, limit %.3f fF, on %s" $pin $cap $limit [get_full_name $net]]
      if {$cap > $limit} {
        incr over
        puts "capacitance over its limit: $line"
      }
      if {$limit > 0 && $cap / $limit > [lindex $worst 0]} {
        set worst [list [expr {$cap / $limit}] $line]
      }
    }
  }
  if {![dict size $seen]} {
    error "no driver of the $nets nets has a capacitance limit"
  }
  puts "capacitance read net by net: $nets nets, [dict size $seen] drivers, worst [lindex $worst 1]"
  return $over
}

# Partition pins against the budgets in the partition's view: the slew at
# the cells behind an input, with both levels' wires, and the top's load on
# an output. Each pin within 10% of its limit is listed. The cells behind an
# input are also held to their own slew limits. Returns the number of pins
# over their budgets and of cells over their own limits.
proc read_boundary {partitions limits} {
  set scene [sta::cmd_scene]
  set over 0
  set cells_over 0
  set worst {input {0 {}} output {0 {}}}
  set worst_cell {0 {}}
  foreach partition $partitions {
    set instance [get_full_name $partition]
    foreach boundary_pin [get_pins -of_objects $partition] {
      set name [get_property $boundary_pin lib_pin_name]
      if {![dict exists $limits $name]} {
        error "the view gives $name no limit"
      }
      lassign [dict get $limits $name] kind limit
      set outer [lindex [get_nets -quiet -of_objects $boundary_pin] 0]
      set inner [lindex [get_nets -quiet $instance/$name] 0]
      if {$outer eq "" || $inner eq ""} {
        error "[get_full_name $boundary_pin] is not connected on both sides"
      }
      if {$kind eq "max_transition"} {
        set figure 0.0
        set at ""
        set own [check_rows max_slew $inner]
        foreach pin [leaf_pins $inner] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set name [get_full_name $pin]
          set slew [get_property $pin slew_max]
          if {$slew > $figure} {
            set figure $slew
            set at $name
          }
          if {![dict exists $own $name]} {
            error "sta's slew check gives $name no limit"
          }
          set cell_limit [lindex [dict get $own $name] 0]
          set line [format "%s slew %.1f ps, limit %.1f ps, behind %s" $name $slew $cell_limit \
            [get_full_name $boundary_pin]]
          if {$slew > $cell_limit} {
            incr cells_over
            puts "cell behind the boundary over its own limit: $line"
          }
          if {$slew / $cell_limit > [lindex $worst_cell 0]} {
            set worst_cell [list [expr {$slew / $cell_limit}] $line]
          }
        }
        set what "input slew"
        set unit ps
        set side input
      } else {
        set figure [expr {[$outer capacitance $scene max] * 1e15}]
        set at [get_full_name $outer]
        set what "output load"
        set unit fF
        set side output
      }
      set line [format "%s %s %.1f %s, limit %.1f %s, at %s" [get_full_name $boundary_pin] $what \
        $figure $unit $limit $unit $at]
      if {$figure > $limit} {
        incr over
        puts "boundary over its limit: $line"
      } elseif {$figure > 0.9 * $limit} {
        puts "boundary within 10% of its limit: $line"
      }
      set ratio [expr {$limit > 0 ? $figure / $limit : inf}]
      if {$ratio > [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $ratio $line]
      }
    }
  }
  foreach side {input output} {
    puts "worst boundary $side: [lindex [dict get $worst $side] 1]"
  }
  puts "worst cell behind the boundary: [lindex $worst_cell 1]"
  return [list $over $cells_over]
}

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
  # still reported without it. sta joins each partition net read with -path
  # to the top's net at the pin, so a net across the boundary is timed with
  # both levels' wires: on run 27's top, net14251 into u_lane2/cfg_channel[2]
  # reads 3.91 fF of wire (the top's 2.46 fF and the partition's 1.45 fF),
  # and the slew behind the pin is the same as with the two halves written
  # out as one net.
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

  # electrical limits
  # Liberty's and the SDC's limits over the whole netlist, capacitance net
  # by net, then the partition pins against their budgets, which in the flat
  # netlist are no cell's limit.
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  measure_report flat_slew_violations_${mode}_$corner [sta::max_slew_violation_count] 0
  puts "capacitance violators in sta's search: [sta::max_capacitance_violation_count]"
  measure_report flat_capacitance_violations_${mode}_$corner [read_capacitance] 0
  if {[sta::max_fanout_check_limit] > 1e29} {
    puts "fanout: neither Liberty nor the SDC sets a limit"
  }
  measure_report flat_fanout_violations_${mode}_$corner [sta::max_fanout_violation_count] 0
  set view [measure_setting LANE_VIEWS]/prach_lane_[string tolower $corner].lib
  lassign [read_boundary $partitions [view_limits $view]] boundary_over cells_over
  measure_report flat_boundary_violations_${mode}_$corner $boundary_over 0
  measure_report flat_boundary_cell_slew_violations_${mode}_$corner $cells_over 0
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
