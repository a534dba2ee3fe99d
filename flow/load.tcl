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
# which renews the nets that it changed (global routes and the ECO's extracted parasitics).
proc repair_setup {margin {estimate ""}} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
  set links [rebuffer_chain_links]
  puts "REBUFFER [llength $links] chain links removed"
  if {[llength $links]} {
    # remove_buffers with an empty or unmatched list strips every buffer, the clock tree too.
    set cells [get_cells $links]
    if {[llength $cells] != [llength $links]} { fail "[llength $links] rebuffer links, [llength $cells] found by name" }
    remove_buffers {*}$cells
    if {$estimate ne ""} { {*}$estimate }
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -skip_buffering
  }
}
