Release run: make signoff of commit bf78ac3
===========================================

Run: ``make signoff THREADS=14`` in a clean clone of commit bf78ac3, started at 23:38 and run in one piece, without a stop or a restart, to the end of sign-off and our own checks at 05:17 (``signoff: 339 minutes, failed: check-clocks signoff``, build/signoff/duration.txt). It is the release run of release 1.0. The RTL and constraints are those of runs 013 and 016. The flow differs from run 016's in two ways:

- the electrical repair on global-route parasitics is on again (GRT_ELECTRICAL, commit 93ff78e), with a second legalizing pass of a 1,000 x 500 um search for a buffer that the repair's own legalizing cannot place; run 017 did not need it
- the hold fix of the ECO stage reads the numbers of earlier delay cells as decimal (commit 1687671), which the resumed part of run 016 had already used

Synthesis, placement and the tree stage gave databases identical to run 016's, byte for byte (3_place.odb and 4_cts.odb have the same checksums). The committed routed picture (runs/routed.png) was this run's final database until run 022's replaced it. The placement picture (runs/units.png) and the table of clock branches (runs/016-clock-branches.txt) are run 016's, which this run repeats.

Stages
------

============== ======= ========================================================================================
stage          ended   result
============== ======= ========================================================================================
synthesis      23:39   identical to runs 013 and 016 (56,741 cells)
placement      00:09   identical to run 016: -5.06 ns unsized (TNS -4,111.0 ns)
tree           00:31   identical to run 016: 87 gates, 76 clones, 118 delay cells and 832 sg13g2_buf_2 stages;
                       core_clk skew 0.394 ns at the end of the stage (placement parasitics); setup -1.09 ns,
                       hold -0.64 ns; 2,512,380 um2, 60%
global route   01:18   no overflow (Metal2 37.9%, 7,710,768 um); -5.67 ns before repair; -1.110 ns after setup
                       repair (as in run 016); the electrical repair on global-route parasitics found 87 slew
                       and 43 capacitance pins and inserted 152 buffers in 105 nets, legalized at the first
                       attempt; the stage ended at -0.29 ns (TNS -0.64 ns), hold -0.43 ns (run 016: -1.20 ns,
                       TNS -10.95 ns); 2,523,980 um2, 60%
detailed route 02:48   no router violation; antenna rounds 47, 7, 1 and 1 nets; on sign-off's extraction
                       (flow SDC) setup -0.572 ns (TNS -12.39 ns), hold -0.703 ns (run 016: -2.127 ns, TNS
                       -18.21 ns)
ECO round      04:01   repair_design -0.620 ns, setup repair -0.309 ns (TNS -0.62 ns), 559 hold buffers to
                       +0.050 ns, no hold-fix cell needed; 695 cells new, resized or moved, 761 nets rerouted;
                       antenna rounds 33, 3, 3, 1 and 1 nets; on sign-off's extraction of the result setup
                       -0.257 ns (TNS -0.359 ns), hold -0.0067 ns
final          04:13   final database (the flow's own extraction reads setup +0.117 ns, hold +0.001 ns, against
                       sign-off's -0.257 ns); Liberty views at slow and fast, the SDC of each mode, and the
                       sealed, filled GDS (fill 551 s)
sign-off       05:17   sign-off from 04:13 beside our own checks (LVS the last, 3,847 s): SIGNOFF FAIL,
                       25 checks passed, record failed, antenna, slack, clocks and electrical open
============== ======= ========================================================================================

Sign-off
--------

``signoff run signoff/bulkhead.toml -j 14`` on the final database ended SIGNOFF FAIL (25 passed; failed: record; open: antenna, slack, clocks, electrical). The checks, with the figure that decides each open one:

- passed: lock, design, size, structure, placement, bench, grid, macros, crossings, parasitics, coverage, corners, constrained, exceptions, sdc, gatesim, power, equiv, mutants, routing, rtl, ir, drc, lvs and goals
- open: slack, electrical, clocks, antenna (below)
- failed: record (below)
- not applicable: frozen, rebuilt, levels, faults

Coverage 97.5% of lines and 95.4% of branches, mutants 86.7% (26 of 30, 1 more equivalent) and 85.0% in control logic (17 of 20), goals 4 LLR slots per core cycle and no photon lost, LVS 25 of 25 items (182,856 instances, 77,082 nets and 67 ports compared), DRC 0 markers counted (957 Pad.fR markers inside the pad cells not counted; the kit's extra rules not run above 10,000 cells).

Slack: func and mbist setup -0.257 ns at slow (4 of 17,524 endpoints, TNS -0.359 ns), from u_core.u_tracker.symbol[1] to u_core.u_tracker.ref_start[37]; output hold -0.025 ns at fast at llr_data[17] (func, mbist); shift-mode hold -0.0067 ns at fast at u_core.u_regs.reg_hold[5]/D from u_core.u_tap.reg_addr[2] (2 endpoints, TNS -0.0087 ns). Shift and jtag setup are met.

Electrical: 6 slew pins at slow (worst u_core.u_tracker.next_start[41]/D and _71270_/Y, 3.222 ns against 2.507 ns), 1 capacitance pin at slow (u_core.u_tracker.racc[46]/Q, 304.1 fF against 300 fF), fanout 16 against 8 at the same 7 clock-tree root buffers of gate clones as in run 016, at every corner.

Clocks: clock-pin slew 349.88 ps at typical (limit 150 ps) at 199 of 8,124 pins, worst u_core.u_estimator.acq_a16[11]/CLK.

Antenna: one net, u_core.u_estimator.lag[160] on Metal2 at _84379_/A0, ratio 297.10 against 200. The route stage's rounds went from 47 nets to 7, 1 and 1, the ECO stage's from 33 to 3, 3, 1 and 1. Run 016's net was its neighbour lag[164], in the same way (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and the antenna net').

Record: the record check compares with runs/signoff.csv, which held run 016's figures, and failed on the one figure that moved by more than its bound::

    fail setup_slack_ns: -0.25694, recorded as -0.79598 (within 0.174)

``signoff run --only size,placement,routing,power,slack,exceptions,constrained --record`` on the same final database, in a second clone of commit bf78ac3, wrote run 017's figures to runs/signoff.csv.

``make handoff THREADS=14`` in the run's clone afterwards listed the 14 hand-off files (GDS of 144 MB, LEF with 67 pins and obstructions, Liberty at slow and fast, netlist, SPEF at three corners, the SDC of four modes, the pinout and the power summary) and passed; it rejects a LEF without pins and a missing netlist. The pinout that it wrote from this run's final database is identical to the committed one.

Our own checks
--------------

================ ======= ========================================================================================
check            result  figures
================ ======= ========================================================================================
floorplan-final  pass    outline, pads, macros, keep-out (no instance, no grid shape), layers, scan flops and
                         chains on the final database; no routed segment above Metal5; the planted TopMetal1
                         clock wire is rejected (3 segments found)
gating           pass    98.3% (7,989 of 8,124 flops behind 87 gates)
clocks           fail    core_clk skew 0.587 ns at slow (3.685 to 4.272 ns, 7,552 registers) against 0.40 ns;
                         0.365 ns at typical and 0.302 ns at fast; clock-pin slew 0.350 ns at typical against
                         0.150 ns (0.383 ns at slow); macros at most 0.086 ns ahead of the registers at slow; tag
                         capture branch 2 buffers, 0.372 ns below the pad at slow. Every corner was read before
                         the check failed. The make target stops there, before its two faulty inputs; run by
                         hand afterwards on this final database (scripts/clock_bad_input.tcl and
                         clock_skew_bad_input.tcl of commit bf78ac3), the check rejected the capture register
                         below a FIFO gate (0.998 ns below the pad) and the branch delayed by eight buffers
                         (skew 1.075 ns at slow)
scan             pass    24 chains, 8,124 flops, 756 cycles at 20 MHz on the final netlist; a cut chain is rejected
xreset           pass    RTL and final netlist; the RTL without the llr_clk divider's reset is rejected
tm2              pass    256 TopMetal2 shapes wider than 5 um on the final GDS; the planted pair is rejected
power            pass    idle 12.5% of full load (limit 15%), partial 39.4% (limit 40%); every SRAM selected in
                         idle is rejected
ir               pass    VDD 3.83 mV (0.319%), VSS 3.19 mV (0.266%) at 1.25 times full-load power; partial
                         0.164% and 0.136%; idle 0.073% and 0.064%; a limit of 0% is rejected
================ ======= ========================================================================================

Power
-----

Typical corner, sign-off's extraction, activity of every net from the bench's workload runs on the final netlist (the power reports of the check-power stage):

======================== ========== ========== ==========
run 017 (mW)             full       partial    idle
======================== ========== ========== ==========
total                    115.72     47.54      17.39
standard cells           81.33      34.59      10.20
of which clock network   42.35      21.80      8.51
SRAM                     8.10       0.66       0.01
pads                     26.28      12.29      7.18
======================== ========== ========== ==========

The figures are within 0.1 mW of run 016's, since the tree is the same; the buffers that the electrical repair on global-route parasitics added are in the logic.

Against run 016
---------------

======================================= ================== ==================
figure                                  run 016            run 017
======================================= ================== ==================
setup at slow (sign-off)                -0.796 ns (14)     -0.257 ns (4)
setup TNS at slow (sign-off)            -4.92 ns           -0.359 ns
worst hold (sign-off)                   -0.027 ns          -0.025 ns
slew / capacitance pins (slow)          10 / 3             6 / 1
fanout pins (clone roots)               7                  7
clock-pin slew at typical               328 ps (190 pins)  350 ps (199 pins)
core_clk skew at slow, extracted        0.595 ns           0.587 ns
core_clk skew at typical / fast         0.393 / 0.303 ns   0.365 / 0.302 ns
antenna nets                            1                  1
global route, end of stage              -1.20 ns           -0.29 ns
routed, sign-off's extraction           -2.127 ns          -0.572 ns
======================================= ================== ==================

The electrical repair on global-route parasitics is the only change in the stages that ran differently, and it took most of the setup miss: the routed database read -0.572 ns on sign-off's extraction where run 016's read -2.127 ns, and the ECO round ended at -0.257 ns. The clock figures are those of run 016's tree, routed again. The output-hold miss at llr_data[17] and the fanout at the clone roots are unchanged, since their fixes came after this run's commit (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and the antenna net').
