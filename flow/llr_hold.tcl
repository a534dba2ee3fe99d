# LLR OUTPUT HOLD
# The LLR outputs' hold is timed here, at the fast corner alone, on sign-off's extraction of the ECO
# stage's database, and each output short of LLR_HOLD_MARGIN gets a delay cell in front of the first cell
# of its path. The flow's other sessions load both corners, in which the forwarded llr_clk takes slow
# delays up to its divider at the fast corner too, so the flow SDC leaves this hold out (constraints/flow.sdc)
# and no repair saw it: in run 033 the last of the four delay cells of llr_data[15] was an sg13g2_buf_2,
# resized where it drives the long wire to its pad, and sign-off read -0.048 ns of output hold there at fast.
#
# LLR_HOLD_IN is the stage read, LLR_HOLD_OUT the stage written, LLR_HOLD_SPEF sign-off's fast SPEF of
# LLR_HOLD_IN. The mission-mode SDC is sign-off's own (constraints/func.sdc) with 5% of early and late
# derating, as sign-off times; mbist mode times these outputs the same way. With no output short of the
# margin the input is written unchanged, and LLR_HOLD_REPORT gets each output's slack either way.
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
set build $::env(BUILD_DIR)
read_db $build/$::env(LLR_HOLD_IN).odb
# The tree is built, so the SDC propagates every clock (constraints/common.tcl).
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {![file exists $::env(LLR_HOLD_SPEF)]} { fail "no fast SPEF of $::env(LLR_HOLD_IN): $::env(LLR_HOLD_SPEF)" }
read_spef $::env(LLR_HOLD_SPEF)
source $::env(RC_TCL)
# New nets are estimated; every other net keeps the extraction.
est::set_parasitics_src placement
set block [ord::get_db_block]
set margin $::env(LLR_HOLD_MARGIN)

proc port_slack {port} {
  set paths [find_timing_paths -path_delay min -to [get_ports $port]]
  if {![llength $paths]} { fail "no hold path to $port" }
  return [get_property [lindex $paths 0] slack]
}

# The first cell of an output's path: from the pad's core-side pin back through buffers and delay cells
# (one input, A) to the cell whose driver is not one, which is the register's load.
proc path_head {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set core_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    set pin [[$iterm getInst] findITerm c2p]
    if {$pin ne "NULL"} { set core_pin $pin }
  }
  if {$core_pin eq "NULL"} { fail "no pad with a c2p pin on $port" }
  set load $core_pin
  for {set step 0} {$step < 16} {incr step} {
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL"} { fail "no driver in front of [[$load getInst] getName] on the path of $port" }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {![string match sg13g2_dlygate* $name] && ![string match sg13g2_buf_* $name]} { return $load }
    set load [[$driver getInst] findITerm A]
    if {$load eq "NULL"} { fail "no A pin on [[$driver getInst] getName]" }
  }
  fail "the path of $port holds over 16 buffers"
}

set ports [lsort -dictionary [lmap port [get_ports {llr_valid llr_sof llr_data[*]}] {get_full_name $port}]]
if {[llength $ports] != 26} { fail "[llength $ports] LLR outputs, 26 expected" }
set report [open $::env(LLR_HOLD_REPORT) w]
puts $report "LLR output hold at fast, sign-off's extraction of $::env(LLR_HOLD_IN), 5% derating, margin $margin ns"
set before {}
foreach port $ports {
  set slack [port_slack $port]
  dict set before $port $slack
  puts $report [format "%-14s %8.4f ns" $port $slack]
}
set worst [tcl::mathfunc::min {*}[dict values $before]]
puts [format "LLR HOLD %s worst %.4f ns at fast" $::env(LLR_HOLD_IN) $worst]

if {$worst >= $margin} {
  close $report
  puts "LLR HOLD 0 delay cells"
  write_db $build/$::env(LLR_HOLD_OUT).odb
  write_verilog $build/$::env(LLR_HOLD_OUT).v
  exit 0
}

# The incremental global route starts before the first change, so that it follows every net that the
# delay cells split.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# Fillers come out first, as in the ECO round; locked, they stayed and left no site for the new cells.
remove_fillers
global_route -start_incremental
set old_insts [dict create]
foreach inst [$block getInsts] { dict set old_insts [$inst getName] 1 }
set index 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set short {}
  foreach port $ports {
    if {[port_slack $port] < $margin} { lappend short $port }
  }
  if {![llength $short]} break
  foreach port $short {
    set head [path_head $port]
    set pin [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]]
    # The cell stands beside the register that drives the path, where the net is short.
    lassign [[[[$head getNet] getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(LLR_HOLD_CELL) -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name llr_hold_$index -net_name llr_hold_${index}_net
    puts $report [format "pass %d: %s at %s" $pass $::env(LLR_HOLD_CELL) [get_full_name $pin]]
    incr index
  }
}
puts $report "after $index delay cells:"
foreach port $ports {
  set slack [port_slack $port]
  puts $report [format "%-14s %8.4f ns" $port $slack]
  if {$slack < $margin} { fail "$port still at $slack ns of hold after four passes" }
}
close $report
# insert_buffer appends a number of its own to each name, so the new cells are the ones that were not there.
set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} { lappend moved [$inst getName] }
}
if {[llength $moved] != $index} { fail "$index delay cells inserted, [llength $moved] new cells found" }
puts "LLR HOLD [llength $moved] delay cells"

# PLACEMENT AND ROUTES
# The new cells are legalized with every other cell locked, and the nets that they split lose their wires
# and are routed again, as in the ECO round.
foreach inst [$block getInsts] {
  if {[$inst getName] ni $moved && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# A cell with no free site in the default search is placed again with the other standard cells free to
# move, as in the ECO round (flow/eco.tcl).
if {[catch {detailed_placement} message]} {
  if {![string match DPL-* $message]} { error $message }
  puts "LLR HOLD legalizing failed ($message); again with the other standard cells free to move"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![$inst isPad]} { $inst setPlacementStatus PLACED }
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![$inst isPad]} { $inst setPlacementStatus PLACED }
}
set touched 0
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "LLR HOLD $touched nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(LLR_HOLD_OUT).rpt
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc $build/reports/$::env(LLR_HOLD_OUT)_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route {*}$route_args
source flow/open_nets.tcl
route_open_nets $route_args
source flow/antenna.tcl
repair_antenna_rounds 4 $route_args $build/reports/$::env(LLR_HOLD_OUT)_antenna.rpt
write_db $build/$::env(LLR_HOLD_OUT).odb
write_verilog $build/$::env(LLR_HOLD_OUT).v
