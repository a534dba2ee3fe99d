# The buffers and delay cells that drive only a tag capture register's data input, for the capture
# registers that miss setup. From the data pin back, each cell on the way drives that one pin only.
proc tag_hold_chains {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match $::env(TAG_CAPTURE_FLOPS) [$inst getName]]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/D"] slack_max]
    if {$slack eq "INF" || $slack >= 0} continue
    set net [$data getNet]
    while {1} {
      set loads 0
      foreach it [$net getITerms] {
        if {[$it isInputSignal]} { incr loads }
      }
      set driver [$net getFirstOutput]
      if {$loads != 1 || $driver eq "NULL"} break
      set master [[[$driver getInst] getMaster] getName]
      if {![string match sg13g2_dlygate* $master] && ![string match sg13g2_buf_* $master]} break
      # remove_buffers strips every buffer of the design when a name does not match, so a chain stops at
      # any name that is not a plain word.
      if {![regexp {^[A-Za-z0-9_]+$} [[$driver getInst] getName]]} break
      lappend cells [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
  return $cells
}
