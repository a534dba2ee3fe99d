# The settings run in a procedure of their own, so that sourcing them leaves no variable behind: check-clocks
# and the power report source them at the top level, where a loop variable named corner replaced theirs.
apply {{} {
# ROUTING LAYERS
# Resistance in kOhm/um, capacitance in pF/um at the typical corner, fitted to sign-off's extraction of
# run 009's routed database. Metal1 carries no routing there, so it takes the LEF's sheet resistance and
# Metal2's capacitance.
set layer_rc {
  Metal1 0.84e-3 0.141e-3
  Metal2 0.44e-3 0.141e-3
  Metal3 0.44e-3 0.171e-3
  Metal4 0.44e-3 0.173e-3
  Metal5 0.44e-3 0.176e-3
}
set via_resistance {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}

# PLACEMENT WIRES
# Per um of Steiner tree, which is shorter than the routed wire. Clock nets get less capacitance because
# the tree routes them with the wider spacing of its non-default rule.
set signal_rc {2.07e-3 0.228e-3}
set clock_rc  {2.34e-3 0.163e-3}

# CORNERS
# Sign-off's slow and fast parasitics are its typical extraction with the capacitance scaled by 1.12 and
# 0.88. A session that defines no such corner keeps the typical values.
set corner_scale {typical 1.0 slow 1.12 fast 0.88}
foreach {corner scale} $corner_scale {
  if {$corner eq "typical"} {
    set option {}
  } elseif {$corner in [sta::scenes]} {
    set option [list -corner $corner]
  } else {
    continue
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$option
  }
  foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance {*}$option
  }
  set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}] {*}$option
  set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $scale}] {*}$option
}
}}
