source flow/load.tcl
load_stage $::env(BUILD_DIR)/3_1_global_place.odb

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
source flow/scan_heads.tcl

# CLOCK OF EACH SCAN FLOP
# The clock pin is traced back through buffers, inverters and clock gates to its pad. An odd number of
# inverters makes a falling-edge flop, which gets chains of its own.
proc clock_root {iterm} {
  global roots
  set inverted 0
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    if {[dict exists $roots [$net getName]]} {
      set root [dict get $roots [$net getName]]
      break
    }
    lappend path [list $net $inverted]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "clock pin of [[$iterm getInst] getName] has no driver" }
    set inst [$driver getInst]
    if {[$inst isPad]} {
      set root [list [$inst getName] 0]
      break
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp* - sg13g2_lgcp* { set next CLK }
      sg13g2_buf* { set next A }
      sg13g2_inv* {
        set next A
        set inverted [expr {!$inverted}]
      }
      default { fail "clock of [[$iterm getInst] getName] comes from $master [$inst getName]" }
    }
    set net [[$inst findITerm $next] getNet]
  }
  if {$net eq "NULL"} { fail "clock pin of [[$iterm getInst] getName] is not connected" }
  # Each net on the way gets the pad and its own polarity relative to the pad.
  lassign $root pad pad_inversion
  set total [expr {$inverted ^ $pad_inversion}]
  foreach item $path {
    lassign $item path_net depth_inversion
    dict set roots [$path_net getName] [list $pad [expr {$total ^ $depth_inversion}]]
  }
  return "$pad[expr {$total ? "_fall" : ""}]"
}
set roots {}

puts "SCAN [clock format [clock seconds] -format %T] tracing clocks"
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

puts "SCAN [clock format [clock seconds] -format %T] pairing synchronizers"
# SYNCHRONIZER PAIRS
# A synchronizer's first stage must feed only its second stage, so the second stage always follows it in
# the chain and no chain ends on a first stage.
set follower {}
set followers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {![string match $::env(SYNC_FIRST_STAGE) $name] && ![string match $::env(RESET_FIRST_STAGE) $name]} continue
  set next ""
  foreach sink [[[$inst findITerm Q] getNet] getITerms] {
    if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "D" && [$sink getInst] ne $inst} {
      set next [$sink getInst]
    }
  }
  if {$next eq ""} { fail "synchronizer stage [$inst getName] drives no second stage" }
  dict set follower $inst $next
  dict set followers $next 1
}

# Falling-edge chains come last: the shift mode strobes the last chain's pad, llr_data[23], against the
# falling edge of tck.
set rising {}
set falling {}
dict for {domain insts} $domains {
  if {[string match *_fall $domain]} { dict set falling $domain $insts } else { dict set rising $domain $insts }
}
set domains [dict merge $rising $falling]

# CHAINS PER CLOCK
# Every clock gets a chain, and each further chain goes to the clock whose chains are longest.
set shares {}
dict for {domain insts} $domains {
  dict set shares $domain 1
}
proc chain_length {domains shares domain} {
  set count [llength [dict get $domains $domain]]
  set share [dict get $shares $domain]
  return [expr {($count + $share - 1) / $share}]
}
for {set spare [expr {$chain_count - [dict size $shares]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  dict for {domain share} $shares {
    if {$longest eq "" || [chain_length $domains $shares $domain] > [chain_length $domains $shares $longest]} {
      set longest $domain
    }
  }
  dict incr shares $longest
}

# ORDER BY LOCATION
# Flops are taken in a snake through horizontal bands, so each chain stays local.
set band [expr {int($::env(SCAN_BAND) * [$block getDbUnitsPerMicron])}]
proc snake_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set pads {}
foreach direction {in out} port {tag_data llr_data} pin {p2c c2p} {
  for {set k 0} {$k < $chain_count} {incr k} {
    set pad [$block findInst "u_pad_${port}_$k"]
    if {$pad eq "NULL"} { fail "no pad for ${port}\[$k\]" }
    dict set pads $direction $k $pad
  }
}

puts "SCAN [clock format [clock seconds] -format %T] stitching"
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
set chain 0
set scan_in_net {}
dict for {domain insts} $domains {
  set keyed {}
  foreach inst $insts {
    if {[dict exists $followers $inst]} continue
    lappend keyed [list {*}[snake_key $inst $band] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend ordered $inst
    }
  }

  set share [dict get $shares $domain]
  set length [expr {([llength $ordered] + $share - 1) / $share}]
  set parts {}
  set members {}
  foreach inst $ordered {
    lappend members $inst
    if {[llength $members] >= $length && [llength $parts] < $share - 1 && ![dict exists $follower $inst]} {
      lappend parts $members
      set members {}
    }
  }
  lappend parts $members

  # STITCH
  foreach members $parts {
    set previous [[[dict get $pads in $chain] findITerm p2c] getNet]
    set first 1
    foreach inst $members {
      set data [$inst findITerm SCD]
      if {$first} {
        set previous [insert_scan_head $block $chain $previous $data]
        set first 0
      } else {
        $data disconnect
        $data connect $previous
      }
      set previous [[$inst findITerm Q] getNet]
    }
    set tail [$block findInst "g_scan\[$chain\].u_scan_tail"]
    if {$tail eq "NULL"} { set tail [$block findInst "g_scan\\\[$chain\\\].u_scan_tail"] }
    if {$tail eq "NULL"} { fail "no scan tail buffer for chain $chain" }
    set input [$tail findITerm A]
    $input disconnect
    $input connect $previous

    regsub {^u_pad_} $domain {} clock
    if {[string match *_fall $clock] && $chain != $chain_count - 1} {
      fail "falling-edge chain $chain is not the last chain, whose output the shift mode times against the falling edge"
    }
    puts $report "chain $chain clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr chain
  }
}
close $report

puts "SCAN [clock format [clock seconds] -format %T] checking"
# EVERY FLOP IN A CHAIN
set stitched 0
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  if {[$data getNet] eq [[$inst findITerm Q] getNet]} { fail "scan flop [$inst getName] is in no chain" }
  incr stitched
}
puts "SCAN $stitched flops in $chain chains"
if {$chain != $chain_count} { fail "$chain chains stitched, $chain_count planned" }

# Tie cells left without a load by the tail buffers are removed.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

puts "SCAN [clock format [clock seconds] -format %T] saving"
save_stage 3_2_scan
