# EXTRACTION RESTORED ON UNCHANGED NETS
# The round times every net that it changes on placement estimates, and every other net on sign-off's
# extraction (flow/eco.tcl). A repair that tries a change and takes it back leaves that net estimated as
# well, with the same pins and cells as before, and the estimate can be far off: on run 022's first-round
# result the pad net of tag_data[21] (about 1,000 um from its pad to u_core.u_link.capture_data[21])
# extracts at 0.131 pF, and after repair_timing -hold had tried a cell on it and taken it back, the
# estimate read 0.260 pF. The capture register's hold then read +0.121 ns at fast where the extraction
# gives -0.132 ns at slow, so the repair left it, and sign-off of the round's result read -0.1298 ns there.
#
# restore_extraction reads sign-off's SPEF again for every net whose pins and cells are those of the
# round's start, and estimates the others again, so that the round's view after each repair is the
# extraction wherever the round has changed nothing. before (cell name to master and location) and
# pins_before (net name to its pins) are the round's start, taken in flow/eco.tcl. Reading a SPEF drops
# every earlier parasitic of its corner, hence the estimates again afterwards.
proc restore_extraction {label} {
  global before pins_before
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set moved $name 1
    }
  }
  set kept {}
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set same [expr {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]}]
    if {$same} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set same 0; break }
      }
    }
    if {$same} { lappend kept $name } else { lappend changed $name }
  }
  set dir $::env(BUILD_DIR)/restore_$::env(ECO_OUT)
  file mkdir $dir
  set list [open $dir/nets.txt w]
  puts $list [join $kept \n]
  close $list
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    if {[catch {exec python3 -B flow/spef_subset.py $dir/nets.txt $::env(ECO_SPEF)/$name.spef $dir/$name.spef} msg]} {
      fail "SPEF subset for corner $corner: $msg"
    }
    puts $msg
    read_spef -corner $corner $dir/$name.spef
  }
  set missing 0
  foreach name $changed {
    # OpenDB's names carry the escapes that get_nets needs for brackets.
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { incr missing; continue }
    est::estimate_parasitic_net $net
  }
  if {$missing} { fail "$missing changed nets not found for their estimate ($label)" }
  puts [format "ECO RESTORE %s: %d nets on the extraction, %d estimated" $label [llength $kept] [llength $changed]]
}

# ELECTRICAL MEND
# repair_design judges each net on its own Steiner estimate, which the routes can exceed several times:
# on run 022's result _44005_ (sg13g2_nor3_2, two loads about 350 um south of it) extracts at 0.269 pF
# of wire, the estimate of its Steiner tree at a third of that, so that repair_design left a slew of
# 2.67 ns at slow against 2.51 ns in both rounds, and sign-off found it at four pins. Each net that still
# has a pin over its slew or capacitance limit on the round's view, with the extraction restored, gets a
# buffer (ELECTRICAL_MEND_CELL) beside its driver that takes every load, so that the long wire hangs on
# the buffer. Pins on the board side of the pads (nets with a port), whose slew sign-off does not judge,
# are left alone; a core-side pad pin is not: u_pad_test_mode/p2c reads 1.264 ns against the pad's 1.2 ns
# (the fourth of the four pins of runs 022 and 024, and the one left in run 025's sign-off). A buffer for a
# net that a pad drives stands at the nearest point of the core.
proc mend_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    # The report prints names without the escapes that get_pins needs for brackets.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { fail "electrical mend: pin $name of the report not found" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    dict set nets [$net getName] $net
  }
  set core [[ord::get_db_block] getCoreArea]
  set index 0
  foreach {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} continue
    lassign [[$driver getInst] getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $::env(ELECTRICAL_MEND_CELL) -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name electrical_mend_$::env(ECO_OUT)_$index -net_name electrical_mend_$::env(ECO_OUT)_${index}_net
    puts "ELECTRICAL MEND $name: [llength $loads] loads behind $::env(ELECTRICAL_MEND_CELL)"
    incr index
  }
  puts "ELECTRICAL MEND $index nets"
}
