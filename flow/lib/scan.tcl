# Scan flop replacement by odb

# Swap every plain DFFHQN for the SDFH of the same drive and flavour. Both
# hold QN = !D in function, so D, CLK and QN move across unchanged. SE joins
# scan_en, and SI takes the flop's own QN until the chains are stitched, so
# that placement sees no long scan nets. Synchronizer flops have an
# asynchronous clear, map to DFFASRHQN and stay out of scan.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_net [[$block findBTerm scan_en] getNet]
  if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_net
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} $master -> drive flavour]} continue
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_net
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "replace_scan_flops: $swapped flops swapped for scan flops"
  return $swapped
}
