set odb_file [expr {[info exists ::env(PINOUT_ODB)] ? $::env(PINOUT_ODB) : "$::env(BUILD_DIR)/final.odb"}]
set rst_file [expr {[info exists ::env(PINOUT_RST)] ? $::env(PINOUT_RST) : "doc/pinout.rst"}]

proc fail {message} {
  puts "FAIL pinout: $message"
  exit 1
}

if {![file readable $odb_file]} {
  fail "$odb_file is missing"
}
read_db $odb_file
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# FUNCTIONS BY MODE
# One row per port pattern: func, shift, mbist and jtag. CHAIN stands for the scan chain that a tag_data
# or llr_data pad carries in shift mode, traced from the database below.
set functions {
  tag_clk       {"tag link clock, 96 MHz from the TDC" "shift clock of the tag_clk chains, 20 MHz"
                 "held low (may run)" "held low"}
  tag_kind*     {"word kind, on tag_clk" "not used" "ignored" "not used"}
  tag_data*     {"word data, on tag_clk" "CHAIN" "ignored" "not used"}
  llr_clk       {"core_clk / 2 (57.6 MHz), forwarded" "not used, toggles" "core_clk / 2" "static"}
  llr_valid     {"LLR word valid" "not used, toggles" "low after the symbol in flight" "static"}
  llr_sof       {"first word of a symbol" "not used, toggles" "low after the symbol in flight" "static"}
  llr_data*     {"LLR word data" "CHAIN" "low after the symbol in flight" "static"}
  core_clk      {"core clock, 115.2 MHz" "shift clock of the core_clk chains, 20 MHz"
                 "core clock, 115.2 MHz (March at speed)" "held low"}
  rst_n         {"chip reset, active low" "held high" "held high (low ends a run)" "not used"}
  test_mode     {"low" "high" "low" "low"}
  scan_en       {"low" "high to shift, low to capture" "low" "low"}
  tck           {"JTAG clock, up to 10 MHz" "shift clock of the tck chains, 20 MHz"
                 "JTAG clock (MBIST_START, MBIST_STATUS)" "JTAG clock, up to 10 MHz"}
  tms           {"JTAG mode select" "not used" "JTAG mode select" "JTAG mode select"}
  tdi           {"JTAG data in" "not used" "JTAG data in" "JTAG data in"}
  trst_n        {"TAP reset, active low" "held high" "TAP reset (a run goes on)" "TAP reset, active low"}
  tdo           {"JTAG data out, on the falling edge of tck" "not used, may drive" "JTAG data out" "JTAG data out"}
  VDD           {"core supply, 1.2 V" "core supply" "core supply" "core supply"}
  VSS           {"core ground" "core ground" "core ground" "core ground"}
  IOVDD         {"pad ring supply, 3.3 V" "pad ring supply" "pad ring supply" "pad ring supply"}
  IOVSS         {"pad ring ground" "pad ring ground" "pad ring ground" "pad ring ground"}
}

# SCAN CHAINS
# Chain k runs from the core side of the tag_data[k] pad, through its head gate, scan inputs and repair
# buffers, to the tail buffer in front of the llr_data[k] mux.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {[string match *u_scan_tail [$inst getName]]} {
      lappend sinks [list tail $inst]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || ([string match g_scan_head_* [$inst getName]] && $pin eq "A")} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[scan_sinks $output] }
    }
  }
  return $sinks
}

# The pad that clocks a flop, through buffers, inverters and clock gates.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver [$driver getInst]
    if {[$driver isPad]} {
      set port [[[$driver findITerm pad] getNet] getName]
      return [expr {$inverted ? "$port falling edge" : $port}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv* $master]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]] getNet]
  }
  fail "no clock pad found for [$inst getName]"
}

set chain_text {}
for {set k 0} {[$block findInst u_pad_tag_data_$k] ne "NULL"} {incr k} {
  set net [[[$block findInst u_pad_tag_data_$k] findITerm p2c] getNet]
  set length 0
  set clock ""
  while 1 {
    set sinks [scan_sinks $net]
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set tails [lsearch -all -inline -index 0 $sinks tail]
    if {[llength $flops] + [llength $tails] != 1} {
      if {$length == 0} break
      fail "chain $k splits or ends after $length flops"
    }
    if {[llength $tails]} {
      set tail [lindex $tails 0 1]
      if {![regexp {g_scan\\?\[(\d+)\\?\]} [$tail getName] -> tail_k] || $tail_k != $k} {
        fail "chain $k ends on [$tail getName]"
      }
      break
    }
    set flop [lindex $flops 0 1]
    if {$clock eq ""} { set clock [clock_source $flop] }
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$length > 0} {
    dict set chain_text tag_data\[$k\] "scan in of chain $k ($clock, $length flops)"
    dict set chain_text llr_data\[$k\] "scan out of chain $k"
  }
}
if {[dict size $chain_text] == 0} {
  fail "no scan chain found from any tag_data pad"
}

# PADS AND BOND PADS
# A pad belongs to the die edge nearest to its centre. Positions are the bond pad centres.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPad] || [$master getType] eq "PAD_SPACER"} continue
  set cell [$master getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]

  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    fail "[$inst getName] has no bond pad"
  }
  set bond_box [$bond getBBox]
  set bond_size [format "%g x %g" [expr {[[$bond getMaster] getWidth] / $um}] [expr {[[$bond getMaster] getHeight] / $um}]]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $um}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $um}]

  set pad_iterm [$inst findITerm pad]
  if {$pad_iterm ne "NULL" && [$pad_iterm getNet] ne "NULL"} {
    set signal [[$pad_iterm getNet] getName]
    set bterm [$block findBTerm $signal]
    if {$bterm eq "NULL"} {
      fail "[$inst getName] drives $signal, which is no port"
    }
    set direction [string tolower [$bterm getIoType]]
    if {[$master findMTerm c2p_en] ne "NULL"} { append direction ", tri-state" }
  } else {
    set signal [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} $cell]
    set direction [expr {[string match *ss $cell] ? "ground" : "supply"}]
  }
  set drive [expr {[regexp {(\d+)mA$} $cell -> milliamps] ? "$milliamps mA" : "none"}]

  set modes ""
  dict for {pattern texts} $functions {
    if {[string match $pattern $signal]} {
      set modes $texts
      break
    }
  }
  if {$modes eq ""} {
    fail "no function is given for $signal"
  }
  set modes [lmap text $modes {
    expr {$text ne "CHAIN" ? $text : ([dict exists $chain_text $signal] ? [dict get $chain_text $signal] : "not used")}
  }]
  set position [expr {$side in {west east} ? $bond_y : $bond_x}]
  lappend rows [list $side $position $cell $bond_x $bond_y $signal $direction $drive {*}$modes]
}

# TABLES
set out [open $rst_file w]
puts $out ".. Generated by scripts/pinout.tcl from [file tail $odb_file]; rerun make pinout instead of editing."
puts $out ""
puts $out "Bulkhead-PPM pinout"
puts $out "==================="
puts $out ""
puts $out [format "The die is %g x %g um with %d pads. Each pad cell has a %s um bond pad on its outer side, and\
  the coordinates are the bond pad's centre in um from the die's southwest corner. Pads are numbered from the south end\
  on the west and east edges and from the west end on the south and north edges." \
  [expr {[$die dx] / $um}] [expr {[$die dy] / $um}] [llength $rows] $bond_size]
foreach side {west east south north} {
  set side_rows [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]]
  if {[llength $side_rows] == 0} continue
  set title "[string totitle $side] edge ([llength $side_rows] pads)"
  puts $out ""
  puts $out $title
  puts $out [string repeat - [string length $title]]
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  set header {"order" "pad cell" "x" "y" "signal" "direction" "drive" "func" "shift" "mbist" "jtag"}
  puts $out "   * - [lindex $header 0]"
  foreach item [lrange $header 1 end] { puts $out "     - $item" }
  set order 0
  foreach row $side_rows {
    lassign $row - - cell x y signal direction drive func shift mbist jtag
    incr order
    puts $out "   * - $order"
    foreach item [list $cell [format %.1f $x] [format %.1f $y] "``$signal``" $direction $drive $func $shift $mbist $jtag] {
      puts $out "     - $item"
    }
  }
}
close $out
puts "pinout: [llength $rows] pads, [expr {[dict size $chain_text] / 2}] scan chains, written to $rst_file"
