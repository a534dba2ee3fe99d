source flow/load.tcl
read_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Flops become scan flops here, before the outline is sized and before the grid is built: scan_replace
# crashes on IHP once the grid exists.
set_dft_config -clock_mixing no_mix
scan_replace

# Until the chains are stitched, every scan flop shifts its own output: SCE is on the scan_en pad's net
# and SCD on the flop's own Q, so no scan pin floats and the function is unchanged.
proc pad_output {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isPad]} { return [[$inst findITerm p2c] getNet] }
  }
  fail "port $port has no input pad"
}
set scan_enable [pad_output scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [$enable getNet] ne "NULL"} continue
  $enable connect $scan_enable
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_loop"]
  }
  $data connect [$output getNet]
  incr scan_flops
}
puts "SCAN $scan_flops scan flops"

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macro_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_master $master
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_master eq ""} { fail "no macro in the netlist" }
set macro_width  [expr {double([$macro_master getWidth]) / $um}]
set macro_height [expr {double([$macro_master getHeight]) / $um}]

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# The outline is fixed at the one of RTL freeze (the specification's die-area goal): the die and the
# core take the dimensions in the settings, and later cells raise the utilization instead of the outline.
# The freeze outline came from the 29 pads of the west edge (die height) and the cells and macros at the
# starting utilization over the core less the keep-out (core width).
set keepout $::env(KEEPOUT_SIZE)
set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set min_width [expr {2 * $macro_width + $::env(MACRO_CHANNEL) + 2 * $::env(MACRO_EDGE) + 3 * $::env(SITE_WIDTH)}]
if {$core_width < $min_width} { fail "core width $core_width um is below the two macros and their channel ($min_width um)" }
if {abs($core_height / $::env(ROW_HEIGHT) - round($core_height / $::env(ROW_HEIGHT))) > 1e-6} { fail "core height $core_height um is not a whole number of rows" }
if {abs($core_width / $::env(SITE_WIDTH) - round($core_width / $::env(SITE_WIDTH))) > 1e-6} { fail "core width $core_width um is not a whole number of sites" }

set core_x [expr {floor(($die_width - $core_width) / 2 / $::env(SITE_WIDTH)) * $::env(SITE_WIDTH)}]
set core_y [expr {floor(($die_height - $core_height) / 2 / $::env(ROW_HEIGHT)) * $::env(ROW_HEIGHT)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}]
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid: the platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PADS AND MACROS
source flow/pads.tcl
source flow/macros.tcl

# TIE CELLS
# Synthesis leaves one tie cell for each constant; RESET_B of every flop without a reset is tied high, so
# one net has thousands of loads. Each load gets a tie cell of its own here, which global placement puts
# beside it, instead of after routing in the ECO stage.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  repair_tie_fanout -separation 2 [join $tie /]
}
# With their loads still unplaced, the new tie cells stand at the core's corner; global placement places
# them with the rest.
set tie_masters [lmap tie [list $::env(TIE_HI) $::env(TIE_LO)] {lindex $tie 0}]
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    $inst setPlacementStatus NONE
    incr ties
  }
}
puts "TIES $ties tie cells, one for each constant load"

save_stage 2_1_floorplan
