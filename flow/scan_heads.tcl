# SCAN-IN GATES
# Each chain takes its scan input from a tag_data pad through an AND gate with scan_en. While scan_en is
# low, in mission mode and in capture, the gate holds the first scan input at 0, so no path runs from the
# tag link into the chains, and the hold delay that the shift mode needs at each chain head costs the tag
# link nothing. The flow leaves scan_en free, so it still repairs that hold.
proc scan_shift_net {block} {
  set pad [$block findInst u_pad_scan_en]
  if {$pad eq "NULL"} { fail "no scan_en pad" }
  return [[$pad findITerm p2c] getNet]
}

# Puts chain k's gate in front of the scan input pin data_pin, fed from in_net, beside the flop.
proc insert_scan_head {block k in_net data_pin} {
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create $block $master "g_scan_head_$k"]
  set out [odb::dbNet_create $block "scan_in_$k"]
  [$gate findITerm A] connect $in_net
  [$gate findITerm B] connect [scan_shift_net $block]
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

# On a stitched database without the gates: each chain's first flop gets one, and the count is returned.
proc add_missing_scan_heads {block chain_file} {
  set added 0
  set file [open $chain_file]
  foreach line [split [read $file] \n] {
    if {![regexp {^chain (\d+) .* first (\S+) last} $line -> k first]} continue
    set flop [$block findInst $first]
    if {$flop eq "NULL"} { fail "first flop $first of chain $k is missing" }
    set data [$flop findITerm SCD]
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] eq "g_scan_head_$k"} continue
    insert_scan_head $block $k [$data getNet] $data
    incr added
  }
  close $file
  return $added
}
