source flow/load.tcl
read_libraries
read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set errors 0
proc report_error {message} {
  global errors
  puts "ERROR: $message"
  incr errors
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  report_error "check_placement: $message"
}

# MACROS
# Every macro is fixed inside the core on the manufacturing grid, and overlaps no other macro and
# no hard blockage (the keep-out).
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
if {[llength $macros] != 8} { report_error "[llength $macros] macros, not 8" }
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { report_error "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    report_error "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { report_error "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} { report_error "$name overlaps [$other getName]" }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [overlap $box [$blockage getBBox]]} {
      report_error "$name overlaps a placement blockage"
    }
  }
}

# SUPPLIES
# Every supply pin is on a supply net, and the core grid reaches every cell, macro and pad of its net.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      report_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/power_grid_$net.rpt} message]} {
    report_error "check_power_grid $net: $message"
  }
}

if {$errors} {
  puts "FAIL: $errors placement, macro or supply errors"
  exit 1
}
puts "PASS: placement legal, [llength $macros] macros legal, every supply pin connected"
