# CLOCK BRANCHES
# Branches of core_clk, their insertion tables and the chain stages that balance them; the tree stage
# (flow/clock_balance.tcl) and the ECO stage (flow/eco_clocks.tcl) use them.

proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return root }
    set inst [$driver getInst]
    if {[$inst isPad]} { return root }
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return root
}

# Registers on the tree above the gates form one branch for each leaf net, named after its first register,
# so that a branch keeps its name once a chain drives it.
proc core_branches {} {
  set branches {}
  set leaves {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set sink [list $iterm [get_property $pin arrival_max_rise] $pin]
    set branch [branch_of $iterm]
    if {$branch eq "root"} {
      dict lappend leaves [[$iterm getNet] getName] $sink
    } else {
      dict lappend branches $branch $sink
    }
  }
  foreach sinks [dict values $leaves] {
    set first [lindex [lsort [lmap sink $sinks {[lindex $sink 0] getName /}]] 0]
    dict set branches "root [string map {/CLK {}} $first]" $sinks
  }
  return $branches
}

proc macro_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  return $arrivals
}

proc branch_table {title branches} {
  set latest 0.0
  set earliest 1e9
  puts "CLOCK BRANCHES $title"
  dict for {branch sinks} $branches {
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "  %-58s %5d %7.3f %7.3f" $branch [llength $sinks] $low $high]
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
  }
  puts [format "CLOCK core_clk registers %.3f to %.3f ns at slow, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
  set macros [macro_arrivals]
  puts [format "CLOCK core_clk macro clock pins %.3f to %.3f ns at slow (%d pins)" [tcl::mathfunc::min {*}$macros] \
    [tcl::mathfunc::max {*}$macros] [llength $macros]]
  return $latest
}

# A chain stage is added in front of the given pins, which the new buffer then drives.
proc add_stage {pins {cell ""} {prefix clock_delay}} {
  global chain_index
  if {$cell eq ""} { set cell $::env(CLOCK_DELAY_CELL) }
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  lassign [[$iterm getInst] getLocation] x y
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  incr chain_index
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list [expr {double($x) / $um}] [expr {double($y) / $um}]] \
    -buffer_name ${prefix}_$chain_index -net_name ${prefix}_net_$chain_index
}

# The pins in front of which a branch is delayed: its gate's clock input, or the registers of a leaf net
# on the tree above the gates.
proc delay_points {branch sinks} {
  if {![string match "root *" $branch]} {
    return [list [list [sta::find_pin "$branch/CLK"]]]
  }
  # A leaf buffer that drives only this branch's registers is delayed as a whole: a weak chain stage
  # in front of the registers themselves spread their arrivals by 0.45 ns in a trial.
  set net [[lindex $sinks 0 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![[$driver getInst] isPad] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == [llength $sinks] + 1} {
    return [list [list [sta::find_pin "[[$driver getInst] getName]/A"]]]
  }
  return [list [lmap sink $sinks {lindex $sink 2}]]
}

# The chain stages in front of a branch's delay point, nearest the point first.
proc chain_of {branch sinks} {
  set pin [lindex [delay_points $branch $sinks] 0 0]
  set stages {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} break
    lappend stages [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $stages
}

# BULK STAGES
# With CLOCK_BULK_CELL set (a list of cells, slowest first, with their delays at slow in CLOCK_BULK_DELAY),
# a branch whose shortfall exceeds one bulk stage and the fine remainder first gets as many stages of each
# delay cell as fit, in front of a single delay point (a gate's clock input or
# a leaf buffer's input), and the chain of CLOCK_DELAY_CELL stages then closes the remainder. In run 013
# the balancing chains were 1,579 sg13g2_buf_2 stages of about 0.13 ns at slow, ungated, and the clock
# network was 9.99 of 11.69 mW at idle; sg13g2_dlygate4sd3_1 gives about 0.58 ns at slow for about twice
# the switching energy of one sg13g2_buf_2 stage (the kit's slow Liberty, at its smallest load), so the
# same delay takes about a quarter of the stages and half the energy. Bulk stages are named clock_bulk_*,
# so that the fine balancing rounds neither count nor remove them.
proc bulk_stages {target} {
  if {![info exists ::env(CLOCK_BULK_CELL)] || $::env(CLOCK_BULK_CELL) eq ""} { return 0 }
  set added 0
  dict for {branch sinks} [core_branches] {
    set points [delay_points $branch $sinks]
    if {[llength $points] != 1 || [llength [lindex $points 0]] != 1} continue
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set shortfall [expr {$target - $high}]
    foreach cell $::env(CLOCK_BULK_CELL) delay $::env(CLOCK_BULK_DELAY) {
      set count [expr {int(floor(($shortfall - $::env(CLOCK_BULK_REMAINDER)) / $delay))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        add_stage [lindex $points 0] $cell clock_bulk
        incr added
      }
      if {$count > 0} { set shortfall [expr {$shortfall - $count * $delay}] }
    }
  }
  puts "CLOCK BULK $added stages of $::env(CLOCK_BULK_CELL)"
  estimate_parasitics -placement
  return $added
}

# Each branch gets the number of stages that its shortfall needs at the delay that its last stages gave,
# starting from one stage, and loses stages where it lies late by more than one. A few rounds bring
# every branch within the tolerance of the target.
proc balance_branches {target} {
  global stage_delay
  set previous {}
  set changes 0
  for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set added 0
    set removed {}
    dict for {branch sinks} [core_branches] {
      set high [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
      set shortfall [expr {$target - $high}]
      if {[dict exists $previous $branch]} {
        lassign [dict get $previous $branch] last_high last_stages
        if {$last_stages != 0 && abs($high - $last_high) > 0.005} {
          dict set stage_delay $branch [expr {($high - $last_high) / $last_stages}]
        }
      }
      set delay [expr {[dict exists $stage_delay $branch] ? [dict get $stage_delay $branch] : 0.0}]
      if {$shortfall < -$::env(CLOCK_BALANCE_TOLERANCE) && $delay > 0} {
        set chain [chain_of $branch $sinks]
        set count [expr {min([llength $chain], int(floor(-$shortfall / $delay)))}]
        if {$count > 0} {
          lappend removed {*}[lrange $chain 0 [expr {$count - 1}]]
          dict set previous $branch [list $high [expr {-$count}]]
        }
        continue
      }
      if {$shortfall <= $::env(CLOCK_BALANCE_TOLERANCE)} continue
      set stages 1
      if {$delay > 0} {
        set stages [expr {int(floor($shortfall / $delay + 0.5))}]
        if {$stages * $delay - $shortfall > $::env(CLOCK_BALANCE_TOLERANCE)} { incr stages -1 }
        if {$stages < 1} continue
      }
      dict set previous $branch [list $high $stages]
      foreach pins [delay_points $branch $sinks] {
        for {set stage 0} {$stage < $stages} {incr stage} {
          add_stage $pins
          incr added
        }
      }
    }
    if {[llength $removed]} {
      foreach inst $removed { $inst setPlacementStatus PLACED }
      # remove_buffers with an empty or unmatched list strips every buffer, the clock tree too.
      set cells [get_cells [lmap inst $removed {$inst getName}]]
      if {[llength $cells] != [llength $removed]} { fail "[llength $removed] chain stages to remove, [llength $cells] found by name" }
      remove_buffers {*}$cells
    }
    puts "CLOCK BALANCE round $round: $added stages added, [llength $removed] removed"
    incr changes [expr {$added + [llength $removed]}]
    if {!$added && ![llength $removed]} break
    estimate_parasitics -placement
  }
  return $changes
}

# Every cell of the tree that is placed and not yet fixed: gates, the tree builder's buffers and chain stages.
proc fix_tree {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isPad] || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [[$inst getMaster] getName]
    set output [expr {$master eq $::env(CLOCK_GATE_CELL) ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[string match clock_delay_* [$inst getName]] || [string match clock_bulk_* [$inst getName]] || [[$output getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  return $fixed
}

