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
# Here every repeater reroutes its nets globally before the next one. Electrical repair on global-route
# parasitics straight after the tree was still inserting repeaters after 72 minutes with the placement
# stages' margins and after 15 minutes without them (run 010), so the bulk of it runs on placement
# parasitics after setup repair, and only what global routes show beyond that is repaired on them.

# Hold is repaired after the tree and again on the routed database. Here every hold buffer reroutes its
# nets globally before the next one, and the SRAM inputs' hold took over an hour that way.
estimate_parasitics -global_routing
# Setup repair here leaves the rebuffer chains in place: removing them on global routes crashed in
# dbNet::destroy after 40 minutes of repair (run 010), and the ECO rounds repair on the routed database.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes $::env(REPAIR_PASSES)
# Setup repair resizes and buffers without looking at slew: the electrical repair follows it, first on
# placement parasitics with the placement stages' margins. Without it, run 010's routed database had 312
# slew pins (up to 6.4 ns) and -5.64 ns on sign-off's extraction. The incremental router starts before
# the repair, so that it routes every net that the repair adds or changes.
global_route -start_incremental
estimate_parasitics -placement
repair_electrical
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Nets that cross a macro row reach a channel by a detour that placement parasitics do not show: run 013's
# routed database had about 200 slew pins over the limit (up to 4.2 ns, the tracker's s7_start cones
# between bands C and D) after the repair above. With GRT_ELECTRICAL, a second repair on global-route
# parasitics takes them; on run 013's global routes it found 86 slew, 36 fanout and 69 capacitance pins
# and inserted 231 buffers in 170 nets within about seven minutes on one thread (that trial ended in
# legalizing, since its database already held fillers, and did not time the result).
if {$::env(GRT_ELECTRICAL)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  # The repair legalizes its new buffers itself. In run 014 it put one (wire44222, sg13g2_buf_16) on the
  # keep-out's north edge at (2,194.56, 2,627.10) um, beyond the legalizer's default search (500 sites
  # across, 100 rows up and down) from any free site, and the stage failed with DPL-0036. A legalizing
  # failure is therefore taken up by a pass with a search of 1,000 x 500 um, which placed that buffer
  # 263.7 um away in a trial on run 014's tree; any other failure stops the stage.
  if {[catch {repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)} message]} {
    if {![string match DPL-* $message]} { error $message }
    puts "GRT ELECTRICAL legalizing of the repair failed ($message); again with a search of 1,000 x 500 um"
    detailed_placement -max_displacement {1000 500}
  }
  # The legalizing after it can fail in the same way: in the trial of run 031's commit with
  # routability-driven placement it found no site for one repair buffer (wire50083) within the default
  # search, so it gets the same wider pass.
  if {[catch {detailed_placement} message]} {
    if {![string match DPL-* $message]} { error $message }
    puts "GRT ELECTRICAL legalizing failed ($message); again with a search of 1,000 x 500 um"
    detailed_placement -max_displacement {1000 500}
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
}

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
