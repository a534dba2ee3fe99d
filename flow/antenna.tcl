# ANTENNA REPAIR AFTER DETAILED ROUTING
# Diodes first, in rounds, each only while a net still breaks the rule and only while the last round
# took the count down: runs 016 and 017 spent one to two further routes of about ten minutes each on a
# count that stayed at 3 or 1. A net that diodes do not clear then gets a guard buffer
# (ANTENNA_GUARD_CELL) beside each gate pin that breaks the rule: the pin's metal then charges the
# guard's larger gate (sg13g2_buf_8: 0.7254 um2 against 0.2262 um2 at a sg13g2_mux2_1 input), which
# takes the ratio below the limit, and the short new net to the old gate breaks nothing. In every such
# run the diodes, all the router's choices, never reached the gate's Metal2 piece (run 016's lag[164],
# run 017's lag[160] at 297.10 against 200); on run 016's ECO database the guard cleared the net with
# +6.87 ns of setup left (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets
# and the antenna net'). A pin with less than ANTENNA_GUARD_SLACK of setup gets no guard, and the log
# says so.

# Each gate pin that breaks the rule in a check_antennas report, with its net.
proc antenna_violations {report} {
  set violations {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} { fail "antenna report $report: a violation outside any pin: $line" }
      if {[lsearch -exact $violations [list $net $pin]] < 0} { lappend violations [list $net $pin] }
    }
  }
  close $file
  return $violations
}

# The wires of every net of the given instances go, so that the incremental global route and the
# detailed router route them again.
proc antenna_unroute {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}

proc antenna_guard {report route_args} {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set violations [antenna_violations $report]
  if {![llength $violations]} { fail "antenna report $report names no pin, but check_antennas counts nets" }
  set planned {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} { fail "antenna guard: no single pin $pin_name" }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $::env(ANTENNA_GUARD_SLACK)} {
      puts [format "ANTENNA no guard at %s (net %s): setup slack %.3f ns below %s ns" $pin_name $net_name \
        $slack $::env(ANTENNA_GUARD_SLACK)]
      continue
    }
    lappend planned [list $net_name $pin_name $pin]
  }
  if {![llength $planned]} { return 0 }
  remove_fillers
  global_route -start_incremental
  set guards {}
  foreach item $planned {
    lassign $item net_name pin_name pin
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} { fail "antenna guard: no instance for $pin_name" }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL"} { fail "antenna guard: no pin [file tail $pin_name] on [$inst getName]" }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ANTENNA_GUARD_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
      -buffer_name antenna_guard -net_name antenna_guard_net
    # The guard is the driver of the pin's new net.
    set guard NULL
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { set guard [$driver getInst] }
    }
    if {$guard eq "NULL" || [[$guard getMaster] getName] ne $::env(ANTENNA_GUARD_CELL)} {
      fail "antenna guard: no $::env(ANTENNA_GUARD_CELL) drives $pin_name after insert_buffer"
    }
    puts "ANTENNA guard [$guard getName] ($::env(ANTENNA_GUARD_CELL)) in front of $pin_name on $net_name"
    lappend guards $guard
  }
  # Only the guards move: every other placed cell is locked while the placer legalizes them, so that no
  # routed cell leaves its wires.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $guards $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  antenna_unroute $guards
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_args
  return [llength $guards]
}

# rounds: the most diode rounds; count: the nets over the rule before them.
proc antenna_diode_rounds {rounds route_args count} {
  for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
    set next [check_antennas]
    puts "ANTENNA diode round $round: $count nets before, $next after"
    if {$next >= $count} {
      set count $next
      break
    }
    set count $next
  }
  return $count
}

# The route around a guard can break the rule on neighbouring nets (run 020's trial: lag[160] cleared,
# three other nets over the rule after the guard's route), so up to two diode rounds follow the guards.
# report: the file for the last check's report.
proc repair_antenna_rounds {rounds route_args report} {
  set count [antenna_diode_rounds $rounds $route_args [check_antennas]]
  if {$count > 0} {
    # check_antennas keeps writing to the last file that it was given, so this report is read at once.
    check_antennas -report_file $report.before_guard
    set guards [antenna_guard $report.before_guard $route_args]
    set count [check_antennas]
    puts "ANTENNA $guards guard buffers: $count nets after"
    set count [antenna_diode_rounds 2 $route_args $count]
  }
  check_antennas -report_file $report
  return $count
}
