# Read-back of a block's Liberty models, one corner each, in openroad

source [file dirname [info script]]/check.tcl

view_main {
  view_quiet_liberty
  foreach corner [view_setting LIBERTY_CORNERS] {
    set library ${view_block}_$corner
    set path [view_file liberty $library.lib]
    if {$path eq ""} continue
    if {[catch {read_liberty $path} message]} {
      view_fail liberty $path "unreadable: $message"
      continue
    }
    set cells [get_lib_cells -quiet $library/$view_block]
    if {[llength $cells] != 1} {
      view_fail liberty $path "no cell $view_block in library $library"
      continue
    }

    # bits, clocks and arcs
    set bits 0
    foreach port [get_lib_pins $library/$view_block/*] {
      if {![$port is_bus]} {
        incr bits
      }
    }
    set roles {}
    foreach arcs [[lindex $cells 0] timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    set missing {}
    foreach role {setup hold "Reg Clk to Q"} {
      if {![dict exists $roles $role]} {
        lappend missing $role
      }
    }
    if {$bits == 0 || [llength $missing]} {
      view_fail liberty $path "$bits pins, no arcs of [join $missing {, }]"
      continue
    }
    view_pass liberty $path "$bits pins, [dict get $roles setup] setup, [dict get $roles hold] hold and\
      [dict get $roles {Reg Clk to Q}] clock-to-output arcs"
  }
}
