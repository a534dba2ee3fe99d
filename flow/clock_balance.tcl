# BRANCH BALANCING
# The tree builder balances the sinks of each gate's own tree and the gates as sinks of the tree above,
# but not one gate's tree against another's. Every branch (the registers below one gate, or those on the
# tree above the gates) is raised here to the latest branch's insertion at the slow corner, by a chain of
# buffers in front of its gate, or in front of the registers themselves on the tree above the gates.
source flow/clock_branches.tcl

set chain_index 0
set stage_delay {}
set block [ord::get_db_block]

# The tree builder's cells are legalized and fixed first, so that legalizing the chain stages later moves
# only the stages and logic: in run 010 the first legalizing also moved leaf buffers, which spread the
# registers of one branch by up to 0.3 ns.
detailed_placement
set fixed [fix_tree]
estimate_parasitics -placement
set target [branch_table "before balancing" [core_branches]]
bulk_stages $target
balance_branches $target
branch_table "after balancing" [core_branches]

# Legalizing the stacked chain stages moves them and their neighbours, which shifted some branches by up to
# 1.1 ns in run 010. The stages are therefore fixed once legal as well, and the branches are balanced
# again against the same target until no stage changes.
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_placement
  incr fixed [fix_tree]
  estimate_parasitics -placement
  branch_table "after legalizing, pass $pass" [core_branches]
  if {![balance_branches $target]} break
}
puts "CLOCK BALANCE $chain_index delay stages added, target [format %.3f $target] ns, $fixed tree cells fixed"
