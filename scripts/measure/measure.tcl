# Shared procedures of the measurement scripts, for openroad and sta

set measure_root [file normalize [file dirname [info script]]/../..]
source $measure_root/flow/lib/asap7.tcl
set measure_failures 0

# settings come from the environment, so that make can pass database paths
proc measure_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

proc measure_file {name} {
  set path [measure_setting $name]
  if {![file isfile $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

# One result line. A value above the limit fails, or below it with -min.
proc measure_report {name value limit {sense max}} {
  global measure_failures
  if {$sense eq "max"} {
    set pass [expr {$value <= $limit}]
  } else {
    set pass [expr {$value >= $limit}]
  }
  if {!$pass} {
    incr measure_failures
  }
  puts "MEASURE $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

proc measure_fail {name value limit} {
  global measure_failures
  incr measure_failures
  puts "MEASURE $name $value $limit FAIL"
}

# Runs the body and exits 1 on a failed figure, 2 on an error. An error is
# never taken as a pass, whatever was printed before it.
proc measure_main {body} {
  global measure_failures
  if {[catch {uplevel #0 $body} message options]} {
    puts "MEASURE ERROR [string map {"\n" " "} $message]"
    puts stderr [dict get $options -errorinfo]
    exit 2
  }
  exit [expr {$measure_failures ? 1 : 0}]
}

# instance classes: macro, fill (fillers and decaps), tap or cell
proc measure_class {master} {
  switch [$master getType] {
    BLOCK { return macro }
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    return fill
  }
  if {[string match TAPCELL* [$master getName]]} {
    return tap
  }
  return cell
}

proc measure_area {master} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $um / $um}]
}

proc measure_open_db {setting} {
  read_db [measure_file $setting]
  return [ord::get_db_block]
}

# timing groups on output pins of the kit's Liberty, harmless
proc measure_quiet_liberty {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
}

# Liberty of one corner, with the partition's view when the level holds it.
# The SRAM has a typical view only, which serves every corner.
proc measure_read_liberty {corner {views ""}} {
  measure_quiet_liberty
  foreach library [concat [cell_libraries $corner {L R SL}] [sram_library]] {
    read_liberty $library
  }
  if {$views ne ""} {
    read_liberty $views/prach_lane_[string tolower $corner].lib
  }
}

# SDC of one mode as signoff reads it, with the tree built
proc measure_read_sdc {block mode} {
  global measure_root
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  source $measure_root/constraints/$block.sdc
}

# Routed SPEF when given, otherwise the placement estimate with the flow's
# wire figures (M5 for clock nets)
proc measure_parasitics {setting} {
  global platform_dir
  if {[info exists ::env($setting)] && $::env($setting) ne ""} {
    read_spef [measure_file $setting]
    set parasitics "SPEF [measure_setting $setting]"
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  # The lane SDC drives its inputs at their slew budgets on the loads that it
  # finds when read, so they are driven again on these wires.
  if {[llength [info commands ::drive_inputs_at_budget]]} {
    drive_inputs_at_budget
  }
  return $parasitics
}

# Clock arrival in ps at a register clock pin, midway between early and
# late, as the flow's clock reports give it
proc measure_arrival {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return ""
  }
  return [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
}

# register clock pins of one clock, with the master and instance of each
proc measure_clock_pins {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    lappend found [list $pin [get_full_name $inst] [$master getName] [$master isBlock]]
  }
  return $found
}

# Skew schedule, a tab-separated file with a header line and one row per
# register group: pattern, offset_ss_ps, offset_ff_ps, reason. The pattern
# is a glob on instance names. Returns a list of {pattern ss ff reason}.
proc measure_read_schedule {path} {
  set rows {}
  set channel [open $path]
  set header [gets $channel]
  if {[split $header \t] ne {pattern offset_ss_ps offset_ff_ps reason}} {
    close $channel
    error "$path: header must be pattern, offset_ss_ps, offset_ff_ps, reason"
  }
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields pattern ss ff reason
    if {[llength $fields] != 4 || ![string is double -strict $ss] || ![string is double -strict $ff]
        || [string trim $reason] eq ""} {
      close $channel
      error "$path line $line_number: expected pattern, two offsets in ps and a reason"
    }
    lappend rows [list $pattern $ss $ff $reason]
  }
  close $channel
  return $rows
}

proc measure_scheduled {name schedule} {
  foreach row $schedule {
    if {[string match [lindex $row 0] $name]} {
      return 1
    }
  }
  return 0
}

proc measure_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# reStructuredText simple table, each column as wide as its widest cell
proc measure_rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set cells [lmap width $widths cell $row {format "%-${width}s" $cell}]
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}
