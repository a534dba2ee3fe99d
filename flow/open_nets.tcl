# NETS LEFT OPEN
# Run 022's first ECO round left two nets of its clock-balance stages (clock_delay_net_443633 and
# clock_delay_net_1643645, each from an sg13g2_buf_2 stage to its gate, 2.4 and 3.8 um apart) without
# guides and therefore without wires: the detailed router routes only nets that the global router gave a
# guide, and neither incremental session of the round gave these two one (nor did a later session that
# reconnected a load pin of each). Sign-off's parasitics check failed on both, and the round's own
# timing read the two nets with pin capacitance alone.
# After detailed routing, each net with two or more cell pins, no port and no wire is taken up here: the
# global router routes the whole design once more, which gives every net a guide (the detailed routes
# stay), and the detailed router routes what is open. A net still open then stops the stage.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] < 2 || [$net getWire] ne "NULL"} continue
    lappend open $net
  }
  return $open
}

proc route_open_nets {route_args} {
  set open [open_nets]
  if {![llength $open]} {
    puts "OPEN NETS none after detailed routing"
    return
  }
  puts "OPEN NETS [llength $open] without wires after detailed routing: [lmap net [lrange $open 0 9] {$net getName}]"
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
  puts "OPEN NETS guides after a full global route: [lmap net $open {llength [$net getGuides]}]"
  detailed_route {*}$route_args
  set open [open_nets]
  if {[llength $open]} { fail "[llength $open] nets still without wires: [lmap net [lrange $open 0 9] {$net getName}]" }
  puts "OPEN NETS routed"
}
