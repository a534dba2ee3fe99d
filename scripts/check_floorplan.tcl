# Targets from the specification and the floorplan note.
set target_utilization 0.52
# Outline at RTL freeze (the specification's die-area goal).
set die_width_um   2652
set die_height_um  3020
set core_width_um  1871.52
set core_height_um 2237.76
set die_area_max   8009040
set keepout_size       300
set least_channel      100
set least_edge         40
set top_signal_layer   Metal5
set planned_rows {
  {MX event2 event3}
  {MX hist0  event0}
  {R0 hist1  event1}
  {R0 event4 event5}
}
set edge_ports {
  west  {tag_clk tag_kind* tag_data*}
  east  {llr_clk llr_valid llr_sof llr_data*}
  south {core_clk rst_n test_mode scan_en tck tms tdi trst_n tdo}
}
set edge_pad_counts {west 29 east 29 south 11 north 12}

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set um [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "  ok    $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}
proc um {value} {
  global um
  return [expr {$value / $um}]
}
proc overlap {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]

# SETTINGS
puts "settings"
check [expr {$::env(KEEPOUT_SIZE) == $keepout_size}] "keep-out size $::env(KEEPOUT_SIZE) um"
check [expr {$::env(MACRO_CHANNEL) >= $least_channel}] "macro channel setting $::env(MACRO_CHANNEL) um"
check [expr {$::env(MACRO_EDGE) >= $least_edge}] "macro edge setting $::env(MACRO_EDGE) um"
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] "top signal layer setting $::env(MAX_ROUTING_LAYER)"

# OUTLINE
puts "outline"
set die_w [um [$die dx]]
set die_h [um [$die dy]]
check [expr {abs($die_w - $die_width_um) < 0.01 && abs($die_h - $die_height_um) < 0.01}] \
  [format "die %.2f x %.2f um, frozen %.0f x %.0f um" $die_w $die_h $die_width_um $die_height_um]
check [expr {$die_w * $die_h <= $die_area_max}] [format "die area %.0f um2, at most %.0f um2" [expr {$die_w * $die_h}] $die_area_max]
check [expr {abs($core_ux - $core_lx - $core_width_um) < 0.01 && abs($core_uy - $core_ly - $core_height_um) < 0.01}] \
  [format "core %.2f x %.2f um, frozen %.2f x %.2f um" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_width_um $core_height_um]

# UTILIZATION
puts "utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly) - $keepout_size ** 2)}]
# The outline is fixed, so later cells (clock gates, scan, trees, repair) raise the utilization from the
# freeze's 52%; run 009 ended at 58.8%, and 62% leaves the placer and the router room.
check [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + 0.10}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), 52%% at freeze, at most 62%%" \
    [expr {100 * $utilization}] $cell_area $macro_area]

# KEEP-OUT
puts "keep-out"
set keepout [list [expr {$core_ux - $keepout_size}] [expr {$core_uy - $keepout_size}] $core_ux $core_uy]
# The same square in database units, so that a cell abutting it does not count as inside.
set keepout_dbu [list [expr {[$core xMax] - round($keepout_size * $um)}] [expr {[$core yMax] - round($keepout_size * $um)}] \
  [$core xMax] [$core yMax]]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [um [$box xMin]] <= [lindex $keepout 0] + 0.01
      && [um [$box yMin]] <= [lindex $keepout 1] + 0.01 && [um [$box xMax]] >= $core_ux - 0.01 && [um [$box yMax]] >= $core_uy - 0.01} {
    set covered 1
  }
}
check $covered "hard placement blockage over the northeast [format %.0f $keepout_size] um square"
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$keepout_dbu]} {
    lappend intruders [$inst getName]
  }
}
check [expr {[llength $intruders] == 0}] "no instance in the keep-out [lrange $intruders 0 4]"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= [lindex $keepout 0] + 0.01 && [um [$box yMin]] <= [lindex $keepout 1] + 0.01
      && [um [$box xMax]] >= $core_ux - 0.01 && [um [$box yMax]] >= $core_uy - 0.01} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 && [lsearch -exact $blocked_layers [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
check [expr {[llength $open_layers] == 0}] "routing blockage on every routing layer $open_layers"
set grid_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {*}$keepout_dbu]} {
        incr grid_shapes
      }
    }
  }
}
check [expr {$grid_shapes == 0}] "no power grid shape in the keep-out ($grid_shapes found)"

# PADS
puts "pads"
# A pad belongs to the die edge nearest to its centre.
proc edge_of {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set pad_edges {}
foreach inst [$block getInsts] {
  if {![$inst isPad]} continue
  set class [[$inst getMaster] getType]
  if {$class in {PAD_SPACER}} continue
  dict lappend pad_edges [edge_of $inst] $inst
}
dict for {edge count} $edge_pad_counts {
  set found [expr {[dict exists $pad_edges $edge] ? [llength [dict get $pad_edges $edge]] : 0}]
  check [expr {$found == $count}] "$found pads on the $edge edge, planned $count"
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set planned ""
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set planned $edge }
    }
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} { set pad [$iterm getInst] }
  }
  if {$pad eq ""} {
    check 0 "port $port has a pad"
    incr misplaced
  } elseif {[edge_of $pad] ne $planned} {
    check 0 "port $port is on the [edge_of $pad] edge, planned $planned"
    incr misplaced
  }
}
check [expr {$misplaced == 0}] "every signal pad on its planned edge"
set io_supply_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    lappend io_supply_edges [edge_of $inst]
  }
}
check [expr {[llength $io_supply_edges] == 8 && [lsort -unique $io_supply_edges] eq "north"}] \
  "I/O supply pads [llength $io_supply_edges], all on the north edge"
foreach {edge names} {west {u_pad_vdd_w u_pad_vss_w} east {u_pad_vdd_e u_pad_vss_e} south {u_pad_vdd_s u_pad_vss_s}
                      north {u_pad_vdd_n0 u_pad_vdd_n1 u_pad_vss_n0 u_pad_vss_n1}} {
  foreach name $names {
    set inst [$block findInst $name]
    check [expr {$inst ne "NULL" && [edge_of $inst] eq $edge}] "core supply pad $name on the $edge edge"
  }
}

# MACROS
puts "macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set by_row [lsort -real -index 1 [lmap inst $macros {list $inst [um [[$inst getBBox] yMin]]}]]
check [expr {[llength $macros] == 8}] "[llength $macros] macros"
set row_index 0
set columns {}
foreach {west east} [lmap item $by_row {lindex $item 0}] {
  lassign [lindex $planned_rows $row_index] orientation west_unit east_unit
  incr row_index
  if {[um [[$west getBBox] xMin]] > [um [[$east getBBox] xMin]]} { lassign [list $east $west] west east }
  foreach inst [list $west $east] unit [list $west_unit $east_unit] {
    set name [$inst getName]
    check [string match "*u_$unit\[./\]u_macro" $name] "row $row_index holds $unit ($name)"
    check [expr {[$inst getOrient] eq $orientation}] "$unit is [$inst getOrient], planned $orientation"
  }
  check [expr {abs([um [[$west getBBox] yMin]] - [um [[$east getBBox] yMin]]) < 0.01}] "row $row_index is level"
  set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  check [expr {$channel >= $least_channel}] [format "row %d channel %.2f um" $row_index $channel]
  set west_edge [expr {[um [[$west getBBox] xMin]] - $core_lx}]
  set east_edge [expr {$core_ux - [um [[$east getBBox] xMax]]}]
  check [expr {$west_edge >= $least_edge && $east_edge >= $least_edge}] \
    [format "row %d edge channels %.2f and %.2f um" $row_index $west_edge $east_edge]
}
set south_edge [expr {[lindex $by_row 0 1] - $core_ly}]
check [expr {$south_edge >= $least_edge}] [format "row 1 to the south core edge %.2f um" $south_edge]
set top [um [[[lindex $by_row end 0] getBBox] yMax]]
set clearance [expr {[lindex $keepout 1] - $top}]
check [expr {$clearance >= $least_edge}] [format "row 4 ends %.2f um below the keep-out" $clearance]

# SIGNAL LAYERS
# The specification routes signals on Metal1 to Metal5. The signal ports are the kit's bond pads on
# TopMetal2, so this check, not signoff's routing check, holds that every routed signal and clock wire
# of the core stays at or below Metal5.
puts "signal layers"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
check [expr {[$block getMaxRoutingLayer] <= $top_level}] "routing layers of the database end at level [$block getMaxRoutingLayer]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
  }
}
check [expr {$high_wires == 0}] "no signal or clock wire above $top_signal_layer ($high_wires segments found)"

# SCAN
puts "scan"
set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$master findMTerm GCLK] eq "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# SCAN CHAINS
# Each chain is followed from its tag_data pad through its scan-in gate, scan inputs and repair buffers to
# its tail buffer before the llr_data mux.
puts "scan chains"
set max_chains 24
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {[string match *u_scan_tail [$inst getName]]} {
      lappend sinks [list tail $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match g_scan_head_* [$inst getName]] && $pin eq "A")} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[scan_sinks $output] }
    }
  }
  return $sinks
}
proc clock_pad {inst} {
  global pad_of_net
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  set visited {}
  set pad none
  while {$net ne "NULL"} {
    if {[dict exists $pad_of_net [$net getName]]} {
      lassign [dict get $pad_of_net [$net getName]] pad polarity
      set inverted [expr {$inverted ^ $polarity}]
      break
    }
    lappend visited [list [$net getName] $inverted]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    if {[$driver isPad]} {
      set pad [$driver getName]
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
    set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  foreach item $visited {
    lassign $item name depth
    dict set pad_of_net $name [list $pad [expr {$inverted ^ $depth}]]
  }
  return "$pad[expr {$inverted ? " falling" : ""}]"
}
set pad_of_net {}
set chained {}
set chain_count 0
set lengths {}
for {set k 0} {$k < $max_chains} {incr k} {
  set pad [$block findInst u_pad_tag_data_$k]
  if {$pad eq "NULL"} continue
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  set broken ""
  while {!$ended && $broken eq ""} {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set tails [lsearch -all -inline -index 0 $sinks tail]
    if {[llength $flops] + [llength $tails] != 1} {
      set broken "[llength $flops] scan inputs and [llength $tails] tails after [expr {$last eq "" ? "the pad" : [$last getName]}]"
      break
    }
    if {[llength $tails]} {
      set tail [lindex $tails 0 1]
      if {![regexp {g_scan\\?\[(\d+)\\?\]} [$tail getName] -> tail_k] || $tail_k != $k} {
        set broken "ends on [$tail getName], not on chain $k's tail"
      }
      set ended 1
      break
    }
    set last [lindex $flops 0 1]
    if {[dict exists $chained $last]} {
      set broken "[$last getName] is in two chains"
      break
    }
    dict set chained $last $k
    dict set clocks [clock_pad $last] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$length == 0 && $broken ne ""} continue
  incr chain_count
  check [expr {$broken eq ""}] "chain $k from tag_data\[$k\] to llr_data\[$k\]: $length flops [expr {$broken eq "" ? "" : "broken: $broken"}]"
  check [expr {[dict size $clocks] == 1}] "chain $k in one clock domain ([dict keys $clocks])"
  check [expr {$last ne "" && ![string match $::env(SYNC_FIRST_STAGE) [$last getName]] && ![string match $::env(RESET_FIRST_STAGE) [$last getName]]}] \
    "chain $k does not end on a synchronizer's first stage ([expr {$last eq "" ? "" : [$last getName]}])"
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
}
check [expr {$chain_count > 0 && $chain_count <= $max_chains}] "$chain_count scan chains, at most $max_chains"
check [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops in a chain"
dict for {clock values} $lengths {
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  set even [expr {([tcl::mathop::+ {*}$values] + [llength $values] - 1) / [llength $values]}]
  check [expr {$longest <= $even + 2}] "chains of $clock balanced: lengths $shortest to $longest, even share $even"
}

if {$failures} {
  puts "FAIL: $failures floorplan checks failed on $::env(ODB)"
  exit 1
}
puts "PASS: floorplan, pads, macros, keep-out, layers, scan flops and chains as planned in $::env(ODB)"
