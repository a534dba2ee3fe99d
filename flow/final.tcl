source flow/load.tcl
# The ECO stage's database; FINAL_IN names another stage.
load_stage $::env(BUILD_DIR)/[expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "5_3_eco"}].odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set build $::env(BUILD_DIR)
set reports $build/reports

# DATABASE AND NETLIST
global_connect
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v
write_abstract_lef $build/final.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef

# TIMING
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/final_hold_$corner.txt
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FINAL setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $setup \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
report_clock_skew > $reports/final_clock_skew.txt
report_design_area
