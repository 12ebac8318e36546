# Liberty views of a block for the level above

# write_timing_model gives the inputs no slew limit, so the level above
# could drive them with any slew and neither its repair nor its sign-off
# would see it. Every input gets the kit's 320 ps less 20 ps for the wire
# from the pin to the first cell, which sits at the pin.
set input_max_transition_ps 300

proc write_liberty_view {library_name path} {
  global input_max_transition_ps
  write_timing_model -library_name $library_name $path.partial
  set channel [open $path.partial]
  set text [read $channel]
  close $channel
  set inputs [regsub -all -line {^([ \t]*)direction : input;$} $text \
    "&\n\\1max_transition : $input_max_transition_ps;" text]
  if {!$inputs} {
    error "$path.partial has no input pin"
  }
  set channel [open $path.partial w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.partial $path
}
