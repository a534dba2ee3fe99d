# Targets from the specification and the clocking note.
set capture_levels_max  2
set capture_latency_max 0.6
set clock_fanout_max    8
set target_utilization  0.52
set core_skew_max       0.40
set clock_slew_max      0.150
# The macros' clock is designed to arrive up to this much ahead of the registers' earliest, and never after
# their latest, so that the 6.56 ns read path gains what the write path can spare.
set macro_lead_max      0.60

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL: no parasitics in $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
}
set block [ord::get_db_block]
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

# UTILIZATION
# Cells and macros over the core, fillers and antenna diodes left out, and so are pads and the bond pads
# above them (LEF class COVER), which lie outside the core.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPad] || [string match COVER* [$master getType]] || [string match PAD* [$master getType]]} continue
  if {[string match sg13g2_fill_* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "UTILIZATION %.1f%% (%.0f um2 of cells and macros in a core of %.0f um2)" [expr {100 * $utilization}] \
  [expr {$cell_area / 1e6}] [expr {$core_area / 1e6}]]

# INSERTION DELAY AND SKEW
# Arrival of each clock at every register behind it, from the clock's port, at this corner. The macros'
# clock pins are counted apart from the registers.
set slew_worst 0.0
set slew_pin ""
foreach clock {core_clk tag_clk tck} {
  set arrivals {}
  set macro_arrivals {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_$edge]
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
      } else {
        lappend arrivals $arrival
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
    }
  }
  if {![llength $arrivals]} {
    check 0 "$clock reaches no register"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCK %s %s: %d registers, insertion %.3f to %.3f ns, skew %.3f ns" $clock $corner \
    [llength $arrivals] $earliest $latest $skew]
  if {$clock eq "core_clk"} {
    if {$corner eq "slow"} {
      check [expr {$skew <= $core_skew_max}] [format "core_clk skew %.3f ns at slow across %d registers (limit %.2f ns)" \
        $skew [llength $arrivals] $core_skew_max]
    } else {
      puts [format "  info  core_clk skew %.3f ns at %s across %d registers" $skew $corner [llength $arrivals]]
    }
    if {[llength $macro_arrivals]} {
      set macro_first [tcl::mathfunc::min {*}$macro_arrivals]
      set macro_last [tcl::mathfunc::max {*}$macro_arrivals]
      set figure [format "macro clock pins %.3f to %.3f ns, %.3f ns ahead of the registers' earliest at most" \
        $macro_first $macro_last [expr {$earliest - $macro_first}]]
      if {$corner eq "slow"} {
        check [expr {$macro_last <= $latest && $earliest - $macro_first <= $macro_lead_max}] \
          "$figure (lead limit $macro_lead_max ns, none after the registers' latest)"
      } else {
        puts "  info  $figure"
      }
    }
  }
}
set figure [format "clock-pin slew %.3f ns at %s, worst at %s" $slew_worst $corner $slew_pin]
if {$corner eq "typ"} {
  check [expr {$slew_worst <= $clock_slew_max}] "$figure (limit $clock_slew_max ns)"
} else {
  puts "  info  $figure"
}

# TAG CAPTURE BRANCH
# The registers that capture the tag link hang at most two buffers below the tag_clk pad.
proc stages_to_pad {inst} {
  set stages 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return -1 }
    if {[$driver isPad]} { return $stages }
    incr stages
    set input [expr {[string match *gcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return -1
}
set captures 0
set deepest 0
set latest 0.0
foreach inst [$block getInsts] {
  if {![string match $::env(TAG_CAPTURE_FLOPS) [$inst getName]]} continue
  incr captures
  set deepest [expr {max($deepest, [stages_to_pad $inst])}]
}
foreach pin [get_pins $::env(TAG_CAPTURE_FLOPS)/CLK] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
check [expr {$captures == 26}] "$captures tag capture registers"
check [expr {$deepest <= $capture_levels_max}] "tag capture branch: at most $deepest buffers below the pad (limit $capture_levels_max)"
# The data pads have the same cell as the clock pad, so the budget counts from the pad's core side.
set pad_arrival [get_property [get_pins u_pad_tag_clk/p2c] arrival_max_rise]
set branch [expr {$latest - $pad_arrival}]
set figures [format "%.3f ns below the pad, %.3f ns from the tag_clk pin" $branch $latest]
if {$corner eq "slow"} {
  check [expr {$branch <= $capture_latency_max}] "tag capture branch insertion $figures (limit $capture_latency_max ns)"
} else {
  puts "  info  tag capture branch insertion $figures"
}

if {$failures} {
  puts "FAIL: $failures clock checks failed on $::env(ODB) at the $corner corner"
  exit 1
}
puts "PASS: clock trees of $::env(ODB) at the $corner corner"
