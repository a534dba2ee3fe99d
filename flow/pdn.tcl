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
foreach layer {TopMetal1 TopMetal2} {
  add_pdn_stripe -grid core_grid -layer $layer -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset [expr {$::env(STRAP_PITCH) / 5}] -extend_to_core_ring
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

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_2_pdn
