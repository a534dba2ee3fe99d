source flow/load.tcl
load_stage $::env(BUILD_DIR)/3_2_scan.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR
# The chains add a load to every flop output and long nets from the scan pads. Timing is repaired once
# the clock trees exist.
estimate_parasitics -placement
repair_electrical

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
