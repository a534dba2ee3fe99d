# PAD ORDER
# West and east, south to north; south and north, west to east. Each forwarded clock sits in the middle
# of its edge, inside that edge's core supply pair, and tag_data[k] faces llr_data[k].
set tag_low  [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "tag_data\[$bit\]"}]
set tag_high [lmap bit {12 13 14 15 16 17 18 19 20 21 22 23} {string cat "tag_data\[$bit\]"}]
set llr_low  [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "llr_data\[$bit\]"}]
set llr_high [lmap bit {12 13 14 15 16 17 18 19 20 21 22 23} {string cat "llr_data\[$bit\]"}]
set pad_rows [dict create \
  IO_WEST  [concat $tag_low u_pad_vss_w {tag_kind[0]} tag_clk {tag_kind[1]} u_pad_vdd_w $tag_high] \
  IO_EAST  [concat $llr_low u_pad_vss_e llr_sof llr_clk llr_valid u_pad_vdd_e $llr_high] \
  IO_SOUTH {tck tms tdi tdo u_pad_vdd_s core_clk u_pad_vss_s trst_n rst_n test_mode scan_en} \
  IO_NORTH {u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n1 u_pad_iovss_n1
            u_pad_iovdd_n2 u_pad_iovss_n2 u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovdd_n3 u_pad_iovss_n3}]
set pad_counts {IO_WEST 29 IO_EAST 29 IO_SOUTH 11 IO_NORTH 12}

# A signal pad is the pad cell whose pad pin is on the port's net.
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { fail "port $port is missing" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      return [[$iterm getInst] getName]
    }
  }
  fail "port $port reaches no pad cell"
}

set placed {}
dict for {row entries} $pad_rows {
  if {[llength $entries] != [dict get $pad_counts $row]} { fail "$row lists [llength $entries] pads" }
  set names {}
  foreach entry $entries {
    if {[string match u_pad_* $entry]} {
      if {[$block findInst $entry] eq "NULL"} { fail "supply pad $entry is missing" }
      lappend names $entry
    } else {
      lappend names [pad_of $entry]
    }
  }
  dict set pad_rows $row $names
  lappend placed {*}$names
}
foreach inst [$block getInsts] {
  if {[$inst isPad] && [lsearch -exact $placed [$inst getName]] < 0} {
    fail "pad [$inst getName] has no place in the ring"
  }
}

# PAD RING
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_HEIGHT)
make_fake_io_site -name IOLibCSite -width $::env(IO_CORNER) -height $::env(IO_CORNER)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(BONDPAD_SIZE) + $::env(SEALRING_OFFSET)}]

dict for {row names} $pad_rows {
  place_pads -row $row {*}$names
}
place_corners sg13g2_Corner
foreach row [dict keys $pad_rows] {
  place_io_fill -row $row {*}$::env(IO_FILLERS)
}
connect_by_abutment
# place_bondpad looks pads up by name pattern, which bus-like names defeat, so the pads go straight to
# the placer behind it.
set bond_offset [list 5.0 [expr {-1.0 * $::env(BONDPAD_SIZE)}]]
pad::place_bondpads [pad::find_master bondpad_70x70] [lmap name $placed {$block findInst $name}] R0 \
  [ord::microns_to_dbu [lindex $bond_offset 0]] [ord::microns_to_dbu [lindex $bond_offset 1]]
remove_io_rows
