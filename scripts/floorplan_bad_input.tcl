# A copy of the database with one planted clock net routed on TopMetal1 across the core, for the
# floorplan check's signal-layer item to reject.
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set net [odb::dbNet_create $block planted_high_wire]
$net setSigType CLOCK
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer TopMetal1] ROUTED
set y [expr {([$core yMin] + [$core yMax]) / 2}]
$encoder addPoint [expr {[$core xMin] + 10000}] $y
$encoder addPoint [expr {[$core xMin] + 60000}] $y
$encoder end
write_db $::env(BAD_ODB)
