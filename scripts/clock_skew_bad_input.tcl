# A copy of the database with one clock gate's branch delayed by a chain of eight buffers, for the clock
# check's skew item to reject.
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(SRAM_LEF)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set gate [$block findInst "u_core.u_regs.u_hold_gate.u_cell"]
if {$gate eq "NULL"} { puts "FAIL: no gate u_core.u_regs.u_hold_gate.u_cell to delay"; exit 1 }
set pin [sta::find_pin "[$gate getName]/CLK"]
for {set stage 0} {$stage < 8} {incr stage} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
    -buffer_name planted_delay_$stage -net_name planted_delay_net_$stage
}
write_db $::env(BAD_ODB)
