# Per-instance and per-pin power of one level at TT, in openroad, from the
# netlist, parasitics and workload activity that the level's sign-off wrote

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

proc clean_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

if {[catch {
  set level [file normalize [setting SIGNOFF_LEVEL]]
  set out [file normalize [setting OUT]]
  source [file dirname [info script]]/../../flow/lib/asap7.tcl
  file mkdir $out
  set started [clock seconds]

  # libraries, database, parasitics
  suppress_message STA 1212
  foreach library [cell_libraries TT {R L SL}] {
    read_liberty [input_file $library]
  }
  set macro_libraries [lsort [glob -nocomplain $level/power/macro*.lib]]
  foreach library $macro_libraries {
    read_liberty $library
  }
  read_db [input_file $level/layout/final.odb]
  set chip_block [ord::get_db_block]

  # The SPEF names its own hierarchy divider, and our flat instance names
  # hold dots, so the divider is set from the file for the read only.
  set spef [input_file $level/parasitics/TT.spef]
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    error "$spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # port loads and slews, then the workload's toggle rate and duty per pin
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [input_file $level/power/ports.sdc]
  # the activity file keeps its table in the ::so namespace
  namespace eval ::so {}
  source [input_file $level/activity/activity.tcl]
  puts "inputs read in [expr {[clock seconds] - $started}] s"

  # instance kinds
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [clean_name $cell] 1
  }
  set kinds {}
  set instances [sta::network_leaf_instances]
  foreach inst $instances {
    set name [clean_name $inst]
    set cell [get_property $inst ref_name]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set library_cell [$inst liberty_cell]
    set physical [expr {[string match FILLER* $cell] || [string match DECAP* $cell] || [string match TAPCELL* $cell]}]
    if {$library_cell eq "NULL" && !$physical} {
      error "no Liberty for $name ($cell)"
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {$physical} {
      set kind physical
    } elseif {[string match ICGx* $cell]} {
      set kind clock_gate
    } elseif {[dict exists $registers $name]} {
      set kind register
    } elseif {[$library_cell is_buffer]} {
      set kind buffer
    } elseif {[$library_cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }

  # first pass: the workload as sign-off ran it
  set table [open $out/cells.tsv w]
  puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $instances {
    set name [clean_name $inst]
    puts $table [join [list $name [get_property $inst ref_name] [dict get $kinds $name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table

  # pins, with the activity that the first pass used
  set table [open $out/pins.tsv w]
  puts $table "instance\tpin\tdirection\tnet\tregister_clock\trate\tduty"
  foreach bterm [$chip_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [get_property [sta::find_pin [$bterm getName]] activity] rate duty
    puts $table [join [list "" [$bterm getName] [string tolower [$bterm getIoType]] [$net getName] 0 $rate $duty] \t]
  }
  foreach inst $instances {
    set name [clean_name $inst]
    if {[dict get $kinds $name] eq "physical"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd]} continue
      set net [$pin net]
      if {$net eq "NULL"} continue
      lassign [get_property $pin activity] rate duty
      puts $table [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
        [clean_name $net] [get_property $pin is_register_clock] $rate $duty] \t]
    }
  }
  close $table
  puts "first pass written in [expr {[clock seconds] - $started}] s"

  # Second pass: every register pin but its clock is held still, with its
  # duty kept, so that a register's internal power is then only what its
  # clock pin draws. This pass is the last, because it leaves the activity
  # of the registers' neighbours changed too.
  set register_instances {}
  foreach inst $instances {
    if {[dict get $kinds [clean_name $inst]] eq "register"} {
      lappend register_instances $inst
    }
  }
  # Every duty is read before the first is set, because reading an activity
  # after a change propagates the whole design's activity again.
  set held {}
  foreach inst $register_instances {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
  foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
  }
  set table [open $out/register_clock.tsv w]
  puts $table "instance\tcell\tclock_internal_w"
  foreach inst $register_instances {
    puts $table [join [list [clean_name $inst] [get_property $inst ref_name] \
      [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
  }
  close $table
  puts "second pass written in [expr {[clock seconds] - $started}] s"
} message options]} {
  puts "Error: $message"
  puts stderr [dict get $options -errorinfo]
  exit 1
}
puts "breakdown session finished"
