# Liberty views of a block for the level above

# write_timing_model gives the pins no slew or load limit, so the level above
# could drive an input with any slew, or load an output with any wire, and
# neither its repair nor its sign-off would see it. Each signal pin gets the
# figure that the block's SDC gives it (pin_budget, with ::input_slew_budget
# and ::output_load_budget). The supply pins, which the model lists as
# inputs, get none.
#
# The model gives an output the block's own wire to it as pin capacitance,
# and sta counts that capacitance in the load that it holds to
# max_capacitance, so an output's limit is its budget plus that capacitance.
# With the budget alone, an output with a long wire inside the partition
# could leave the top no load at all.
proc write_liberty_view {library_name path} {
  foreach name {input_slew_budget output_load_budget} {
    if {![info exists ::$name]} {
      error "the SDC sets no $name"
    }
  }
  write_timing_model -library_name $library_name $path.partial
  set channel [open $path.partial]
  set lines [split [read $channel] \n]
  close $channel

  # own capacitance of each pin in the model
  set own [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*capacitance : ([0-9.eE+-]+);$} $line -> figure]} {
      dict set own $pin $figure
      set pin ""
    }
  }

  set limits [dict create]
  foreach port [all_inputs] {
    dict set limits [get_name $port] \
      "max_transition : [pin_budget $::input_slew_budget $port];"
  }
  foreach port [all_outputs] {
    set name [get_name $port]
    if {![dict exists $own $name]} {
      error "$path.partial gives the output $name no capacitance"
    }
    set limit [expr {[pin_budget $::output_load_budget $port] + [dict get $own $name]}]
    dict set limits $name [format "max_capacitance : %.4f;" $limit]
  }

  set text {}
  set pin ""
  set written {}
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [dict exists $limits $pin]
        && [regexp {^(\s*)direction : (input|output);$} $line -> indent]} {
      lappend text "$indent[dict get $limits $pin]"
      lappend written $pin
    }
    set pin ""
  }
  set missing [lsort [lmap name [dict keys $limits] {
    expr {$name in $written ? [continue] : $name}
  }]]
  if {[llength $missing]} {
    error "$path.partial lacks the pins [lrange $missing 0 9] ([llength $missing] in all)"
  }

  set channel [open $path.partial w]
  puts -nonewline $channel [join $text \n]
  close $channel
  file rename -force $path.partial $path
}
