# WIDE CLOCK NETS
# On run 016's final database sign-off counted a fanout of 16 against the kit's limit of 8 at seven root
# buffers of the tree builder (clkbuf_0_* of the estimator's sum_clk, of one sum_clk clone and of the
# search_clk clones 3 to 7), each driving 16 sg13g2_buf_16 of the next level. The tree builder does not
# hold its root's fanout to the limit. Every clock net that a buffer drives and that has more loads than
# the limit (antenna diodes not counted) has its loads split here by halving along the longer side of
# their bounding box until each group holds at most the limit, and each group gets a new buffer of the
# driver's cell at its centre. The new level adds one buffer delay to those branches, which the branch
# balancing that follows (flow/clock_balance.tcl) takes up.
proc split_group {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  # A split net's driver then drives one buffer for each group; a net of more than limit x limit loads
  # therefore needs a second round on the same driver.
  for {set round 1} {$round <= 3} {incr round} {
    set wide {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
      set driver NULL
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
          lappend loads $iterm
        }
      }
      if {$driver eq "NULL" || [llength $loads] <= $limit} continue
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      lappend wide [list $net $driver $loads]
    }
    if {![llength $wide]} break
    foreach item $wide {
      lassign $item net driver loads
      set items {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $x $y $iterm]
      }
      set groups [split_group $items $limit]
      puts "CLOCK SPLIT [$net getName]: [llength $loads] loads of [$driver getName] in [llength $groups] groups"
      foreach group $groups {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set name clkbuf_split_$added
        set inst [odb::dbInst_create $block [$driver getMaster] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set output [odb::dbNet_create $block clknet_split_$added]
        $output setSigType CLOCK
        [$inst findITerm X] connect $output
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $output
        }
        incr added
      }
      incr split
    }
  }
  puts "CLOCK SPLIT $split nets over a fanout of $limit split, $added buffers added"
}

# LONG LEAF NETS
# The tree builder's H-tree stops dividing a net's region once a part holds at most eight sinks, however
# large that part is, and its sink clustering made no leaf buffer on any register net (CTS-0100 "Leaf
# buffers 0" on each of the 174 nets of run 016): on nets of sparse registers, such as the tracker's gate
# clones, the last sg13g2_buf_16 drives registers up to 1,041 um away, and 190 clock pins came to 328 ps
# of slew at typical (run 016). With CLOCK_LEAF_SPAN above 0, each clock net that a buffer drives and whose
# register loads spread over more than CLOCK_LEAF_SPAN um in x or y has them split by halving until each
# group spans at most that much, and each group gets a CLOCK_LEAF_CELL at its centre. At 200 um, in a trial
# on run 016's placement, that took the slow clock pins over 150 ps from 542 to 314, but the skew at the end
# of the tree stage from 0.394 to 0.616 ns, because only the leaves that it splits gain a level and the
# branch balancing moves whole branches. The settings leave it off.
proc split_group_by_span {items span limit} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || (max($width, $height) <= $span && [llength $items] <= $limit)} { return [list $items] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group_by_span [lrange $sorted 0 [expr {$half - 1}]] $span $limit] \
    [split_group_by_span [lrange $sorted $half end] $span $limit]]
}

# Leaf nets of register loads that a buffer drives, each as {net driver loads}.
proc leaf_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      set name [[$inst getMaster] getName]
      if {$name eq $::env(ANTENNA_CELL)} continue
      if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* $name] || $name eq $::env(CLOCK_GATE_CELL)} { set leaf 0; break }
      lappend loads $iterm
    }
    if {!$leaf || $driver eq "NULL" || [llength $loads] < 2} continue
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lappend nets [list $net $driver $loads]
  }
  return $nets
}

proc leaf_groups {loads span_dbu limit} {
  set items {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  return [split_group_by_span $items $span_dbu $limit]
}

proc group_centre {group} {
  set xs [lmap entry $group {lindex $entry 0}]
  set ys [lmap entry $group {lindex $entry 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# With whole_branch (CLOCK_LEAF_BRANCH), every other leaf net below the same gate as a split one gets a
# CLOCK_LEAF_CELL in front of all its registers, so that the whole branch gains the level and the branch
# balancing, which moves whole branches, keeps its registers together. Leaves of the tree above the gates
# are branches of their own and get nothing.
proc split_long_leaf_nets {span cell limit {whole_branch 0}} {
  set block [ord::get_db_block]
  set span_dbu [expr {int($span * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { fail "no cell $cell for the leaf buffers" }
  set split 0
  set added 0
  set work {}
  set branches {}
  set leaves [leaf_nets]
  foreach item $leaves {
    lassign $item net driver loads
    set groups [leaf_groups $loads $span_dbu $limit]
    if {[llength $groups] < 2} continue
    lappend work [list $net $groups]
    set branch [branch_of [lindex $loads 0]]
    if {$branch ne "root"} { dict set branches $branch 1 }
  }
  set whole 0
  if {$whole_branch} {
    foreach item $leaves {
      lassign $item net driver loads
      if {![dict exists $branches [branch_of [lindex $loads 0]]]} continue
      if {[llength [leaf_groups $loads $span_dbu $limit]] >= 2} continue
      set group {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend group [list $x $y $iterm]
      }
      lappend work [list $net [list $group]]
      incr whole
    }
  }
  foreach item $work {
    lassign $item net groups
    foreach group $groups {
      set inst [odb::dbInst_create $block $master clkbuf_leaf_split_$added]
      $inst setLocation {*}[group_centre $group]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set output [odb::dbNet_create $block clknet_leaf_split_$added]
      $output setSigType CLOCK
      [$inst findITerm X] connect $output
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
  }
  set split [expr {[llength $work] - $whole}]
  puts "CLOCK LEAF SPLIT $split leaf nets spanning more than $span um split, $whole more in their [dict size $branches] branches buffered whole, $added $cell added"
}

# LEAF CLONES
# With CLOCK_LEAF_CLONE, a long leaf net's groups are driven instead by copies of its own driver, which
# share the driver's input net: the driver moves to the centre of the first group and each other group
# gets a copy at its centre, so that every register keeps its level in the tree and the branch's
# registers stay together in insertion. The input net gains a load for each copy and keeps to the fanout
# limit; a net whose input would exceed it is left as it is and counted. Cause of the clock-pin slew on
# run 019's final database: all 180 clock pins over 150 ps at typical hang on 42 leaf nets of the tree
# builder, each an sg13g2_buf_16 driving 5 to 13 registers over 370 to 1,822 um (half-perimeter).
proc clone_long_leaf_nets {span limit} {
  set block [ord::get_db_block]
  set span_dbu [expr {int($span * [$block getDbUnitsPerMicron])}]
  set cloned 0
  set added 0
  set left 0
  foreach item [leaf_nets] {
    lassign $item net driver loads
    set groups [leaf_groups $loads $span_dbu $limit]
    if {[llength $groups] < 2} continue
    set input [[$driver findITerm A] getNet]
    set input_loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} { incr input_loads }
    }
    if {$input_loads + [llength $groups] - 1 > $limit} {
      incr left
      continue
    }
    $driver setLocation {*}[group_centre [lindex $groups 0]]
    $driver setPlacementStatus PLACED
    foreach group [lrange $groups 1 end] {
      set inst [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_clone_$added]
      $inst setLocation {*}[group_centre $group]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set output [odb::dbNet_create $block clknet_leaf_clone_$added]
      $output setSigType CLOCK
      [$inst findITerm X] connect $output
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
    incr cloned
  }
  puts "CLOCK LEAF CLONE $cloned leaf nets spanning more than $span um given $added copies of their driver; $left left, their input net at the fanout limit"
}
