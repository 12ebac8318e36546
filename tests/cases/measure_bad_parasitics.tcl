# Spoiled copies of a SPEF file, one fault each for flat timing
#   CASE=port_wires: every resistance of the nets that reach a port grows by
#     FACTOR, so the partition's own wire from each pin slows the cells
#     behind it
#   CASE=overload: the first net that a driver of master MASTER drives gains
#     a ground capacitance at its driver that takes the net's wire to TOTAL pF
#   tclsh tests/cases/measure_bad_parasitics.tcl (CASE, SPEF and OUT set)

foreach name {CASE SPEF OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set channel [open $::env(SPEF)]
set lines [split [read $channel] \n]
close $channel

set spoiled {}
set section ""
set net_has_port 0
set done 0
set changed 0
foreach line $lines {
  if {[regexp {^\*D_NET \S+ ([0-9.eE+-]+)} $line -> net_total]} {
    set section ""
    set net_has_port 0
    set driver ""
  } elseif {$line in {*CONN *CAP *RES *END}} {
    set section $line
  }
  switch $::env(CASE) {
    port_wires {
      if {$section eq "*CONN" && [string match {\*P *} $line]} {
        set net_has_port 1
      }
      if {$section eq "*RES" && $net_has_port
          && [regexp {^([0-9]+) (\S+) (\S+) ([0-9.eE+-]+)\s*$} $line -> index from to ohms]} {
        set line "$index $from $to [expr {$ohms * $::env(FACTOR)}]"
        incr changed
      }
    }
    overload {
      if {!$done && $section eq "*CONN"
          && [regexp "^\\*I (\\S+) O \\*D $::env(MASTER)\$" $line -> driver]} {
        set target $driver
      }
      if {!$done && $line eq "*CAP" && [info exists target] && $driver eq $target} {
        set added [expr {$::env(TOTAL) - $net_total}]
        lappend spoiled $line "999999 $target $added"
        set done 1
        incr changed
        puts "$added pF added at $target, whose net had $net_total pF"
        continue
      }
    }
    default {
      error "unknown CASE $::env(CASE)"
    }
  }
  lappend spoiled $line
}
if {!$changed} {
  error "CASE $::env(CASE) changed nothing in $::env(SPEF)"
}
puts "$changed lines changed"
file mkdir [file dirname $::env(OUT)]
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $spoiled \n]
close $channel
