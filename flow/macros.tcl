# MACRO ROWS
# South to north: orientation and the west and east unit of each row. A macro's pins lie on its south
# edge in R0, so MX turns them north. Rows 1 and 2 face bands A and B from below, rows 3 and 4 face
# bands B and C from above.
set macro_rows {
  {MX event2 event3}
  {MX hist0  event0}
  {R0 hist1  event1}
  {R0 event4 event5}
}

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $um}]
set core_ly [expr {double([$core yMin]) / $um}]
set core_ux [expr {double([$core xMax]) / $um}]
set core_uy [expr {double([$core yMax]) / $um}]
set edge $::env(MACRO_EDGE)
set halo $::env(MACRO_HALO)

proc macro_of {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_CELL) && [string match "*u_$unit\[./\]u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { fail "[llength $found] macros match unit $unit" }
  return [lindex $found 0]
}

# BANDS
# Bands A and C have their set heights, band D clears the keep-out by a halo, and band B takes the rest.
set band_d [expr {$keepout + $halo}]
set band_b [expr {$core_uy - $core_ly - $edge - 4 * $macro_height - $::env(BAND_A_HEIGHT) - $::env(BAND_C_HEIGHT) - $band_d}]
if {$band_b < $::env(BAND_B_MIN)} { fail [format "band B of %.1f um is below its least height" $band_b] }
set bands [list $::env(BAND_A_HEIGHT) $band_b $::env(BAND_C_HEIGHT)]
set row_y [list [expr {$core_ly + $edge}]]
foreach band $bands {
  lappend row_y [expr {[lindex $row_y end] + $macro_height + $band}]
}
# Rows start on the row grid, rounded up from the south edge and down elsewhere.
set row_y [lmap y $row_y {expr {$core_ly + floor(($y - $core_ly) / $::env(ROW_HEIGHT)) * $::env(ROW_HEIGHT)}}]
if {[lindex $row_y 0] < $core_ly + $edge} {
  lset row_y 0 [expr {[lindex $row_y 0] + $::env(ROW_HEIGHT)}]
}
if {[lindex $row_y end] + $macro_height > $core_uy - $band_d} { fail "macro row 4 comes within a halo of the keep-out" }

# The columns keep their edge margins, and any spare width goes to the channel between them.
set west_x [expr {$core_lx + ceil($edge / $::env(SITE_WIDTH)) * $::env(SITE_WIDTH)}]
set east_x [expr {$core_lx + floor(($core_ux - $edge - $macro_width - $core_lx) / $::env(SITE_WIDTH)) * $::env(SITE_WIDTH)}]
set channel [expr {$east_x - $west_x - $macro_width}]
if {$channel < $::env(MACRO_CHANNEL)} { fail [format "channel of %.2f um between the macro columns" $channel] }

foreach row $macro_rows y $row_y {
  lassign $row orientation west east
  foreach unit [list $west $east] x [list $west_x $east_x] {
    set inst [macro_of $unit]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "MACRO %-8s %s at %.2f %.2f" $unit $orientation $x $y]
  }
}
puts [format "BANDS A %.1f B %.1f C %.1f D %.1f um, channel %.2f um" {*}$bands \
  [expr {$core_uy - [lindex $row_y end] - $macro_height}] $channel]

# KEEP-OUT
# The process monitor's corner: no cells, no signal wires and no grid on any layer.
set keepout_box [list [expr {$core_ux - $keepout}] [expr {$core_uy - $keepout}] $core_ux $core_uy]
lassign [lmap value $keepout_box {expr {round($value * $um)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# ROWS AND HALOS
# No rows under a macro or within its halo, or in the keep-out, so the edge channels, the halos and the
# keep-out stay free of cells.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  lassign [$row getOrigin] origin_x origin_y
  set site [$row getSite]
  set sites [expr {($x1 - $origin_x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# CENTRE CHANNEL
# Beside each macro row, cells may fill only part of the channel between the halos, so that the
# north-south wires keep room where the rows pinch them. The bands between the rows stay open.
foreach y $row_y {
  create_blockage -region [list [expr {$west_x + $macro_width + $halo}] [expr {$y - $halo}] \
    [expr {$east_x - $halo}] [expr {$y + $macro_height + $halo}]] -max_density $::env(CHANNEL_DENSITY)
}
