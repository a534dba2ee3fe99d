# CLOCK BALANCE ON THE EXTRACTED TREE
# The tree stage balances the gated branches of core_clk on placement parasitics, to within 0.05 ns of
# the latest branch (0.394 ns of skew at the end of run 017's tree stage). On sign-off's extraction of
# run 017's final database the branches' latest registers spread from 3.919 to 4.423 ns at slow, and the
# skew was 0.587 ns (check-clocks): the estimate's error differs from branch to branch. This step reads
# every branch's insertion on sign-off's extraction, which the ECO round has loaded, and moves each branch
# toward the median of the branches' latest registers: a branch early by more than ECO_CLOCK_TOLERANCE
# gets CLOCK_DELAY_CELL stages in front of its gate (or its leaf buffer), and a late one loses chain
# stages that drive nothing else, nearest its gate first, as long as the removal does not overshoot.
# New stages sit at their gate and are legalized with the round's other new cells; the round's repairs
# then time against the moved clocks.

# Delay of a chain stage at slow on the loaded parasitics.
proc eco_stage_delay {inst} {
  set input [get_property [sta::find_pin "[$inst getName]/A"] arrival_max_rise]
  set output [get_property [sta::find_pin "[$inst getName]/X"] arrival_max_rise]
  return [expr {$output - $input}]
}

# Chain stages in front of a branch's delay point, nearest first, up to the first that drives more than
# one pin.
proc eco_sole_chain {branch sinks} {
  set stages {}
  foreach inst [chain_of $branch $sinks] {
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend stages $inst
  }
  return $stages
}

proc eco_branch_highs {branches} {
  set highs {}
  dict for {branch sinks} $branches {
    dict set highs $branch [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  }
  return $highs
}

# Nets of a chain stage, by name.
proc eco_stage_nets {inst} {
  set nets {}
  foreach term {A X} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} { lappend nets [$net getName] }
  }
  return $nets
}

# The global router's own bookkeeping of a net whose pins change during an incremental session stops on
# chain stages that come out (and on a stage added in front of a leaf buffer): GRT-0703 ("No segment was
# found in the routing that connects to the pin position") in trials on run 017's routed database. The
# balancing therefore changes the tree outside any incremental session, with the timing read after each
# change, and then hands the changed nets to one session of their own: reconnecting a load pin marks its
# net for routing, and the session's end routes them before any timing is read again.
proc eco_route_nets {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set marked 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $net
      incr marked
      break
    }
  }
  global_route -end_incremental
  puts "ECO CLOCK $marked changed nets routed globally"
}

proc eco_balance_clocks {} {
  global chain_index
  set tolerance $::env(ECO_CLOCK_TOLERANCE)
  set branches [core_branches]
  branch_table "on the extracted tree, before ECO balancing" $branches
  set highs [eco_branch_highs $branches]
  set sorted [lsort -real [dict values $highs]]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]
  # The first stage of a branch without a chain is taken at the median delay of the existing chain
  # stages; each branch then learns its own from what its stages gave.
  set delays {}
  dict for {branch sinks} $branches {
    foreach inst [eco_sole_chain $branch $sinks] { lappend delays [eco_stage_delay $inst] }
  }
  if {![llength $delays]} { fail "ECO clock balance: no chain stage on the tree" }
  set delays [lsort -real $delays]
  set stage_default [lindex $delays [expr {[llength $delays] / 2}]]
  puts [format "ECO CLOCK target %.3f ns (median of %d branches), %d chain stages of median delay %.3f ns" \
    $target [llength $sorted] [llength $delays] $stage_default]
  set added_total 0
  set removed_total 0
  set learned {}
  set changed_nets {}
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set added 0
    set removed {}
    set branches [core_branches]
    set highs [eco_branch_highs $branches]
    dict for {branch sinks} $branches {
      set high [dict get $highs $branch]
      set shortfall [expr {$target - $high}]
      if {$shortfall < -$tolerance} {
        set taken 0.0
        foreach inst [eco_sole_chain $branch $sinks] {
          set delay [eco_stage_delay $inst]
          if {$taken + $delay > -$shortfall + $tolerance} break
          set taken [expr {$taken + $delay}]
          lappend removed $inst
        }
        continue
      }
      if {$shortfall <= $tolerance} continue
      set points [delay_points $branch $sinks]
      if {[llength $points] != 1 || [llength [lindex $points 0]] != 1} continue
      set delay [expr {[dict exists $learned $branch] ? [dict get $learned $branch] : $stage_default}]
      set stages [expr {int(floor($shortfall / $delay + 0.5))}]
      if {$stages * $delay - $shortfall > $tolerance} { incr stages -1 }
      if {$stages < 1} continue
      set point [sta::sta_to_db_pin [lindex $points 0 0]]
      for {set stage 0} {$stage < $stages} {incr stage} {
        add_stage [lindex $points 0]
        set stage_inst [[[$point getNet] getFirstOutput] getInst]
        lappend changed_nets {*}[eco_stage_nets $stage_inst]
        incr added
      }
      # What the stages gave, read at once from the same registers.
      set after_high [tcl::mathfunc::max {*}[lmap sink $sinks {get_property [lindex $sink 2] arrival_max_rise}]]
      if {$after_high - $high > 0.005} {
        dict set learned $branch [expr {($after_high - $high) / $stages}]
      }
    }
    if {[llength $removed]} {
      foreach inst $removed {
        $inst setPlacementStatus PLACED
        lappend changed_nets {*}[eco_stage_nets $inst]
      }
      # remove_buffers with an empty or unmatched list strips every buffer, the clock tree too.
      set cells [get_cells [lmap inst $removed {$inst getName}]]
      if {[llength $cells] != [llength $removed]} { fail "[llength $removed] chain stages to remove, [llength $cells] found by name" }
      remove_buffers {*}$cells
    }
    puts "ECO CLOCK round $round: $added stages added, [llength $removed] removed"
    incr added_total $added
    incr removed_total [llength $removed]
    if {!$added && ![llength $removed]} break
  }
  if {[llength $changed_nets]} { eco_route_nets $changed_nets }
  branch_table "on the extracted tree, after ECO balancing" [core_branches]
  puts "ECO CLOCK $added_total stages added, $removed_total removed"
}
