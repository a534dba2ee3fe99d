set sdc_mode shift

# CLOCKS
# The tester drives every clock pad at 20 MHz while the chains shift.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name tag_clk -period 50.0 [get_ports tag_clk]
create_clock -name tck -period 50.0 [get_ports tck]
# llr_clk is core_clk divided by two in llr_tx and forwarded on its own pad.
create_generated_clock -name llr_clk -source [get_ports core_clk] -divide_by 2 [get_ports llr_clk]

set_clock_uncertainty -setup 1.5 [get_clocks {core_clk tag_clk tck}]
set_clock_uncertainty -setup 3.0 [get_clocks llr_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan test: the test muxes give the tester direct control of the clocks and the asynchronous resets.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the chip reset released while the chains shift, so no flop is reset through the bypass.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the TAP reset released while the chains shift, for the same reason.
set_case_analysis 1 [get_ports trst_n]

source constraints/common.tcl
