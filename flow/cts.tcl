source flow/load.tcl
load_stage $::env(BUILD_DIR)/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GATE CLONES
source flow/clock_gates.tcl
detailed_placement
estimate_parasitics -placement

# CLOCK TREES
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold at most eight sinks.
set cts_args {}
if {[info exists ::env(CTS_SINK_BUF)] && $::env(CTS_SINK_BUF) ne ""} { lappend cts_args -sink_clustering_buffer $::env(CTS_SINK_BUF) }
if {[info exists ::env(CTS_TREE_BUF)] && $::env(CTS_TREE_BUF) ne ""} { lappend cts_args -tree_buf $::env(CTS_TREE_BUF) }
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFFERS) {*}$cts_args \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -repair_clock_nets
report_cts
source flow/clock_split.tcl
split_wide_clock_nets $::env(CLOCK_FANOUT_MAX)
if {$::env(CLOCK_LEAF_SPAN) > 0} {
  if {$::env(CLOCK_LEAF_CLONE)} {
    clone_long_leaf_nets $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_FANOUT_MAX)
  } else {
    source flow/clock_branches.tcl
    split_long_leaf_nets $::env(CLOCK_LEAF_SPAN) $::env(CLOCK_LEAF_CELL) $::env(CLOCK_FANOUT_MAX) $::env(CLOCK_LEAF_BRANCH)
  }
}

# TAG CAPTURE BRANCH
# The 26 registers that capture the tag link sit at their pads on a branch of two buffers, so that their
# clock arrives well inside the link's 0.8 ns hold margin. The tree built above serves the rest of tag_clk.
set block [ord::get_db_block]
set pad [$block findInst u_pad_tag_clk]
set pad_net [[$pad findITerm p2c] getNet]
set captures {}
foreach inst [$block getInsts] {
  if {[string match $::env(TAG_CAPTURE_FLOPS) [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend captures [list $y $inst $x]
  }
}
if {[llength $captures] != 26} { fail "[llength $captures] tag capture registers found, 26 expected" }
set old_nets {}
foreach item $captures {
  dict set old_nets [[[lindex $item 1] findITerm CLK] getNet] 1
}

proc add_clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

set xs [lsort -integer [lmap item $captures {lindex $item 2}]]
set root_x [lindex $xs [expr {[llength $xs] / 2}]]
set ys [lsort -integer [lmap item $captures {lindex $item 0}]]
set root_y [lindex $ys [expr {[llength $ys] / 2}]]
set root_net [add_clock_buffer $block $::env(CTS_ROOT_BUF) tag_capture_root $pad_net $root_x $root_y]
set leaf 0
set sorted [lsort -integer -index 0 $captures]
for {set first 0} {$first < [llength $sorted]} {incr first $::env(CTS_CLUSTER_SIZE)} {
  set cluster [lrange $sorted $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]]
  set ys [lmap item $cluster {lindex $item 0}]
  set leaf_y [lindex $ys [expr {[llength $ys] / 2}]]
  set leaf_net [add_clock_buffer $block sg13g2_buf_8 tag_capture_leaf_$leaf $root_net $root_x $leaf_y]
  foreach item $cluster {
    set clock_pin [[lindex $item 1] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  incr leaf
}

# Tree buffers left without a load go, from the leaves up. The resizer removes them, since deleting
# them straight from the database left the timer with stale pins.
for {set round 0} {$round < 8} {incr round} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      lappend unloaded [$inst getName]
    }
  }
  if {![llength $unloaded]} break
  set cells [get_cells $unloaded]
  if {[llength $cells] != [llength $unloaded]} { fail "[llength $unloaded] unloaded tree buffers, [llength $cells] found by name" }
  remove_buffers {*}$cells
}
puts "TAG CAPTURE branch of [llength $captures] registers under $leaf leaf buffers"

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# BRANCH BALANCING
source flow/clock_balance.tcl

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_electrical
repair_setup $::env(CTS_SETUP_MARGIN) {estimate_parasitics -placement}

# BALANCE AFTER REPAIR
# Repair resizes registers and legalizing moves them, which in run 012 took most branches up to 0.1 ns
# past the balancing target (latest register 4.577 ns against 4.481 ns) and left the earliest branches
# behind (skew 0.405 ns). The branches are raised once more to the latest one, and the new stages fixed
# once legal, before hold is repaired.
set target [branch_table "after setup repair" [core_branches]]
balance_branches $target
detailed_placement
incr fixed [fix_tree]
estimate_parasitics -placement

# HOLD
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 15
mend_hold 0.0 {estimate_parasitics -placement}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
branch_table "after repair" [core_branches]

save_stage 4_cts
