# Read-back of a block's LEF in openroad, its pins held to the SS Liberty's

source [file dirname [info script]]/check.tcl

view_main {
  read_lef [technology_lef]
  set path [view_file lef $view_block.lef]
  if {$path ne ""} {
    set master NULL
    if {[catch {read_lef $path} message]} {
      view_fail lef $path "unreadable: $message"
    } else {
      foreach library [[ord::get_db] getLibs] {
        if {[set found [$library findMaster $view_block]] ne "NULL"} {
          set master $found
        }
      }
    }
  }

  # outline and pin shapes
  if {$path ne "" && $master eq "NULL"} {
    view_fail lef $path "no macro $view_block"
  } elseif {$path ne ""} {
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $um}]
    set height [expr {double([$master getHeight]) / $um}]
    set signals {}
    set supplies {}
    set bare {}
    foreach mterm [$master getMTerms] {
      if {![llength [$mterm getMPins]]} {
        lappend bare [$mterm getName]
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getSigType]
      } else {
        lappend signals [$mterm getName]
      }
    }
    set problems {}
    if {[$master getType] ne "BLOCK"} {
      lappend problems "class [$master getType]"
    }
    if {$width <= 0 || $height <= 0} {
      lappend problems "no outline"
    }
    if {[llength $bare]} {
      lappend problems "[llength $bare] pins without shapes ([lindex $bare 0] first)"
    }
    if {"POWER" ni $supplies || "GROUND" ni $supplies} {
      lappend problems "no power or no ground pin"
    }

    # the same signal pins as the Liberty model
    view_quiet_liberty
    set liberty $view_folder/${view_block}_ss.lib
    if {![file isfile $liberty] || [catch {read_liberty $liberty}]} {
      lappend problems "no readable ${view_block}_ss.lib to compare pins with"
    } else {
      set modelled {}
      foreach port [get_lib_pins ${view_block}_ss/$view_block/*] {
        if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
          lappend modelled [get_name $port]
        }
      }
      set only_lef {}
      foreach name $signals {
        if {$name ni $modelled} {
          lappend only_lef $name
        }
      }
      set only_liberty {}
      foreach name $modelled {
        if {$name ni $signals} {
          lappend only_liberty $name
        }
      }
      if {[llength $only_lef] || [llength $only_liberty]} {
        lappend problems "pins differ from the Liberty: [llength $only_lef] only in LEF ([lindex $only_lef 0]),\
          [llength $only_liberty] only in Liberty ([lindex $only_liberty 0])"
      }
    }
    if {[llength $problems]} {
      view_fail lef $path [join $problems {; }]
    } else {
      view_pass lef $path [format "%.3f x %.3f um, %d signal pins" $width $height [llength $signals]]
    }
  }
}
