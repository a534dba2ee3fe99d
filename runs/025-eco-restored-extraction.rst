ECO rounds with the extraction restored on unchanged nets, on run 019's routed database
=======================================================================================

Run 025 ran the ECO stage of commit 8e8538f's flow on run 019's routed database (commit c7b4933, 14 threads; the same file that runs 022 and 023 started from), on six threads, in a copy of the working tree with its own build folder, beside run 024's make signoff on 14 threads (the machine was oversubscribed while both routed). The first ECO attempt of the trial stopped in its first round's detailed routing, because flow/eco.tcl was replaced under the running session (OpenROAD reads its script as it goes); the figures below are from the second attempt, which reused the first attempt's measurement of the routed database (sign-off's extraction of the same file, as flow/eco_rounds.sh takes it).

Causes
------

Two causes found on run 022's databases (records 022 and 023) with probes of one round's steps:

- Hold at u_core.u_link.capture_data[21] (shift mode, tag_data[21] into the tag capture register): on the first round's result the pad net tag_data_core[21] (u_pad_tag_data_21/p2c at 314, 2,494 um to six loads near 391, 1,555 to 1,994 um) extracts at 0.131 pF of wire. A probe ran repair_timing -hold as the second round does: it found the endpoint at -0.132 ns, and ended with its worst hold at +0.050 ns and the net's loads as before, but with the net's wire at 0.260 pF, a placement estimate. The repair had tried a cell on the net and taken it back, and the estimate source (commit 37257c9) then estimated the net again. On that estimate the register's hold read +0.121 ns at fast, so the mend saw nothing; sign-off read -0.1298 ns there. Reading the SPEF again for the nets whose pins and cells had not changed, and estimating the rest again, took the probe's view back to -0.1319 ns at that pin, the extraction's figure.
- Net _44005_ (sg13g2_nor3_2 _61466_ at 717, 2,338 um, two loads near 720, 1,990 um): 0.269 pF of extracted wire, 2.67 ns of slew at slow against 2.51 ns. repair_design judges the net on the Steiner estimate of its placement, about a third of that, and counted it repaired with no change in a probe, as in both of run 022's rounds. A buffer (sg13g2_buf_8) beside the driver, taking both loads, removed the pin from the violator list of the extracted view in a second probe.

Changes (commit 8e8538f)
------------------------

- After repair_design, after each setup-repair pass, after each hold-repair pass and after the hold mend, restore_extraction (flow/eco_restore.tcl) reads sign-off's SPEF of each corner again for every net whose pins and cells are those of the round's start (flow/spef_subset.py writes that part of the file) and estimates every other net again. Reading a SPEF drops the corner's earlier parasitics, hence the second step.
- Setup repair and hold repair run in up to three passes each, each on the restored view, while a pass raises the worst slack.
- mend_electrical buffers each net with a pin still over its slew or capacitance limit on the restored view, pads left out.

Result
------

============================== ====================== ====================== ====================== ======================
ECO on run 019's routed        run 023 (one round,    run 025 round 1        run 025 round 2        run 025 round 3
database                       no restore)
============================== ====================== ====================== ====================== ======================
round's view: after the clock  -0.729 ns, hold        the same               +0.030 ns, hold        +0.032 ns, hold
balance                        -0.665 ns                                     -0.061 ns              -0.015 ns
after repair_design, restored  -0.244 ns (not         -0.251 ns; 2 nets      -1.654 ns; none        +0.032 ns; none
                               restored)              mended                 mended
after setup repair, restored   +0.031 ns (not         +0.024 ns (1 pass)     +0.030 ns (1 pass)     +0.032 ns (1 pass)
                               restored)
after hold repair, own view    +0.050 ns              +0.050 ns              +0.050 ns              +0.050 ns
the same, restored             --                     -0.108 ns (two         -0.010 ns (two         -0.015 ns (1 pass)
                                                      passes, same figure)   passes, same figure)
after hold mend, restored      +0.050 ns (not         -0.043 ns (1 cell;     -0.010 ns (1 cell;     +0.009 ns (1 cell,
                               restored)              reg_hold[2] refused    reg_hold[2] refused    reg_hold[2])
                                                      at 1.491 ns setup)     again)
cells new, resized or moved    470 (487 nets          479 (495 nets          44 (47 nets            6 (6 nets rerouted)
                               rerouted)              rerouted)              rerouted)
antenna diode rounds           18, 0                  18, 0                  5, 0                   3, 1, 0
result, sign-off's extraction  -0.1032 ns (TNS        +0.0296 ns (TNS 0),    +0.0316 ns (TNS 0),    +0.0360 ns (TNS 0),
                               -0.6848), hold         hold -0.0614 ns (TNS   hold -0.0148 ns (TNS   hold +0.0018 ns (TNS
                               -0.1319 ns             -0.1330)               -0.0148)               0)
gap, view to extraction        setup 0.134 ns         setup 0.006 ns, hold   setup 0.002 ns, hold   setup 0.004 ns, hold
                                                      0.018 ns               0.005 ns               0.007 ns
round and its measuring        38 + 4 minutes (eight  54 + 4 minutes         38 + 4 minutes         47 + 4 minutes
                               threads)
============================== ====================== ====================== ====================== ======================

Setup is met at slow on sign-off's extraction from the first round on. The gap between the round's view and the extraction, 0.134 ns in run 023 and 0.310 ns in run 022, is a few picoseconds now: the remaining estimate error on new and changed nets no longer shows at the worst path. In the second round, repair_design's restored view read -1.654 ns (TNS -77 ns) after it had buffered 14 of 80 nets, and the setup pass took it back to +0.030 ns; which nets did that was not traced. The hold repair's own view read +0.050 ns in every pass and the restored view the same miss as before it: the repair's gain at the missing endpoints is the estimate of the nets that it tried and took back, as found in the probe. The mend closed u_core.u_link.capture_data[21] in the first round (the pin of runs 022 and 023) and refused u_core.u_regs.reg_hold[2]/D (shift mode, from the TAP), whose setup slack of 1.491 ns lay under the mend's 1.5 ns; the third round ran with the ECO round's own threshold of 1.0 ns (ECO_HOLD_MEND_SETUP, in the working tree, copied into a separate folder for the round).

Final stage and sign-off
------------------------

The third round's result became 5_3_eco (as flow/eco_rounds.sh takes the best round), and the final stage, the views, the GDS, sign-off (-j 8) and our own checks ran on it in a clone at commit 8e8538f with commit 53d36a9's ECO changes and run 019's build folder up to routing (``make -o build/flow/5_3_eco.odb``; check-floorplan-final's recipe as separate commands, since its sub-make does not take ``-o``). The flow's final view read setup +0.332 ns and hold -0.000 ns.

``SIGNOFF FAIL bulkhead (not signed off): 27 passed; failed: slack; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults`` (53 minutes with our own checks beside it; figures setup_slack_ns 0.035996, hold_slack_ns 0.001805, power_mw 115.19).

- slack: every setup and hold item passes in every mode and corner; the check fails only on its pending row, which it asks to remove (``nothing fails under the pending row bulkhead:slack: remove the row``). Worst setup +0.0360 ns at slow, u_core.u_tap.reg_addr[1] to u_core.u_regs.reg_hold[4] under the TAP crossing's set_max_delay of 8.68 ns, through three of the shift-mode hold delay cells; worst hold +0.0019 ns at fast in shift mode (runs/025-signoff-excerpts.txt).
- electrical: one pin, u_pad_test_mode/p2c at 1.264 ns against the pad's 1.2 ns at slow in every mode; _44005_'s three pins are gone. The mend skipped pad pins; commit 3d1eb75 takes core-side pad pins (a probe on this final database: an sg13g2_buf_8 at the core's edge in front of the 12 loads of test_mode_core, and no pin left over its limit but the board side of u_pad_tdo).
- clocks: clock-pin slew 333.63 ps at typical at 180 of 8,124 pins, as before (the tree is run 019's, option off).
- Passed: lock, design, size, structure, placement, antenna, crossings, grid, bench, routing, coverage, equiv, power, macros, gatesim, parasitics, corners, ir, constrained, exceptions, sdc, rtl, mutants, drc (3 of 3), lvs (25 of 25), goals and record (20 of 20, against run 022's figures within their tolerances). runs/signoff.csv now holds this run's figures (sign-off's --record with its slack, power, routing and record groups on the same database).

Own checks on the final database: check-clocks FAIL on the clock-pin slew only (0.334 ns at typical); core_clk skew 0.350 ns at slow (3.757 to 4.106 ns), 0.208 ns at typical and 0.221 ns at fast, within 0.40 ns. check-gating, check-scan, check-xreset, check-tm2 PASS; check-power PASS (idle 12.5%, partial 39.4%); check-ir PASS (0.318% worst). check-floorplan-final's recipe, run as separate commands: the floorplan check passes on the final database, and the planted TopMetal1 wire is rejected (3 segments found); a first try of the planted-wire step ran without the flow's settings and stopped on a missing variable, and was run again with them.

Decision
--------

The ECO stage keeps the restore, the repair passes and the electrical mend (commit 8e8538f), and the round's own mend threshold with up to three rounds (commit 53d36a9). The electrical mend now takes core-side pad pins as well (commit 3d1eb75), which no round has run yet. The clock-pin slew is the one class that this run leaves as it was; the leaf level for the whole branch (commit 54dcc7b) is the change for it, and the next complete run measures it.
