Make signoff of commit 7adca5c from a clean clone
=================================================

Run 036 took commit 7adca5c from a clean clone (build folder a link to an empty folder of its own) into ``make signoff THREADS=12`` on 2027-01-01 at 06:25. The commit holds the RTL of commit bf94bd4 (both rounds of design-defect mends, the fold's multiplier split over stages 2 and 3, the lock on the third agreeing passing search with the neighbour bound of 8, and the post-run clear off the event buffer's queue table) and the flow of run 035 with the ECO round's setup repair limited to sizing and the llr-hold stage's legalizing fallback (commits c416476 to 7adca5c). The run's stages up to routing took 4 h 05 min, against run 035's 2 h 12 min at the same thread count, since trial 037 (placement to routing at twelve threads) and a CI dry run ran beside it; at that pace the three ECO rounds, the llr-hold stage and sign-off could not finish in the time left, so run 036's own stages were stopped in the third ECO round. To have a sign-off of a layout of the current RTL, ECO round 1's result was taken through the later stages of the same commit in a copy of the build folder (below).

Stages
------

Up to the routed database the flow is that of run 035 and the thread count the same, and every figure repeats run 035's.

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 03              56.7% at the floorplan (cells 1,116,685 um2)
placement, scan, legalizing    0 h 32              -6.09 ns unsized (TNS -5,538.54 ns), 2,462,618 um2 (59%)
tree                           0 h 58              -2.14 ns (TNS -155.82 ns), hold 0.00 ns; 918 hold buffers; 2,662,620 um2 (64%)
global route                   1 h 46              no overflow; -6.59 ns before repair and -1.54 ns after it (TNS -132.30 ns) in the stage's closing report, hold -0.26 ns; 2,676,658 um2
route                          4 h 05              0 violations; diode rounds 57 to 3, 3 to 1, 1 to 1, then one guard buffer (sg13g2_buf_8 in front of a link FIFO word register) and no net left over the rule; sign-off's extraction: setup -1.8119 ns (TNS -166.71 ns), hold -0.2444 ns (TNS -13.72 ns)
ECO round 1                    5 h 22              core_clk branches: 22 stages added, 31 removed; setup repair by sizing took the round's own view from -1.812 to -1.946 ns; hold repair to +0.035 ns; 446 cells new, resized or moved, 482 nets rerouted, diode rounds 24 to 1 to 0; sign-off's extraction of its result: setup -1.8080 ns (TNS -163.45 ns), hold -0.0270 ns (TNS -0.0270 ns)
ECO round 2                    6 h 23              core_clk branches: 1 stage added, 1 removed; hold repair to +0.039 ns in the round's own view; 71 cells new, resized or moved, 83 nets rerouted, diode round 11 to 0; sign-off's extraction of its result: setup -1.8172 ns (TNS -160.38 ns), hold +0.0195 ns
ECO round 3                    --                  started at 6 h 23 on round 2's result, since round 2 raised the worst setup plus worst hold slack; its own view read setup -1.817 ns and hold +0.019 ns after its repairs, with 16 cells new, resized or moved and 19 nets to reroute; stopped in its routing at 6 h 49, so that the sign-off beside it had the machine
============================== =================== ==========================================================

Worst paths at the tree stage
-----------------------------

The tree-stage database read with placement estimates, propagated clocks, slow and the flow SDC (report_checks, fields cap, slew, fanout):

- the fold's stage 2, u_core.u_tracker.s1_offset[7] to s2_rows[20], -2.139 ns. Of its 9.71 ns of data path, 1.66 ns is one sg13g2_xor2_1 of the Booth digit selects driving 0.143 pF, and 3.60 ns three sg13g2_xnor2_1 of the adder tree each driving 0.105 to 0.115 pF; the kit has no larger size of either gate, and the tree stage's repair left those nets without a buffer. The capturing register's clock arrives 0.60 ns before the launching one's (3.991 against 4.593 ns of insertion). Four stage-2 endpoints are below -1.6 ns; stage 3 reads -0.145 ns at worst;
- the loop update's symbol start, s7_symbol[1] to ref_start[3], -1.369 ns, with sg13g2_nor2_2 and sg13g2_a21oi_2 gates driving 0.16 to 0.21 pF (1.12, 0.87 and 1.04 ns); ref_start, symbol, track_p and track_r fill most of the 40 worst endpoints after the fold;
- the event buffer's queue table, queue_owed[16] to queue_table[2][13], -1.076 ns, with an sg13g2_nor4_2 driving 0.129 pF (1.41 ns).

Each of the three is bound by weak gates driving long wires, not by the number of logic levels.

Later stages on ECO round 1's result
------------------------------------

When round 1's measurement was written (5 h 21 min), the build folder was copied to a folder of its own, round 1's database and netlist were put in place as the ECO stage's result (5_3_eco, as the ECO stage writes its best round), and ``make signoff THREADS=12`` ran in a second clean clone of commit 7adca5c on that folder. Make took every stage up to the ECO stage as done, since their inputs' content was unchanged, and ran the llr-hold, final, views and GDS stages, then sign-off beside the own checks; that took 105 minutes (build/signoff/duration.txt: failed check-floorplan-final, check-clocks, check-power and signoff). Round 2 and later rounds of run 036 went on beside it.

The result is a layout of the current RTL made by the stages of the current flow, but not the flow's own result: the ECO stage goes on to round 2 when a round improves (run 035's round 2 read -1.8172 ns of setup and +0.0195 ns of hold on the same database), and keeps the best. Its figures below are those of round 1's database after the llr-hold stage.

The llr-hold stage read the LLR outputs' hold at fast on sign-off's extraction of round 1's result with 5% derating: 13 of the 26 outputs were short of the 0.10 ns margin, the worst llr_data[16] at -0.1883 ns and llr_data[15] at -0.1874 ns. It put 16 sg13g2_dlygate4sd3_1 in front of them in two passes, after which its view read +0.1475 ns at the least (llr_data[6]), and rerouted 14 nets with no open net and no net over the antenna rule. The final stage's own report read setup -1.400 ns (TNS -104.99 ns) and hold -0.043 ns.

Sign-off
--------

Sign-off of round 1's result after the later stages: SIGNOFF FAIL, 27 passed. The passes are lock, design, size, structure, antenna, bench (17 of 17), placement, macros, crossings, parasitics, corners, grid, coverage, clocks, constrained, exceptions, sdc, power, ir, routing, gatesim (24 of 24), equiv, mutants (the same seven survivors as before), rtl, lvs (25 of 25), drc (3 of 3) and goals. Failed: slack and electrical. Open: record. Excerpts, with the worst setup and hold paths, are in runs/036-signoff-excerpts.txt.

- slack: setup -1.8091 ns at slow in func and mbist, 197 endpoints (-163.5 ns in all), worst u_core.u_events.queue_owed[16] to u_core.u_events.queue_table[2][13]. An sg13g2_nor4_2 drives 0.104 pF (1.12 ns), and three repair buffers carry the path over 0.13 to 0.25 pF of wire. Sorted by register group, from sign-off's timing table:

  ===================================== =========== ========== ============
  group                                 endpoints   worst (ns) total (ns)
  ===================================== =========== ========== ============
  u_events.queue_table                  72          -1.8091    -109.4
  u_events.queue_owed                   19          -1.3863    -17.72
  u_events.queue_has_table              4           -1.2294    -4.46
  u_events.win_table                    24          -0.9355    -19.69
  u_tracker.s2_rows (fold stage 2)      13          -0.6986    -3.20
  u_tracker.track_p                     1           -0.4723    -0.47
  u_tracker.ref_start                   13          -0.4482    -2.93
  u_estimator.u_est_gate                6           -0.4014    -1.09
  others (11 groups)                    45          -0.3794    -4.59
  ===================================== =========== ========== ============

  Hold -0.0279 ns at slow and -0.0022 ns at typical in func, shift and mbist at one endpoint, u_core.u_events.bank_a_din[13] to the SRAM pin u_core.u_event3.u_macro/A_DIN[13]; round 2 met it on its own result. The LLR outputs meet hold at fast, so the pending row of run 033's output-hold miss has nothing under it.
- electrical: two pins of one net over the slew limit at slow in every mode, an sg13g2_a22oi_1 (_061977_) driving a long wire to the repair buffer wire48736 (sg13g2_buf_8), 2.83 ns against 2.507 ns.
- record: runs/signoff.csv holds run 027's figures; nine differ beyond their tolerance (setup, synthesized cells 63,279, timed endpoints 62,137, cell area 1,479,000 um2, wire length 6.59 m, exceptions 29, excepted endpoints 1,052, and both ends of the bench's steady window, 37,444 to 113,000 ns). Sign-off's --record was not run.

Figures: 63,279 synthesized cells, cell area 1.479 mm2, wire length 6.59 m, power 122.04 mW on the workload at typical, timed endpoints 62,137.

Own checks
----------

check-floorplan-final FAIL on utilization only: 65.5% against its bound of 62% (cells 1,478,956 um2, macros 1,205,201 um2); no signal or clock wire above Metal5, every scan flop in one of 24 balanced chains. check-clocks FAIL on the core_clk skew: 0.502 ns at slow against 0.40 ns (0.357 ns at typical, 0.323 ns at fast; insertion 3.774 to 4.275 ns at slow); clock-pin slew 0.108 ns at typical (0.166 ns at slow); tag capture branch 2 buffers, 0.494 ns below the pad at slow; utilization 64.0% of the whole core (2,680,510 of 4,188,013 um2). check-power FAIL on the partial load: 40.2% against 40% (40.21 of 100.10 mW of core, one event bank selected); idle 12.1% passes (full load 123.0 mW, partial 52.6 mW, idle 18.4 mW in all). check-gating PASS (98.5%, 8,905 of 9,042 flops behind 89 gates), check-scan PASS (24 chains, 9,042 flops, 848 shift cycles), check-xreset PASS, check-tm2 PASS (256 shapes), check-ir PASS (0.340% worst static drop at 1.25 times power). check-gating, check-scan, check-xreset, check-tm2 and check-power refused their planted bad inputs in the same run.

Not done
--------

Run 036's own stages did not finish: its third ECO round was stopped unfinished, and its llr-hold, final and GDS stages and sign-off did not run. The sign-off above is of round 1's result, not of the flow's choice, which would be round 2 or round 3; round 2 met the SRAM data pin's hold that round 1 misses. Sign-off's --record was not run. The paths below zero were not repaired further, and no ECO beyond the flow's stages was run.

Trial 037 and a CI dry run ran beside this run's placement, tree, global-route and routing stages, and those stages took 4 h 05 min against run 035's 2 h 12 min at the same thread count.
