source flow/load.tcl
load_stage $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ROUTING RESOURCES
# Lower layers keep more room free: a crowded Metal2 slows detailed routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
# Here every repeater reroutes its nets globally before the next one. Electrical repair on global routes
# was still inserting repeaters after 72 minutes with the placement stages' margins and after 15 minutes
# without them (run 010), so it runs only where GRT_ELECTRICAL is 1; the tree stage repairs with margin
# on placement parasitics, and the ECO rounds repair on sign-off's extraction.
if {$::env(GRT_ELECTRICAL)} {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
}

# Hold is repaired after the tree and again on the routed database. Here every hold buffer reroutes its
# nets globally before the next one, and the SRAM inputs' hold took over an hour that way.
estimate_parasitics -global_routing
# Setup repair here leaves the rebuffer chains in place: removing them on global routes crashed in
# dbNet::destroy after 40 minutes of repair (run 010), and the ECO rounds repair on the routed database.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
# Setup repair resizes and buffers without looking at slew: the electrical repair follows it. Without it,
# run 010's routed database had 312 slew pins (up to 6.4 ns) and -5.64 ns on sign-off's extraction. It
# runs on placement parasitics, with the placement stages' margins, unless GRT_ELECTRICAL asks for
# global-route parasitics.
# The incremental router starts before the repair, so that it routes every net that the repair adds or
# changes; started after it, the new repeaters' nets would reach detailed routing without guides.
global_route -start_incremental
if {$::env(GRT_ELECTRICAL)} {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
} else {
  estimate_parasitics -placement
  repair_electrical
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/5_1_antenna.rpt

# FILLERS
# Fillers only: decoupling cells stay out of the core.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_grt
