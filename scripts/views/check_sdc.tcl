# Read-back of a block's SDC of one mode on its netlist in sta

source [file dirname [info script]]/check.tcl

# the specification's core clock in each mode, in ps
set core_periods {func 1000 shift 10000}

view_main {
  set mode [view_setting MODE]
  if {[view_link sdc] == 0} {
    set path [view_file sdc ${view_block}_$mode.sdc]
    if {$path ne ""} {
      if {[catch {read_sdc $path} message]} {
        view_fail sdc $path $message
      } else {
        set core [get_clocks -quiet core]
        set period [expr {[llength $core] ? [get_property $core period] : "none"}]
        set clocks [llength [all_clocks]]
        if {$::view_warnings || $period != [dict get $core_periods $mode]} {
          view_fail sdc $path "$::view_warnings warnings, core period $period ps"
        } else {
          view_pass sdc $path "$clocks clocks, core period $period ps"
        }
      }
    }
  } else {
    view_fail sdc $view_folder/${view_block}_$mode.sdc "no netlist to constrain"
  }
}
