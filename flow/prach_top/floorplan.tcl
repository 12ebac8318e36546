# prach_top outline, partitions, SRAM row, pins, taps and grid

set db [ord::get_db]
set chip_block [ord::get_db_block]
set um [$chip_block getDbUnitsPerMicron]

proc master_size {name} {
  global db um
  set master [$db findMaster $name]
  return [list [expr {[$master getWidth] / double($um)}] [expr {[$master getHeight] / double($um)}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# macros by query
# The working pair sits inside u_transform. Every other SRAM is an occasion
# bank, numbered by the carrier index in its instance name.
set partitions [instances_of prach_lane]
set working {}
set banks [dict create]
foreach sram [instances_of fakeram_256x64] {
  set name [$sram getName]
  if {[string match *u_transform* $name]} {
    lappend working $sram
  } elseif {[regexp {\[(\d+)\\?\]} $name -> carrier]} {
    dict set banks $carrier $sram
  } else {
    error "SRAM $name is neither in u_transform nor numbered by carrier"
  }
}
set carriers [dict size $banks]
set carriers_per_lane [expr {$carriers / 4}]
if {[llength $partitions] != 4 || [llength $working] != 2 || $carriers != 4 * $carriers_per_lane} {
  error "expected four partitions, two working SRAMs and 4 x C banks, found [llength $partitions], [llength $working] and $carriers"
}

# outline
# The die is 1.5:1. Its width is the largest of three: the utilization target
# over the top's cells, SRAMs and partitions, the partition row, and the SRAM
# row. At three carriers a lane the fourteen SRAMs need 371.4 um in one row, and
# the die is widened for them rather than given a second row, which would push
# banks into the middle band.
lassign [master_size prach_lane] lane_width lane_height
lassign [master_size fakeram_256x64] sram_width sram_height
set pairs [expr {[dict size $banks] / 2 + 1}]
set pair_width [expr {2 * $sram_width + $sram_channel}]

# M7 straps, drawn by the grid below: a VSS and a VDD strap every m7_pitch,
# the first VSS centred m7_offset in from the core's west edge.
set m7_pitch 10.8
set m7_offset 1.0
set m7_width 0.544
set m7_spacing 0.128
set m7_pair [expr {2 * $m7_width + $m7_spacing}]

# Every SRAM lies under two M7 strap pairs, because an SRAM under one pair
# drops about 3.5 mV more, its current crossing the M6 straps sideways to
# reach M7. The pairs of SRAMs repeat at a whole number of M7 pitches, and
# the west SRAM's first strap pair starts sram_inset in from its edge,
# chosen in the middle of the range that leaves both SRAMs of a pair under
# two strap pairs, 0.3 um clear of each edge.
set pair_pitch [expr {ceil(($pair_width + $sram_pair_gap) / $m7_pitch) * $m7_pitch}]
set sram_row [expr {$pairs * $pair_width + ($pairs - 1) * ($pair_pitch - $pair_width)}]
set inset_low 0.3
set inset_high [expr {$sram_width - $m7_pitch - $m7_pair - 0.3}]
set east_shift [expr {$m7_pitch - fmod($sram_width + $sram_channel, $m7_pitch)}]
set sram_inset [expr {($inset_low + $inset_high - $east_shift) / 2.0}]
if {$sram_inset < $inset_low || $sram_inset + $east_shift > $inset_high} {
  error "no SRAM position leaves both SRAMs of a pair under two M7 strap pairs"
}
set partition_row [expr {4 * $lane_width + 3 * $partition_channel}]

set cell_area 0.0
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($um * $um)}]
}
set core_area [expr {100.0 * $cell_area / $utilization}]
set utilization_width [expr {sqrt($core_area / $aspect_ratio)}]
set edge_room [expr {2 * ($core_margin + $sram_pair_gap)}]
set die_width [expr {max($utilization_width + 2 * $core_margin, $partition_row + $edge_room, $sram_row + $edge_room)}]
set die_width [expr {ceil($die_width / 0.216) * 0.216}]
set die_height [expr {ceil($die_width * $aspect_ratio / 0.27) * 0.27}]
puts [format "outline: %d carriers a lane, SRAM row %.1f um, partition row %.1f um, utilization width %.1f um, die %.2f x %.2f um" \
  $carriers_per_lane $sram_row $partition_row $utilization_width $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# partitions
# A row along the south edge, lane 0 at the west, lifted so that the lane pins
# and their buffers fit below each partition.
# Positions sit on a 0.432 um grid, common to the sites and the M5 tracks,
# so that place_macro moves nothing and the channels stay at most 12 um.
set centre [expr {$die_width / 2.0}]
set grid 0.432
set pitch [expr {floor(($lane_width + $partition_channel) / $grid) * $grid}]
set x [expr {round(($centre - $partition_row / 2.0) / $grid) * $grid}]
foreach partition $partitions {
  regexp {(\d+)$} [$partition getName] -> lane
  set lane_x($lane) $x
  set lane_inst($lane) $partition
  set x [expr {$x + $pitch}]
}
foreach lane {0 1 2 3} {
  place_macro -macro_name [$lane_inst($lane) getName] -location [list $lane_x($lane) $partition_lift] -orientation R0
}

# SRAM row
# Flush with the north core edge in mirrored pairs: the west SRAM of a pair
# is flipped (MY) so that both pin edges face the shared channel. Lanes 0 and
# 1 take the west pairs, the working pair the middle, lanes 2 and 3 the east.
set order {}
for {set carrier 0} {$carrier < 2 * $carriers_per_lane} {incr carrier} {
  lappend order [dict get $banks $carrier]
}
lappend order {*}$working
for {set carrier [expr {2 * $carriers_per_lane}]} {$carrier < $carriers} {incr carrier} {
  lappend order [dict get $banks $carrier]
}
set core_top [expr {[[$chip_block getCoreArea] yMax] / double($um)}]
set first_strap [expr {[[$chip_block getCoreArea] xMin] / double($um) + $m7_offset - $m7_width / 2.0}]
set x [expr {$centre - $sram_row / 2.0}]
set x [expr {$first_strap - $sram_inset + round(($x - $first_strap + $sram_inset) / $m7_pitch) * $m7_pitch}]
set x [expr {round($x / 0.004) * 0.004}]
set y [expr {floor(($core_top - $sram_height) / $grid) * $grid}]
foreach {west east} $order {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $sram_channel}] $y] -orientation R0
  set x [expr {$x + $pair_pitch}]
}

# keep-outs
set halo [expr {round($macro_halo * $um)}]
foreach macro [concat $partitions $order] {
  set box [$macro getBBox]
  odb::dbBlockage_create $chip_block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
# Lane ports enter under their partition. core_clk, core_rst_n and the
# formatter sit at the north centre above the working pair, AHB-Lite and the
# strobe on the west edge, scan on the east edge.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
foreach lane {0 1 2 3} {
  set from [expr {$lane_x($lane) + 2.0}]
  set to [expr {$lane_x($lane) + $lane_width - 2.0}]
  set_io_pin_constraint -pin_names [port_names lane${lane}_*] -region bottom:$from-$to
}
set north_half [expr {$pair_width / 2.0}]
set_io_pin_constraint -pin_names [concat [port_names core_*] [port_names fmt_*]] \
  -region top:[expr {$centre - $north_half}]-[expr {$centre + $north_half}]
set_io_pin_constraint -pin_names [concat [port_names ahb_*] [port_names fabric_*] [port_names symbol_strobe]] -region left:*
set_io_pin_constraint -pin_names [concat [port_names scan_*] [port_names test_mode]] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
# Rails on M1 and M2, M5 and M6 straps over the standard cells, and M7 straps
# as the top's supply pins. Over a partition the M6 straps land on its M5
# strap pins, and over an SRAM the M5 straps land on its M4 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, under the deck's spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# The top's M6 straps run on over the partitions, so their grid needs only
# the vias down to the partition's M5 strap pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells prach_lane -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen
