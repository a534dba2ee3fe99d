set tag_inputs  [get_ports {tag_kind[*] tag_data[*]}]
set llr_outputs [get_ports {llr_valid llr_sof llr_data[*]}]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The LLR link's outputs see the specification's 10 pF board load. tdo sees 5 pF: the specification gives
# it no load, and the kit's tri-state pads are characterized only to 10 pF including their own pin.
set_load 10.0 [all_outputs]
set_load 5.0 [get_ports tdo]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {$sdc_mode ne "shift"} {
  # TAG LINK
  set_input_delay -clock tag_clk -max 4.7 $tag_inputs
  set_input_delay -clock tag_clk -min 0.8 $tag_inputs

  # LLR LINK
  set_output_delay -clock llr_clk -max 7.0 $llr_outputs
  set_output_delay -clock llr_clk -min 0.0 $llr_outputs
  # The LLR words are launched only at the core_clk edge at which llr_clk rises, and the decoder samples
  # them at the next rise of llr_clk, so setup gets the whole llr_clk period. The bench's LLR monitor
  # asserts in every run that the outputs hold across each falling edge of llr_clk.
  set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $llr_outputs
  # Hold stays against the llr_clk rise at which the word is launched, where the decoder holds for zero.
  set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $llr_outputs

  # JTAG
  set_input_delay -clock tck -max 50.0 [get_ports {tms tdi}]
  set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
  # tdo changes on the falling edge of tck and the board samples it at the next rising edge, so its
  # half-period budget is given against the falling edge that launches it.
  set_output_delay -clock tck -clock_fall -max 50.0 [get_ports tdo]
  set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

  # ASYNCHRONOUS INPUTS
  # rst_n is asserted at any time and released through a synchronizer in each domain, so only its delay
  # to those synchronizers and reset pins is bounded, by one core_clk period.
  set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
  # rst_n has no hold relation to any clock, for the same reason.
  set_false_path -hold -from [get_ports rst_n]
  # trst_n resets the TAP asynchronously and is released while tms holds the TAP in Test-Logic-Reset,
  # so only its delay is bounded.
  set_max_delay 8.68 -ignore_clock_latency -from [get_ports trst_n]
  # trst_n has no hold relation to tck, for the same reason.
  set_false_path -hold -from [get_ports trst_n]

  # CLOCK CROSSINGS
  # Tag words cross from tag_clk into core_clk through the link FIFO, whose Gray pointers pass
  # synchronizers. The bound of one core_clk period keeps a pointer and its word within one read cycle.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tag_clk] -to [get_clocks core_clk]
  # The FIFO crossing has no hold relation, for the same reason.
  set_false_path -hold -from [get_clocks tag_clk] -to [get_clocks core_clk]
  # The read pointer returns from core_clk to tag_clk through a synchronizer, with the same bound.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tag_clk]
  # The returning pointer has no hold relation either.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tag_clk]
  # TAP requests enter core_clk through synchronizers and are held until acknowledged, so a bound of one
  # core_clk period is enough.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
  # The TAP requests have no hold relation to core_clk.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
  # Register values and acknowledges return from core_clk to tck through synchronizers and holding
  # registers, with the same bound.
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
  # The returning values have no hold relation to tck.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
} else {
  # SCAN PORTS
  # The tester drives all three clock pads from one 20 MHz timing set while the chains shift, so the
  # clocks are timed together in this mode and no crossing exception applies. Chain k enters on
  # tag_data[k] and leaves on llr_data[k], and a chain may belong to any of the three pad clocks, so
  # every scan port is timed against all three, with 40% of the period outside.
  set shift_inputs [get_ports {tag_kind[*] tag_data[*]}]
  set shift_outputs [get_ports {llr_valid llr_sof llr_data[*]}]
  set_input_delay -clock core_clk -max 20.0 $shift_inputs
  set_input_delay -clock core_clk -min 0.0 $shift_inputs
  set_output_delay -clock core_clk -max 20.0 $shift_outputs
  set_output_delay -clock core_clk -min 0.0 $shift_outputs
  foreach clock {tag_clk tck} {
    set_input_delay -clock $clock -max 20.0 -add_delay $shift_inputs
    set_input_delay -clock $clock -min 0.0 -add_delay $shift_inputs
    set_output_delay -clock $clock -max 20.0 -add_delay $shift_outputs
    set_output_delay -clock $clock -min 0.0 -add_delay $shift_outputs
  }

  # The falling-edge TAP flops form the last chain, which enters on tag_data[23] and leaves on
  # llr_data[23]. It shifts on the falling edge of tck, so the tester drives and strobes those two pads
  # against the falling edge, with the same 40% of the period outside, in place of the rising-edge
  # budgets above.
  set_input_delay -clock tck -clock_fall -max 20.0 [get_ports {tag_data[23]}]
  set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tag_data[23]}]
  set_output_delay -clock tck -clock_fall -max 20.0 [get_ports {llr_data[23]}]
  set_output_delay -clock tck -clock_fall -min 0.0 [get_ports {llr_data[23]}]

  # FUNCTIONAL DATA PINS OF CROSSING REGISTERS
  # Every scan flop takes its scan input while the chains shift (scan_en is 1 by case analysis), so the
  # value at its functional data pin is not captured in this mode; the timer still checks that pin's hold.
  # The link FIFO's read registers take tag_clk words and the register-read hold takes tck's address, and
  # tag_clk and tck reach their launching flops about 1.6 ns (fast) before core_clk reaches these, so the
  # same-edge hold of this mode asked for delay cells there that the crossings' one-period bound cannot
  # carry (run 031's tree stage: -3.97 ns into cfg_data with six of them). Their hold is not timed here.
  # The synchronizers' first stages keep theirs: each takes one flop's output with no logic between, so
  # its delay cells fit within the bound.
  set_false_path -hold -from [get_clocks tag_clk] \
    -to [get_pins {u_core.u_link.cfg_data*/D u_core.u_link.cfg_addr*/D u_core.u_link.word_kind*/D}]
  # The register-read hold, for the same reason.
  set_false_path -hold -from [get_clocks tck] -to [get_pins {u_core.u_regs.reg_hold*/D}]

  # JTAG IN SHIFT
  set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
  set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
  # tdo changes on the falling edge of tck, as in the other modes, so its budget counts from that edge.
  set_output_delay -clock tck -clock_fall -max 20.0 [get_ports tdo]
  set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]
}
