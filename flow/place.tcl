source flow/load.tcl
load_stage $::env(BUILD_DIR)/2_2_pdn.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Ports stay unbuffered: each one is the pad side of its pad cell.
set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
# The resizer's changes during timing-driven placement stay virtual: keeping them crashed the timer
# (RequiredCmp::requiredsSave, index out of range) on this netlist.
if {$::env(TIMING_DRIVEN)} {
  lappend place_args -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$place_args

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
