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
# Routability-driven placement inflates cells where its congestion estimate overflows. Without it, run 031's
# global route failed with 289 overflowed edges (Metal2 24, Metal3 36, Metal4 84, Metal5 145) in the west of
# the band between macro rows 2 and 3 (x 400 to 800 um, y 1,000 to 1,400 um), where the estimator's bin sums,
# histogram copy 0's read data and the link entries cross; a trial of the same commit with it routed globally
# with no overflow, and its tree stage read -2.51 ns against -3.97 ns.
lappend place_args -routability_driven
global_placement {*}$place_args

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
