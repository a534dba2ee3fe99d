proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {POWER_ODB POWER_SAIF POWER_WORKLOAD POWER_REPORTS POWER_SDC TYP_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(POWER_ODB) $::env(POWER_SAIF) $::env(POWER_SDC) {*}$::env(TYP_LIBS)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set workload $::env(POWER_WORKLOAD)
set reports $::env(POWER_REPORTS)
file mkdir $reports

# DESIGN AT THE TYPICAL CORNER
read_db $::env(POWER_ODB)
foreach lib $::env(TYP_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)

# PARASITICS
# Without a SPEF the check fails, unless estimates are asked for explicitly while the flow is incomplete.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne "" && [file readable $spef]} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[info exists ::env(POWER_ESTIMATE)] && $::env(POWER_ESTIMATE) eq "1"} {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  fail "no SPEF at '$spef'; set POWER_ESTIMATE=1 to estimate parasitics from placement"
}

# ACTIVITY
read_saif -scope bulkhead_chip $::env(POWER_SAIF)
set scene [sta::cmd_scene]
report_activity_annotation > $reports/activity_$workload.txt
set annotated 0
set unannotated 0
set summary [open $reports/activity_$workload.txt]
foreach line [split [read $summary] "\n"] {
  if {[regexp {^saif\s+(\d+)} $line -> count]} { set annotated $count }
  if {[regexp {^unannotated\s+(\d+)} $line -> count]} { set unannotated $count }
}
close $summary
set total_pins [expr {$annotated + $unannotated}]

# REPORTS
report_power > $reports/power_$workload.rpt
report_power -format json > $reports/power_$workload.json
set figures [open $reports/power_$workload.figures w]
puts $figures "workload $workload"
puts $figures "parasitics $parasitics"
puts $figures "annotated_pins $annotated"
puts $figures "pins $total_pins"

# BREAKDOWN
# design_power gives internal, switching, leakage and total for the whole design and then for the
# sequential, combinational, clock network, macro and pad groups, in that order.
set groups {total sequential combinational clock macro pad}
set powers [sta::design_power $scene]
if {[llength $powers] != 4 * [llength $groups]} {
  fail "design_power gave [llength $powers] figures, expected [expr {4 * [llength $groups]}]"
}
set index 0
foreach group $groups {
  set group_mw($group) [expr {1e3 * [lindex $powers [expr {4 * $index + 3}]]}]
  incr index
}
set cells_mw [expr {$group_mw(sequential) + $group_mw(combinational) + $group_mw(clock)}]
set parts_mw [expr {$cells_mw + $group_mw(macro) + $group_mw(pad)}]
if {abs($parts_mw - $group_mw(total)) > 1e-3 * $group_mw(total)} {
  fail [format "the groups add up to %.3f mW, the design to %.3f mW" $parts_mw $group_mw(total)]
}
set breakdown [open $reports/power_$workload.breakdown w]
puts $breakdown [format "%-16s %9s" $workload mW]
puts $breakdown [format "%-16s %9.2f" total $group_mw(total)]
puts $breakdown [format "%-16s %9.2f" "standard cells" $cells_mw]
puts $breakdown [format "%-16s %9.2f" "  clock network" $group_mw(clock)]
puts $breakdown [format "%-16s %9.2f" "  registers" $group_mw(sequential)]
puts $breakdown [format "%-16s %9.2f" "  logic" $group_mw(combinational)]
puts $breakdown [format "%-16s %9.2f" SRAM $group_mw(macro)]
puts $breakdown [format "%-16s %9.2f" pads $group_mw(pad)]
close $breakdown
puts [format "breakdown %s: total %.2f mW, standard cells %.2f mW (clock network %.2f mW), SRAM %.2f mW, pads %.2f mW" \
  $workload $group_mw(total) $cells_mw $group_mw(clock) $group_mw(macro) $group_mw(pad)]

# SRAM ENABLES
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
  foreach port {A_MEN B_MEN} {
    set pin [get_pins [get_full_name $inst]/$port]
    lassign [get_property $pin activity] density duty origin
    puts $figures "enable [get_full_name $inst]/$port $density $duty $origin"
  }
}

# INSTANCE POWER
# The IR check scales these to 1.25 times, so it needs each instance's own figure.
set instances [open $reports/power_$workload.instances w]
foreach inst [get_cells -hierarchical *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$total > 0.0} {
    puts $instances "[get_full_name $inst] $total"
  }
}
close $instances
close $figures
puts "power $workload: $annotated of $total_pins pins annotated from the simulation, parasitics $parasitics"
