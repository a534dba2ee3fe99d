# One corner per session: with both loaded, the fast view would take the slow corner's delays.
set corner $::env(VIEW_CORNER)
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name bulkhead_$corner -cell_name bulkhead_chip $::env(BUILD_DIR)/final_$corner.lib
