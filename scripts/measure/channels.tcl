# Channels between the partitions of the top, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  set chip_block [measure_open_db DB]
  set um [$chip_block getDbUnitsPerMicron]

  set boxes {}
  foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] ne "prach_lane"} continue
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 4} {
    error "found [llength $boxes] partitions, expected 4"
  }

  # The partitions stand in one row, so each neighbour pair must overlap in
  # y. A pair that touches or overlaps in x is an error, not a zero channel.
  set boxes [lsort -integer -index 1 $boxes]
  set widest 0.0
  for {set index 1} {$index < 4} {incr index} {
    lassign [lindex $boxes $index-1] west_name - west_low west_right west_high
    lassign [lindex $boxes $index] east_name east_left east_low - east_high
    if {$east_low >= $west_high || $west_low >= $east_high} {
      error "$west_name and $east_name are not in one row"
    }
    set channel [expr {double($east_left - $west_right) / $um}]
    if {$channel <= 0} {
      error "$west_name and $east_name overlap"
    }
    puts [format "%s to %s: %.3f um" $west_name $east_name $channel]
    set widest [expr {max($widest, $channel)}]
  }
  measure_report partition_channel_um [format %.3f $widest] 12
}
