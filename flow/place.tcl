source flow/load.tcl
load_stage $::env(BUILD_DIR)/2_2_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Ports stay unbuffered: each one is the pad side of its pad cell.
set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

write_db $::env(BUILD_DIR)/3_1_global_place.odb

# DETAILED PLACEMENT
# The channel blockages only cap the global placer's density: the legalizer would take them as hard and
# strand the cells under them, so they go before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
# Cells pulled toward the east pads beside the keep-out must travel past its 300 um to reach a row.
if {[catch {detailed_placement -max_displacement {500 400}} message]} {
  write_db $::env(BUILD_DIR)/3_place_failed.odb
  fail "detailed placement: $message"
}
optimize_mirroring
check_placement -verbose

# Buffers from repair get their supplies from the rules stored with the grid.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 3_place
