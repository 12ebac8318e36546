# Clock tree figures at SS: insertion delay and spread per group of clock pins

# arrival of the rising clock edge at each pin, in ps
proc clock_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times $clock]} {
      lappend found [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
    }
  }
  return $found
}

proc insertion_line {label times} {
  if {![llength $times]} {
    return "$label: none"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%s: %d pins, insertion min %.0f mean %.0f max %.0f ps, spread %.0f ps" \
    $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# register clock pins of one clock, sorted by the master of their instance
proc clock_pins_by_master {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    dict lappend groups $master $pin
  }
  return $groups
}
