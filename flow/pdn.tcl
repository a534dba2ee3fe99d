source flow/load.tcl
load_stage $::env(BUILD_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring joins the pad ring's core supply rails, which the ten core pads feed. TopMetal1 runs
# north-south and TopMetal2 west-east, VDD and VSS alternating every half pitch.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) \
  -spacings $::env(RING_SPACING) -core_offsets $::env(RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The rows beside the keep-out end on its west edge. A TopMetal1 strap that meets that edge is cut at the
# keep-out's south edge, and in run 007 the VSS rails of those rows reached their nearest strap 98 um
# away (6.7% static drop at the keep-out's west edge). The TopMetal1 straps are therefore set so that a
# VSS strap ends 8 um west of the keep-out and a VDD strap half a pitch further west.
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_x ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} { set keepout_x [$box xMin] }
}
if {$keepout_x eq ""} { fail "no keep-out blockage at the core's northeast corner" }
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
set vss_centre [expr {($keepout_x - [$core xMin]) / double($um) - 8.0 - $strap_width / 2.0}]
set tm1_offset [expr {fmod($vss_centre, $strap_pitch)}]
if {$tm1_offset < $strap_width} { set tm1_offset [expr {$tm1_offset + $strap_pitch}] }
set tm1_offset [expr {round($tm1_offset * 200) / 200.0}]
puts [format "STRAPS TopMetal1 offset %.3f um, keep-out west edge at %.2f um" $tm1_offset [expr {$keepout_x / double($um)}]]
foreach layer {TopMetal1 TopMetal2} offset [list $tm1_offset [expr {$strap_pitch / 5}]] {
  add_pdn_stripe -grid core_grid -layer $layer -width $strap_width -pitch $strap_pitch \
    -offset $offset -extend_to_core_ring
}

# ROW-END STRAPS
# A Metal1 rail that ends at a macro halo or at the keep-out is fed from one side only. In run 009 the
# channel rows between the macro columns began 87 um west of their first VSS strap, and the rail alone
# dropped 23 mV there (2.1% with the grid). Every rail end therefore gets a strap of each net within half
# a pitch, where its drop is no more than midway between two straps, and a TopMetal1 strap is added where
# the pattern has none. An added strap keeps 5 um from every other strap, because pdngen dropped one
# 2.6 um from a strap of its own net.
set reach [expr {round($strap_pitch * $um / 2)}]
proc serves {side end x1 x2} {
  set centre [expr {($x1 + $x2) / 2}]
  if {$side eq "west"} {
    return [expr {$x2 > $end && $centre <= $end + $::reach}]
  }
  return [expr {$x1 < $end && $centre >= $end - $::reach}]
}
set clearance [expr {5 * $um}]
set strap_dbu [expr {round($strap_width * $um)}]
set tm1_straps {}
set net_name VSS
for {set centre [expr {[$core xMin] + round($tm1_offset * $um)}]} {$centre < [$core xMax]} {incr centre [expr {round($strap_pitch * $um / 2)}]} {
  lappend tm1_straps [list $net_name [expr {$centre - $strap_dbu / 2}] [expr {$centre + $strap_dbu / 2}]]
  set net_name [expr {$net_name eq "VSS" ? "VDD" : "VSS"}]
}
set rail_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} { lappend rail_ends [list west [$box xMin]] }
  if {[$box xMax] < [$core xMax]} { lappend rail_ends [list east [$box xMax]] }
}
set rail_ends [lsort -unique $rail_ends]
set end_straps 0
foreach rail_end $rail_ends {
  lassign $rail_end side end
  foreach net_name {VSS VDD} {
    set served 0
    foreach strap $tm1_straps {
      lassign $strap strap_net x1 x2
      if {$strap_net eq $net_name && [serves $side $end $x1 $x2]} { set served 1 }
    }
    if {$served} continue
    set x1 [expr {$side eq "west" ? $end : $end - $strap_dbu}]
    set step [expr {$side eq "west" ? $um / 2 : -$um / 2}]
    set free 0
    while {!$free && abs($x1 + $strap_dbu / 2 - $end) <= $reach} {
      set free 1
      foreach strap $tm1_straps {
        lassign $strap strap_net sx1 sx2
        if {$x1 - $clearance < $sx2 && $x1 + $strap_dbu + $clearance > $sx1} { set free 0 }
      }
      if {!$free} { incr x1 $step }
    }
    if {!$free} { fail "no room for a $net_name strap within half a pitch of the $side rail end at [expr {$end / double($um)}] um" }
    lappend tm1_straps [list $net_name $x1 [expr {$x1 + $strap_dbu}]]
    set offset [expr {($x1 + $strap_dbu / 2 - [$core xMin]) / double($um)}]
    puts [format "ROW-END STRAP %s at %.2f um for the %s rail end at %.2f um" $net_name [expr {$x1 / double($um)}] $side [expr {$end / double($um)}]]
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset \
      -number_of_straps 1 -nets $net_name -extend_to_core_ring
    incr end_straps
  }
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The SRAM supply pins run north-south on Metal4, so Metal5 straps cross them and TopMetal1 lands on
# those. The straps count from the pin edge, which is south in R0 and north in MX.
set pitch $::env(M5_MACRO_PITCH)
set width $::env(M5_MACRO_WIDTH)
set first $::env(M5_MACRO_OFFSET)
set height [expr {[[[ord::get_db] findMaster $::env(SRAM_CELL)] getHeight] / double([$block getDbUnitsPerMicron])}]
set straps [expr {int(($height - $first - $width) / ($pitch / 2)) + 1}]
set mirrored_first [expr {$height - $first - $width - ($straps - 1) * $pitch / 2}]
foreach {orientation offset starts} [list R0 $first POWER MX $mirrored_first [expr {$straps % 2 ? "POWER" : "GROUND"}]] {
  define_pdn_grid -name sram_$orientation -macro -cells $::env(SRAM_CELL) -orient $orientation \
    -voltage_domains CORE -grid_over_boundary
  add_pdn_stripe -grid sram_$orientation -layer Metal5 -width $width -pitch $pitch -offset $offset -starts_with $starts
  add_pdn_connect -grid sram_$orientation -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orientation -layers {Metal5 TopMetal1}
}

pdngen

# NORTH AND SOUTH SUPPLY PADS
# pdngen links the ring to the pads only on the west and east sides. On the north and south sides the
# pad ring's VSS rail lies between the core and its VDD rail on TopMetal1, so VDD comes in on TopMetal2,
# which the VSS rail does not use, and VSS comes in on TopMetal1 across the outer VDD ring rail: the VSS
# straps under the pad run on to it, and links between the straps drop to the inner VSS ring rail through
# TopVia2 arrays.
set tech [[ord::get_db] getTech]

proc pin_boxes {inst pin layer} {
  set box [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
      set x1 [expr {[$box xMin] + [$shape xMin]}]
      set x2 [expr {[$box xMin] + [$shape xMax]}]
      switch [$inst getOrient] {
        R0 { lappend boxes [list $x1 [expr {[$box yMin] + [$shape yMin]}] $x2 [expr {[$box yMin] + [$shape yMax]}]] }
        MX { lappend boxes [list $x1 [expr {[$box yMax] - [$shape yMax]}] $x2 [expr {[$box yMax] - [$shape yMin]}]] }
        default { fail "pad [$inst getName] has orientation [$inst getOrient]" }
      }
    }
  }
  return $boxes
}

proc ring_rail {net layer north} {
  set best ""
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [[$shape getTechLayer] getName] ne $layer} continue
      if {[$shape getDX] < [$shape getDY]} continue
      if {$best eq "" || ($north ? [$shape yMin] > [$best yMin] : [$shape yMin] < [$best yMin])} { set best $shape }
    }
  }
  if {$best eq ""} { fail "no $layer ring rail of [$net getName]" }
  return $best
}

# The core grid's straps on TopMetal1, which a VSS link must keep clear of: a VDD strap is another net,
# and a VSS strap already has its own TopVia2 array on the ring, which a second array would overlap (run
# 007: TV2.a and TV2.b markers where a link lay over a VSS strap).
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && [$shape getDY] > [$shape getDX]} {
        lappend straps [list $net_name [$shape xMin] [$shape xMax] [$shape getWireShapeType]]
      }
    }
  }
}
set straps [lsort -unique $straps]
set link_width [expr {$::env(PAD_LINK_WIDTH) * $um}]
set link_least [expr {10 * $um}]
set via [$tech findVia TopVia2EWNS]
set via_pitch [expr {2 * $um}]
set links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set north 1
  } elseif {[$box yMax] <= [$core yMin]} {
    set north 0
  } else {
    continue
  }
  if {$master eq "sg13g2_IOPadVdd"} {
    # The pad's core-side TopMetal2 rail is the pin box nearest the core. The link runs from the ring
    # rail to that box's far edge in fingers no wider than the kit's 30 um limit without slits
    # (Slt.c.TM2), with a gap of at least 5 um between them (TM2.bR).
    set net [$block findNet VDD]
    set rail [ring_rail $net TopMetal2 $north]
    set pin [lindex [lsort -integer -index 1 [pin_boxes $inst vdd TopMetal2]] [expr {$north ? 0 : "end"}]]
    lassign $pin x1 y1 x2 y2
    set gap [expr {9 * $um}]
    set fingers [expr {int(ceil(($x2 - $x1 + $gap) / double(28 * $um + $gap)))}]
    set finger [expr {($x2 - $x1 - ($fingers - 1) * $gap) / $fingers}]
    if {$finger > 28 * $um || $finger < 5 * $um} { fail "VDD link fingers of [expr {$finger / double($um)}] um at [$inst getName]" }
    set swire [odb::dbSWire_create $net ROUTED]
    for {set i 0} {$i < $fingers} {incr i} {
      set fx1 [expr {$x1 + $i * ($finger + $gap)}]
      set fx2 [expr {$i == $fingers - 1 ? $x2 : $fx1 + $finger}]
      if {$north} {
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $fx1 [$rail yMin] $fx2 $y2 STRIPE
      } else {
        odb::dbSBox_create $swire [$tech findLayer TopMetal2] $fx1 $y1 $fx2 [$rail yMax] STRIPE
      }
    }
  } else {
    set net [$block findNet VSS]
    set rail [ring_rail $net TopMetal2 $north]
    set pins [lsort -integer -index 1 [pin_boxes $inst vss TopMetal1]]
    lassign [lindex $pins [expr {$north ? 0 : "end"}]] x1 y1 x2 y2
    set swire [odb::dbSWire_create $net ROUTED]
    set layer [$tech findLayer TopMetal1]
    set joined 0

    # VSS straps under the pad run on across the VDD ring rail to the pad's rail.
    foreach strap $straps {
      lassign $strap strap_net sx1 sx2 type
      if {$strap_net ne "VSS" || $type ne "STRIPE" || $sx1 < $x1 || $sx2 > $x2} continue
      if {$north} {
        odb::dbSBox_create $swire $layer $sx1 [$rail yMin] $sx2 $y2 STRIPE
      } else {
        odb::dbSBox_create $swire $layer $sx1 $y1 $sx2 [$rail yMax] STRIPE
      }
      incr joined [expr {$sx2 - $sx1}]
    }

    # A link in every window of at least 10 um between the straps, 5 um clear of them
    set left [expr {$x1 + $clearance}]
    while {$left + $link_least + $clearance <= $x2} {
      set right [expr {min($left + $link_width, $x2 - $clearance)}]
      foreach strap $straps {
        lassign $strap strap_net sx1 sx2
        if {$sx1 - $clearance < $right && $sx2 + $clearance > $left} { set right [expr {min($right, $sx1 - $clearance)}] }
      }
      if {$right - $left < $link_least} {
        incr left [expr {$um / 2}]
        continue
      }
      if {$north} {
        odb::dbSBox_create $swire $layer $left [$rail yMin] $right $y2 STRIPE
      } else {
        odb::dbSBox_create $swire $layer $left $y1 $right [$rail yMax] STRIPE
      }
      for {set x [expr {$left + $via_pitch}]} {$x <= $right - $via_pitch} {incr x $via_pitch} {
        for {set y [expr {[$rail yMin] + $via_pitch}]} {$y <= [$rail yMax] - $via_pitch} {incr y $via_pitch} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
      incr joined [expr {$right - $left}]
      set left [expr {$right + $clearance}]
    }
    puts [format "PAD LINK %s VSS %.2f um on TopMetal1" [$inst getName] [expr {$joined / double($um)}]]
    if {$joined < $link_width} { fail "VSS links of [expr {$joined / double($um)}] um at [$inst getName]" }
  }
  incr links
}
puts "PAD LINKS $links north and south supply pads joined to the ring"
if {$links != 6} { fail "$links north and south supply pads joined, 6 expected" }

# CHECKS
foreach rail_end $rail_ends {
  lassign $rail_end side end
  foreach net_name {VSS VDD} {
    set served 0
    foreach strap $straps {
      lassign $strap strap_net x1 x2 type
      if {$strap_net eq $net_name && $type eq "STRIPE" && [serves $side $end $x1 $x2]} { set served 1 }
    }
    if {!$served} { fail "no $net_name strap within half a pitch of the $side rail end at [expr {$end / double($um)}] um" }
  }
}
puts "ROW-END STRAPS $end_straps added, [llength $rail_ends] rail ends served by both nets"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
