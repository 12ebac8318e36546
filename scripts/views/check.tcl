# Shared procedures of the view read-back, for openroad and sta

set views_root [file normalize [file dirname [info script]]/../..]
source $views_root/flow/lib/asap7.tcl
set view_failures 0
set view_block $::env(BLOCK)
set view_folder $::env(VIEWS)

proc view_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc view_pass {kind file detail} {
  puts "VIEW $::view_block $kind [file tail $file] PASS $detail"
}

proc view_fail {kind file reason} {
  incr ::view_failures
  puts "VIEW $::view_block $kind [file tail $file] FAIL [string map {"\n" " "} $reason]"
}

# The path of one view in the folder, or "" after a FAIL line when it is
# missing or empty
proc view_file {kind name} {
  set path $::view_folder/$name
  if {![file isfile $path]} {
    view_fail $kind $path "missing"
    return ""
  }
  if {[file size $path] == 0} {
    view_fail $kind $path "empty"
    return ""
  }
  return $path
}

# The timer's Tcl warnings (a name that matches nothing, for one) are
# counted, so that a check can fail on them.
set view_warnings 0
rename ::sta::sta_warn ::sta::view_sta_warn
proc ::sta::sta_warn {id message} {
  incr ::view_warnings
  ::sta::view_sta_warn $id $message
}

# Runs the body and exits 1 on a failed view, 2 on an error. An error is never
# taken as a pass.
proc view_main {body} {
  if {[catch {uplevel #0 $body} message options]} {
    puts "VIEW $::view_block ERROR [string map {"\n" " "} $message]"
    puts stderr [dict get $options -errorinfo]
    exit 2
  }
  exit [expr {$::view_failures ? 1 : 0}]
}

proc view_quiet_liberty {} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
}

# The kit's cells and SRAM at one corner, and the partition's hand-off
# Liberty where the block holds partitions
proc view_read_cells {corner} {
  view_quiet_liberty
  foreach library [concat [cell_libraries $corner {L R SL}] [sram_library]] {
    read_liberty $library
  }
  if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    read_liberty $::env(PARTITION_VIEWS)/prach_lane_[string tolower $corner].lib
  }
}

# The netlist view linked on the kit's cells at SS. Taps, fillers and decaps
# have no timing view, so they are left as black boxes and no other cell may
# be; the count of the others is returned, or -1 when the link failed.
set view_physical_cells {^(TAPCELL|FILLER|DECAP)}

proc view_link {kind} {
  set path [view_file $kind $::view_block.v]
  if {$path eq ""} {
    return -1
  }
  view_read_cells SS
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 199
  } else {
    suppress_msg 199
  }
  if {[catch {read_verilog $path; link_design $::view_block} message] || ![llength [get_ports -quiet *]]} {
    view_fail $kind $path "not linked: $message"
    return -1
  }
  set unknown 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set cell [get_property $instance ref_name]
    if {[[$instance cell] liberty_cell] ne "NULL"} continue
    if {[regexp $::view_physical_cells $cell]} continue
    incr unknown
  }
  return $unknown
}
