# Checks of the ECO's held routing (flow/lib/eco_held_route.tcl) on wires
# written here, in two databases built from the kit's technology LEF:
#   - a wire with segments, a technology via, a generated via and a patch
#     copies across with the same opcodes and operands;
#   - a generated via of the same name but another shape in the target
#     database stops the copy, and the comparison that ends each copy sees
#     a point moved by 1 nm;
#   - held as special wiring, the wire gives one special shape for each
#     shape that the decoder reads, the patch included, and holding the
#     other nets stops when a net's patch is lost;
#   - the DRC report reader and the release choice name the held nets that
#     meet a routed one, never a supply net, and the reader stops on a line
#     that it cannot read.
# Each case prints PASS or FAIL; the script fails if any case failed.
#   openroad -no_init -no_splash -exit tests/cases/eco_held_route_checks.tcl

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/asap7.tcl
source $root/flow/lib/eco_held_route.tcl

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc new_block {db} {
  set tech [$db getTech]
  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip top]
  return $block
}

# a wire of two segments joined by a technology via, a branch from a
# junction through a generated via, and a patch; end_y is the y of the
# second segment's end
proc write_wire {net {end_y 4000}} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set via [$block findVia test_via23]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block test_via23]
    odb::dbBox_create $via [$tech findLayer M2] -40 -10 40 10
    odb::dbBox_create $via [$tech findLayer V2] -9 -9 9 9
    odb::dbBox_create $via [$tech findLayer M3] -10 -40 10 40
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint 1000 1008
  set junction [$encoder addPoint 3000 1008]
  $encoder addTechVia [$tech findVia VIA23]
  $encoder addPoint 3000 $end_y
  $encoder newPath $junction ROUTED
  $encoder addPoint 5000 1008
  $encoder addVia $via
  $encoder addPoint 5000 2000
  $encoder addRect -9 -30 9 30
  $encoder end
}

set main_db [ord::get_db]
odb::read_lef $main_db [technology_lef]
set main_block [new_block $main_db]
set scratch_db [odb::dbDatabase_create]
odb::read_lef $scratch_db [technology_lef]
set scratch_block [new_block $scratch_db]

# copy across databases
set source [odb::dbNet_create $scratch_block wire_a]
write_wire $source
set target [odb::dbNet_create $main_block wire_a]
set failed [catch {eco_copy_wire $source $target} message]
verdict copy [expr {!$failed && [eco_wire_codes [$target getWire]] eq [eco_wire_codes [$source getWire]]}] $message
verdict copy_via [expr {[$main_block findVia test_via23] ne "NULL"}] "the generated via was not copied"

# A generated via of the same name but another shape in the ECO's
# database must stop the copy.
set other_block_source [odb::dbNet_create $scratch_block wire_b]
write_wire $other_block_source
set odd_db [odb::dbDatabase_create]
odb::read_lef $odd_db [technology_lef]
set odd_block [new_block $odd_db]
set odd_via [odb::dbVia_create $odd_block test_via23]
odb::dbBox_create $odd_via [[$odd_db getTech] findLayer M2] -50 -10 50 10
set target [odb::dbNet_create $odd_block wire_b]
set failed [catch {eco_copy_wire $other_block_source $target} message]
verdict copy_via_mismatch_refused [expr {$failed && [string match "*differs between the databases*" $message]}] \
  "a via of another shape was taken by its name: $message"

# The comparison that ends each copy must see one point moved.
set moved [odb::dbNet_create $scratch_block wire_d]
write_wire $moved 4001
verdict codes_see_a_moved_point \
  [expr {[eco_wire_codes [$moved getWire]] ne [eco_wire_codes [$other_block_source getWire]]}] \
  "a wire with a point moved by 1 nm reads the same"

# held as special wiring
set held [odb::dbNet_create $scratch_block wire_c]
write_wire $held
set decoded [eco_decoded_shapes [$held getWire]]
set shapes [eco_hold_net $held]
set boxes 0
foreach swire [$held getSWires] {
  incr boxes [llength [$swire getWires]]
}
verdict hold [expr {$decoded == 7 && $shapes == $decoded && $boxes == $shapes && [$held isSpecial]
  && [$held getWire] eq "NULL"}] "decoded $decoded, written $shapes, special boxes $boxes"

# Holding every other net must count the shapes on both sides, and stop
# when a held net's shapes do not all become special wiring. The stand-in
# conversion drops each net's last box, the patch, as the conversion did
# when it read the path iterator alone, and still returns the full count.
proc scratch_block {} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db [technology_lef]
  return [new_block $db]
}

set hold_block [scratch_block]
foreach name {hold_a hold_b routed_c} {
  write_wire [odb::dbNet_create $hold_block $name]
}
set failed [catch {eco_hold_other_nets $hold_block [dict create routed_c 1]} counts]
verdict hold_other_nets [expr {!$failed && $counts eq {2 14} && ![[$hold_block findNet routed_c] isSpecial]}] \
  $counts

set lossy_block [scratch_block]
foreach name {hold_a hold_b} {
  write_wire [odb::dbNet_create $lossy_block $name]
}
rename eco_hold_net eco_hold_net_whole
proc eco_hold_net {net} {
  set count [eco_hold_net_whole $net]
  set swire [lindex [$net getSWires] end]
  odb::dbSBox_destroy [lindex [$swire getWires] end]
  return $count
}
set failed [catch {eco_hold_other_nets $lossy_block {}} message]
rename eco_hold_net {}
rename eco_hold_net_whole eco_hold_net
verdict hold_lost_shape_refused \
  [expr {$failed && [string match "*14 special shapes written (12 boxes on the nets) for 14 decoded*" $message]}] \
  "a held net that lost a patch was taken: $message"

# DRC report reader and the choice of held nets to release
foreach name {routed_a routed_b held_a held_b} {
  odb::dbNet_create $main_block $name
}
[odb::dbNet_create $main_block VSS] setSigType GROUND
set report [file tempfile report_path]
puts $report "violation type: Short\n\tsrcs: net:routed_a net:held_a\n\tbbox = (1.0000, 1.0000) - (2.0000, 2.0000) on Layer M2"
puts $report "violation type: Metal Spacing\n\tsrcs: net:held_b net:routed_b\n\tbbox = (1.0000, 1.0000) - (2.0000, 2.0000) on Layer M2"
puts $report "violation type: Metal Spacing\n\tsrcs: net:VSS net:routed_b\n\tbbox = (1.0000, 1.0000) - (2.0000, 2.0000) on Layer M3"
close $report
set failed [catch {
  eco_held_blockers $main_block [dict create routed_a 1 routed_b 1] [eco_read_markers $report_path]
} blocking]
verdict blocking_nets [expr {!$failed && $blocking eq {held_a held_b}}] $blocking
set report [open $report_path a]
puts $report "violation type: Short\n\tsrcs: net:held_a net:held_b\n\tbbox (1.0000, 1.0000) on M2"
close $report
set failed [catch {eco_read_markers $report_path} message]
verdict report_unread_line_refused [expr {$failed && [string match "*unread line*" $message]}] $message
file delete $report_path

if {$failures} {
  error "$failures of the ECO held-route checks failed"
}
puts "eco held-route checks: all passed"
