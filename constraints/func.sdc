set sdc_mode func

# CLOCKS
create_clock -name core_clk -period 8.6806 [get_ports core_clk]
create_clock -name tag_clk -period 10.4167 [get_ports tag_clk]
create_clock -name tck -period 100.0 [get_ports tck]
# llr_clk is core_clk divided by two in llr_tx and forwarded on its own pad, so it is created on the
# output port and the LLR data are timed against that pin.
create_generated_clock -name llr_clk -source [get_ports core_clk] -divide_by 2 [get_ports llr_clk]

set_clock_uncertainty -setup 0.2604 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3125 [get_clocks tag_clk]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -setup 0.5208 [get_clocks llr_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Mission mode: the test muxes pass the functional clocks and resets, and scan shifting is off.
set_case_analysis 0 [get_ports test_mode]
# Mission mode: every scan flop takes its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl
