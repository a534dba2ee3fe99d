# Mission mode with the scan enable left free, for the flow only: the shift paths between scan flops are
# then timed against the functional clocks and get hold repair with the rest.
source constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# SCAN INPUTS
# A chain's first flop takes its scan input from a tag_data pad, which the shift mode times at 20 MHz. In
# mission mode that path is closed by scan_en, so the flow does not repair its setup against the tag
# link's budget.
set_false_path -setup -from $tag_inputs -to [get_pins -hierarchical */SCD]
# The shift mode drives the tag pads with no hold margin: its lowest input delay is 0 ns against each of
# the three pad clocks. The flow gives the tag inputs the same lowest delay against all three, so that the
# chain heads and the tag capture registers get the hold repair that the shift mode needs. That is
# tighter than mission mode's 0.8 ns, and costs the tag link's setup only the added delay.
set_input_delay -clock tag_clk -min 0.0 $tag_inputs
set_input_delay -clock core_clk -min 0.0 -add_delay $tag_inputs
set_input_delay -clock tck -min 0.0 -add_delay $tag_inputs
# Those added delays stand for the shift mode, where the three clocks share one waveform. Against the
# mission-mode periods, tck's 100 ns and tag_clk's 10.4167 ns edges give the tck-referenced delay a hold
# requirement of nanoseconds at the tag capture registers, which hold repair met with delay cells that
# broke the tag link's setup (run 007, first ECO round). tck and tag_clk share no mission-mode path, so
# hold from tck to tag_clk is cut here; the tag_clk-referenced delay keeps the capture registers' hold.
set_false_path -hold -from [get_clocks tck] -to [get_clocks tag_clk]

# LLR OUTPUT HOLD AND SETUP
# With both corners loaded in one session, the forwarded llr_clk takes slow-corner delays up to its
# divider at the fast corner too, which makes the LLR outputs' hold look several nanoseconds worse than
# it is. The flow's sessions leave their hold out; the llr-hold stage after the ECO stage times it with the
# fast corner alone, as sign-off does, and adds delay where it is short (flow/llr_hold.tcl).
set_false_path -hold -to $llr_outputs
# Setup is mixed the other way: at the slow corner the capturing llr_clk edge took fast-corner delays
# through the core_clk tree, the divider and the llr_clk pad (4.19 ns from the core_clk port to the
# llr_clk port, where the slow corner alone gives 8.60 ns), so that on run 016's placement after the tree
# stage the flow read -2.24 ns at llr_data[23], and in run 016 its repairs took 27 of the fixed delay
# cells down to buffers (bits 12 to 23). Sign-off's way, one corner at a time, read +6.16 to +7.25 ns of
# setup at slow at the eight bits read (0, 5, 10, 16, 17, 18, 20, 23) of run 016's final database, and
# llr_data[17] then missed its output hold at fast by 0.027 ns. The flow leaves the LLR outputs' setup to
# sign-off as well. A dont-touch mark on the delay cells is no way round it: placement's electrical repair
# then stopped on the first net into one (RSZ-3006 on llr_data_scan[23]).
set_false_path -setup -to $llr_outputs

# TAP REQUESTS INTO THE CORE'S SYNCHRONIZERS
# Mission mode cuts hold from tck to core_clk, but the shift mode, where the three pad clocks share one
# waveform, times it at the same edge, and the core_clk tree's longer insertion made the TAP's MBIST
# request miss hold into its synchronizer (run 007: -0.115 ns at fast). The flow times that hold again.
# tck's and core_clk's rising edges meet at 0, so the tightest hold requirement is the same-edge one
# that the shift mode sees: on run 007's final database the flow then read -0.11 ns at the same
# endpoint and -0.04 ns at the register request's synchronizer. Setup keeps its crossing bound.
unset_path_exceptions -hold -from [get_clocks tck] -to [get_clocks core_clk]
# The tag link's crossings into core_clk are the same case: in run 013's sign-off, shift mode missed hold
# by up to 2.48 ns at slow at 35 synchronizer and FIFO read endpoints (u_core.u_link.link_alive into
# u_alive_sync.stage1: tag_clk reaches the launching register at about 1.3 ns, core_clk the synchronizer
# at 4.3 ns), which the flow had cut with mission mode's exception. The flow times that hold again as
# well. Against the mission-mode periods (10.4167 and 8.68 ns, a common period of 52.08 ns) the
# tightest hold requirement is again the same-edge one.
unset_path_exceptions -hold -from [get_clocks tag_clk] -to [get_clocks core_clk]
# The shift mode does not time hold at the functional data pins of the scan flops that these crossings
# reach, since every scan flop takes its scan input there (constraints/common.tcl, functional data pins
# of crossing registers); the flow leaves them alone as well, so that hold repair puts no delay cells on
# the crossings' bounded paths. The synchronizers' first stages keep their hold.
set_false_path -hold -from [get_clocks tag_clk] \
  -to [get_pins {u_core.u_link.cfg_data*/D u_core.u_link.cfg_addr*/D u_core.u_link.word_kind*/D}]
# The register-read hold, for the same reason.
set_false_path -hold -from [get_clocks tck] -to [get_pins {u_core.u_regs.reg_hold*/D}]
