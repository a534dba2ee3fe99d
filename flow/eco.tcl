source flow/load.tcl

# One ECO round on a routed database: ECO_IN is the stage read, ECO_OUT the stage written, and ECO_SPEF the
# folder of sign-off's parasitics of ECO_IN, one SPEF per corner. flow/eco_rounds.sh runs the rounds.
load_stage $::env(BUILD_DIR)/$::env(ECO_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# PARASITICS
# The round repairs against sign-off's own extraction, one SPEF per corner, so that it sees the
# capacitance and via resistance that sign-off times with.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_SPEF)/$name.spef
  if {![file exists $spef]} { fail "no parasitics for corner $corner: $spef" }
  read_spef -corner $corner $spef
}
# Nets that the round makes or changes are timed on placement estimates (flow/rc.tcl's layer RC), every
# other net on the extraction. With no estimate source set, the resizer left the nets of its new cells
# without parasitics, so that they were timed with pin capacitance alone: run 019's round read -0.353 ns
# where sign-off's extraction of its result read -1.0385 ns, at a hold-repair delay cell whose 139 fF net
# took 1.462 ns. With the source set, each net that a repair, insert_buffer or remove_buffers changes is
# estimated again at once (a trial on run 019's routed database: a delay cell inserted about 1,000 um from
# its load got 273 fF of wire at once, and timing with every net extracted read the same -0.8130 ns as before).
est::set_parasitics_src placement
proc slack_line {label} {
  puts [format "ECO %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
slack_line "$::env(ECO_IN) extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/${out}_electrical_before.txt

# A measuring run only reads the stage's timing on sign-off's extraction.
if {[info exists ::env(ECO_MEASURE)]} {
  set figures [open $::env(ECO_MEASURE) w]
  puts $figures [format "%.4f %.4f %.4f %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $figures
  exit 0
}

# REPAIR
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
remove_fillers

# Clock branches balanced on sign-off's extraction before the repairs, which then time against the moved
# clocks (flow/eco_clocks.tcl, which routes its own changes globally).
source flow/clock_branches.tcl
source flow/eco_clocks.tcl
if {$::env(ECO_CLOCK_BALANCE)} {
  eco_balance_clocks
  slack_line "after clock balance"
}

global_route -start_incremental
set grt_session 1
# Delay cells that an earlier round put on a tag input for hold, where the capture register now misses
# setup, come out before repair, which places them again against the constraints as they are now.
source flow/eco_tag_hold.tcl
set hold_chains [tag_hold_chains $block]
if {[llength $hold_chains]} {
  puts "ECO [llength $hold_chains] delay cells taken off tag inputs that miss setup"
  remove_buffers {*}$hold_chains
}

# Synthesis leaves one tie cell for each constant, with up to 2,311 loads across the die: each load gets a
# tie cell beside it. A round after the first finds every tie cell with one load and leaves them.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  lassign $tie tie_master tie_port
  set shared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst findITerm $tie_port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 2} { incr shared }
  }
  if {$shared} { repair_tie_fanout -separation 2 [join $tie /] }
}
repair_electrical
# After each repair the nets that it left as they were are timed on the extraction again, and the ones
# that it changed on estimates (flow/eco_restore.tcl).
source flow/eco_restore.tcl
restore_extraction "after repair_design"
mend_electrical
slack_line "after repair_design"
# No pin swaps: a swap reconnects a net, which then loses its extracted wire for the placement estimate,
# and the long nets that the swaps reach read up to three times low there (run 022's first round swapped
# the load pins of _27266_, 184 fF extracted, and read +0.018 ns where sign-off's extraction of its result
# read -0.292 ns on that net's path). Run 023, the same round with -skip_pin_swap, read -0.1032 ns.
# Nor does it add cells: on run 035's routed database the first round's setup repair took the worst slack
# from -1.812 to -1.538 ns with new buffers, 13 of which (rebuffer cells among them) found no free site with
# the cells around them locked. A wider search then stopped the incremental global route with GRT-0183 on a
# net in the event buffer's queue logic (x 1,815 to 1,915 um, y 737 to 1,164 um), and with the cells around
# them free to move, the incremental global route of the 1,560 nets touched ran over 30 minutes in maze
# routing and was stopped. Setup repair here therefore only sizes cells (no buffering, no gate cloning).
# With the extraction restored, a pass's result can read worse than the pass saw it; a further pass then
# repairs on the restored view, up to ECO_SETUP_PASSES passes, while each raises the worst setup slack.
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
  repair_setup 0 "" {-skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning}
  restore_extraction "after setup repair pass $pass"
  set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
  slack_line "after setup repair pass $pass"
  if {$setup_now >= 0 || $setup_now <= $setup_before + 0.001} break
  set setup_before $setup_now
}
slack_line "after setup repair"
# Hold repair the same way, up to ECO_HOLD_PASSES passes while each raises the worst hold slack on the
# restored view: run 025's first pass read +0.050 ns in its own view and -0.108 ns once restored.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  slack_line "after hold repair pass $pass"
  restore_extraction "after hold repair pass $pass"
  set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
  slack_line "after hold repair pass $pass, extraction restored"
  if {$hold_now >= 0 || $hold_now <= $hold_before + 0.001} break
  set hold_before $hold_now
}
# No estimate command: the estimate source set above renews the nets of each delay cell as it goes in.
# With the extraction restored, the mend sees the endpoints that hold repair left on a wrong estimate. On
# the extraction the round's setup figure is close to sign-off's (run 025: +0.024 ns in the round, +0.0296
# ns on the extraction of its result), so the mend here asks ECO_HOLD_MEND_SETUP ns of setup slack at a
# pin, less than the tree stage's HOLD_MEND_SETUP on estimates: run 025's first round left
# u_core.u_regs.reg_hold[2]/D at -0.061 ns of hold with 1.491 ns of setup slack, which 1.5 ns refused.
set ::env(HOLD_MEND_SETUP) $::env(ECO_HOLD_MEND_SETUP)
mend_hold 0.0
slack_line "after hold mend"
restore_extraction "after hold mend"
slack_line "after hold mend, extraction restored"

# Only new and resized cells move: every other cell is locked while the placer legalizes.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
# With every other cell locked, the default search (500 sites across, 100 rows up and down) can find no
# free site: run 035's first round stopped with DPL-0036 on 13 of its 866 new and resized cells (rebuffer
# cells of its setup repair among them). A search of 1,000 x 500 um then moved one cell 784 um, and the
# incremental global route stopped with GRT-0183 (heap underflow in the maze route). A failure is
# therefore taken up by a pass with the other standard cells free to move as well, within the default
# search; the cells that it moves lose their wires below like the new ones. Any other failure stops the round.
if {[catch {detailed_placement} message]} {
  if {![string match DPL-* $message]} { error $message }
  puts "ECO legalizing failed ($message); again with the other standard cells free to move"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![$inst isPad]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![$inst isPad]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, resized or moved cells, and nets whose pins changed, lose their wires and are routed again.
set touched 0
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || ![dict exists $pins_before $name]} continue
  if {[dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO $changed cells new, resized or moved; $touched nets rerouted"
set grt_session 0
global_route -end_incremental -congestion_report_file $reports/congestion_$out.rpt
filler_placement $::env(FILL_CELLS)
global_connect
set route_args [list -output_drc $reports/${out}_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route {*}$route_args
source flow/open_nets.tcl
route_open_nets $route_args

# ANTENNAS
# Rerouted nets can break the antenna rule again; diodes go in as after the first detailed route, up to
# four rounds while each takes the count down, then guard buffers for what the diodes leave
# (flow/antenna.tcl). Run 017's round went from 33 nets to 3, 3, 1 and 1 and left lag[160].
source flow/antenna.tcl
repair_antenna_rounds 4 $route_args $reports/${out}_antenna.rpt

# The database is written before any extraction, which would drop the router's patches.
save_stage $out
