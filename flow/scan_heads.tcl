# SCAN-IN GATES
# Each chain takes its scan input from a tag_data pad through an AND gate with scan_en. While scan_en is
# low, in mission mode and in capture, the gate holds the first scan input at 0, so no path runs from the
# tag link into the chains, and the hold delay that the shift mode needs at each chain head costs the tag
# link nothing. The flow leaves scan_en free, so it still repairs that hold. The gate takes scan_en from
# the first flop's own scan-enable net, which repair has buffered near it: hung on the pad's net, the 24
# gates gave 306 pins a slew of up to 4.9 ns at the slow corner (run 007).
proc scan_shift_net {block flop} {
  set enable [$flop findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { fail "scan flop [$flop getName] has no scan-enable net" }
  return [$enable getNet]
}

# Puts chain k's gate in front of the scan input pin data_pin, fed from in_net, beside the flop.
proc insert_scan_head {block k in_net data_pin} {
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master "g_scan_head_$k"]
  set out [odb::dbNet_create $block "scan_in_$k"]
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect [scan_shift_net $block [$data_pin getInst]]
  [$gate findITerm X] connect $out
  $data_pin disconnect
  $data_pin connect $out
  set flop [$data_pin getInst]
  if {[$flop getPlacementStatus] ne "NONE" && [$flop getPlacementStatus] ne "UNPLACED"} {
    lassign [$flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  return $out
}
