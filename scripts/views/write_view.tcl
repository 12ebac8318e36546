# One hand-off view of a routed block: its LEF, its Liberty at one corner or
# its SDC in one mode

source [file normalize [file dirname [info script]]/../../flow/lib/flow.tcl]
source $root/flow/lib/views.tcl
set view $::env(VIEW)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# LEF
if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $output.partial
  file rename -force $output.partial $output
  exit
}

# Liberty, as the partition's views for the top are written
# Both SDCs leave the outside drivers out of a view (abstract_view).
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set ::abstract_view 1
  set ::clock_tree_built 1
  open_stage final $corner
  read_spef $::env(SPEF)
  set_clock_latency -source 0 [all_clocks]
  write_liberty_view ${block}_[string tolower $corner] $output
  exit
}

# SDC of one mode as sign-off reads it: scan pins held by case analysis,
# clocks propagated, port budgets from the registers nearest the mean arrival
# at SS. The parasitics are read first, so that those registers are chosen
# on routed wires.
if {$view eq "sdc"} {
  read_timing SS
  read_db $build/final.odb
  read_spef $::env(SPEF)
  set ::flow_mode $::env(MODE)
  set ::clock_tree_built 1
  strict_queries 1
  source $root/constraints/$block.sdc
  strict_queries 0
  write_sdc -no_timestamp $output.partial

  # write_sdc leaves the units unsaid, so a set_units line goes first: the
  # times are in the kit's ps, and a session in ns warns instead of reading
  # a 1000 ns clock.
  set channel [open $output.partial]
  set text [read $channel]
  close $channel
  set channel [open $output.partial w]
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel $text
  close $channel
  file rename -force $output.partial $output
  exit
}

error "VIEW must be lef, liberty or sdc, not $view"
