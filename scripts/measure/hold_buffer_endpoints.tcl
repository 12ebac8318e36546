# Hold buffers of a routed block by the endpoint that each one serves, in openroad

source [file dirname [info script]]/measure.tcl

measure_main {
  set block_name [measure_setting BLOCK]
  set views ""
  if {[info exists ::env(VIEWS)] && $::env(VIEWS) ne ""} {
    set views [measure_setting VIEWS]
  }
  measure_read_liberty FF $views
  set chip_block [measure_open_db DB]

  # func with scan_en and test_mode free, as the flow times hold repair, so
  # that the shift paths are timed as well
  set ::scan_pins_free 1
  set ::flow_mode func
  set ::clock_tree_built 1
  source $measure_root/constraints/$block_name.sdc
  puts "parasitics: [measure_parasitics SPEF]"

  # worst FF hold path through each buffer that repair_timing -hold named
  set rows {}
  foreach inst [$chip_block getInsts] {
    if {![regexp {(^|[./])hold[0-9]+$} [$inst getName]]} continue
    set name [$inst getName]
    set master [$inst getMaster]
    set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      lappend rows [list $name [$master getName] [measure_area $master] "no hold path" - - - -]
      continue
    }
    set path_end [lindex $ends 0]
    set endpoint [get_property $path_end endpoint]
    set endpoint_name [get_full_name $endpoint]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
      set clock [get_property $path_end $property]
      lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }

    # endpoint class: the macro or partition pin, the register pin or the port
    set pin_name [regsub {\[[0-9]+\]$} [lindex [split $endpoint_name /] end] {}]
    if {[string first / $endpoint_name] < 0} {
      set class "output port [regsub {\[[0-9]+\]$} $endpoint_name {}]"
    } else {
      set endpoint_master [[sta::sta_to_db_inst [$endpoint instance]] getMaster]
      if {[string match fakeram* [$endpoint_master getName]]} {
        set class "SRAM $pin_name"
      } elseif {[$endpoint_master isBlock]} {
        set class "partition $pin_name"
      } else {
        set class "register $pin_name"
      }
    }
    lappend rows [list $name [$master getName] [measure_area $master] $class {*}$clocks \
      $endpoint_name [format %.1f [expr {[get_property $path_end slack] * 1e12}]]]
  }
  if {![llength $rows]} {
    error "no hold buffers in [measure_setting DB]"
  }

  set output [measure_setting OUTPUT]
  set channel [open $output w]
  puts $channel [join {buffer master area_um2 class launch capture endpoint slack_ps} \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel

  # buffers, masters and area by class and clocks
  set groups [dict create]
  foreach row $rows {
    lassign $row name master area class launch capture
    set key [list $class $launch $capture]
    dict update groups $key group {
      if {![info exists group]} {
        set group [dict create count 0 area 0.0 masters {}]
      }
      dict incr group count
      dict set group area [expr {[dict get $group area] + $area}]
      if {$master ni [dict get $group masters]} {
        dict lappend group masters $master
      }
    }
  }
  set table {}
  dict for {key group} $groups {
    lassign $key class launch capture
    lappend table [list [dict get $group count] [format %.2f [dict get $group area]] $class \
      "$launch to $capture" [join [dict get $group masters] ,]]
  }
  puts [format "%-6s %-9s %-28s %-20s %s" buffers area_um2 class clocks masters]
  foreach line [lsort -integer -decreasing -index 0 $table] {
    puts [format "%-6s %-9s %-28s %-20s %s" {*}$line]
  }
  puts "[llength $rows] hold buffers of $block_name, listed in $output"
}
