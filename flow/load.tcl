# Hold and setup are repaired at both corners, so every stage loads both.
proc read_libraries {} {
  foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source $::env(RC_TCL)
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
  write_verilog $::env(BUILD_DIR)/$name.v
}

# ELECTRICAL REPAIR
# Slew and capacitance are repaired with a margin, so that sign-off's extraction, the typical corner
# (which the flow does not load) and later timing repair leave no item. Run 009 repaired with none and
# sign-off found 207 slew and 59 capacitance pins at slow, and SRAM data inputs over 0.476 ns at typical.
proc repair_electrical {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# SETUP REPAIR WITHOUT REBUFFER CHAINS
# repair_timing strings rebuffer cells in series on some paths and then fails on them: after the tree in
# run 008 it left 325 such links, 65 of them between the loop filter's step register and track_p[4]
# (8 ns of buffer delay). Each rebuffer whose only load is another rebuffer is removed, and a second
# pass repairs with sizing, pin swaps and cloning only. On run 008's tree that took setup from -2.63 to
# -0.91 ns by the removal and to -0.77 ns (TNS -80.6 to -19.8 ns) by the second pass, in 63 s.
proc rebuffer_chain_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]]} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$next getName]] && [string match sg13g2_buf_* [[$next getMaster] getName]]} {
      lappend links [$inst getName]
    }
  }
  return $links
}

# estimate is the command that renews the parasitics after the removal; empty leaves that to the resizer,
# which renews the nets that it changed (global routes and the ECO's extracted parasitics). options go to
# both repair_timing calls (the ECO round gives -skip_pin_swap and -skip_buffer_removal).
set grt_session 0
proc repair_setup {margin {estimate ""} {options {}}} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) {*}$options
  set links [rebuffer_chain_links]
  # Inside an incremental global route (the ECO round) no buffer comes out: the router merges the routes
  # of the two nets, and where a net has none that reaches the pin (a rebuffer that the same repair made,
  # or a cell that the removal's legalizing moved) it stops with GRT-0703, as in run 030's first round.
  if {$::grt_session} {
    puts "REBUFFER [llength $links] chain links kept inside the incremental global route"
    return
  }
  puts "REBUFFER [llength $links] chain links removed"
  if {[llength $links]} {
    # remove_buffers with an empty or unmatched list strips every buffer, the clock tree too.
    set cells [get_cells $links]
    if {[llength $cells] != [llength $links]} { fail "[llength $links] rebuffer links, [llength $cells] found by name" }
    remove_buffers {*}$cells
    if {$estimate ne ""} { {*}$estimate }
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -skip_buffering {*}$options
  }
}

# HOLD MEND
# repair_timing -hold gives up on some endpoints with RSZ-0064 although their setup slack would take the
# delay: after run 012's tree the TAP's MBIST request synchronizer kept -0.75 ns of hold at slow with
# 5.98 ns of setup slack at the same pin (its crossing is bounded by a maximum delay, while shift mode
# times hold from tck's same edge against core_clk's 4.5 ns insertion). Each endpoint that still misses
# hold at either corner gets one delay cell on its data pin per pass, beside its register, while the
# pin's setup slack at every corner keeps HOLD_MEND_SETUP ns for the cell. estimate is the command that
# renews the parasitics after each pass; empty leaves the new nets without parasitics (the ECO round).
proc mend_hold {margin {estimate ""}} {
  set block [ord::get_db_block]
  set index 0
  # insert_buffer appends a number of its own to the name (hold_mend_0 became hold_mend_043288 in run
  # 016's tree stage), which expr reads as an invalid octal number; scan reads it as decimal.
  foreach inst [$block getInsts] {
    if {[regexp {^hold_mend_([0-9]+)$} [$inst getName] -> n]} { set index [expr {max($index, [scan $n %d] + 1)}] }
  }
  set added 0
  for {set pass 1} {$pass <= $::env(HOLD_MEND_PASSES)} {incr pass} {
    # The endpoints are taken from the paths first: a setup query renews the timing and frees the paths.
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {get_property $path endpoint}]
    set pins {}
    foreach pin $ends {
      # Output ports are the board's; only register and macro pins take a cell.
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {[get_property $pin slack_max] < $::env(HOLD_MEND_SETUP)} continue
      lappend pins $pin
    }
    if {![llength $pins]} break
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -buffer_cell $::env(HOLD_MEND_CELL) -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_mend_$index -net_name hold_mend_${index}_net
      incr index
      incr added
    }
    if {$estimate ne ""} { {*}$estimate }
    puts "HOLD MEND pass $pass: [llength $pins] pins"
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
  puts "HOLD MEND $added delay cells; $left endpoints still below 0 ns"
}
