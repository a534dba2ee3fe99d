source flow/load.tcl
load_stage $::env(BUILD_DIR)/5_1_grt.odb
set reports $::env(BUILD_DIR)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} { fail "5_1_grt.odb holds no global routes" }

# DETAILED ROUTE
set route_args [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS AFTER ROUTING
# Diodes need room, so the fillers come out for each round and go back before the router repairs
# (flow/antenna.tcl: up to three diode rounds, then guard buffers).
source flow/antenna.tcl
repair_antenna_rounds 3 $route_args $reports/5_2_antenna.rpt

save_stage 5_2_route
