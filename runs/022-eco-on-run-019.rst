ECO stage of commit 37257c9 on run 019's routed database, and sign-off of its result
====================================================================================

Run 022 ran the ECO stage of commit 37257c9 (flow/eco_rounds.sh with ECO_ROUNDS=2, on eight threads) on run 019's routed database (5_2_route.odb of commit c7b4933, 14 threads), in a copy of the working tree whose flow/eco.tcl differs from the commit's by one comment line. The stages before the ECO stage are run 019's: the commits since c7b4933 change the route stage only where its antenna rounds would go on past a round with no net left, and run 019's rounds ended at 0 (52, 8, 2, 0). The result then went through the final stage, the views, the GDS, sign-off and our own checks of commit 37257c9, in a clean clone of that commit with a copy of run 019's build folder, by ``make -o build/flow/5_3_eco.odb`` for each of those targets (THREADS=14, ``signoff run signoff/bulkhead.toml -j 10``), so that make kept the ECO result and built nothing before it. It is not a ``make signoff`` from a clean checkout: the stages up to routing belong to commit c7b4933. The committed routed picture (runs/routed.png, ``make picture`` on the final database) is this run's, and runs/022-signoff-excerpts.txt holds sign-off's worst setup and hold paths and check-clocks' core_clk lines.

What changed in the ECO stage
-----------------------------

Run 019's round repaired on sign-off's extraction but timed the nets of its own new cells with pin capacitance alone, because no estimate source was set: it read -0.353 ns where sign-off's extraction of its result read -1.0385 ns, at a hold-repair delay cell on a 139 fF net. Commit 37257c9 sets the placement estimate as the resizer's source after reading the SPEF files (``est::set_parasitics_src placement``), so that every net that a repair, insert_buffer or remove_buffers makes or reconnects is estimated at once with flow/rc.tcl's RC, and every other net keeps the extraction. Probes on run 019's routed database showed it: timing with the source set read the same -0.8130 ns as the SPEF files alone, a resize kept the extracted net (183.7 fF before and after), and a delay cell inserted about 1,000 um from its load got 273 fF of wire at once.

The rounds
----------

========================== =========================== =========================== ===========================
ECO                        run 019, round 1 (c7b4933)  run 022, round 1            run 022, round 2
========================== =========================== =========================== ===========================
database read, extracted   -0.813 ns (TNS -13.98),     the same                    round 1's result: -0.292 ns
                           hold -0.571 ns                                          (TNS -1.34), hold -0.132 ns
after the clock balance    --                          -0.729 ns (TNS -11.68),     -0.292 ns (TNS -1.34),
                                                       hold -0.665 ns              hold -0.132 ns
after repair_design        -0.711 ns (TNS -2.21)       -0.244 ns (TNS -1.50)       -1.515 ns (TNS -68.52)
after setup repair         -0.353 ns (TNS -0.57)       +0.018 ns                   +0.073 ns
hold buffers               541, to +0.050 ns           64, to +0.050 ns            11, to +0.050 ns
cells new, resized, moved  690 (762 nets rerouted)     467 (507 nets rerouted)     157 (158 nets rerouted)
antenna diode rounds       25, 2, 0                    18, 3, 0                    6, 0
result, sign-off's         -1.0385 ns (TNS -11.26),    -0.2920 ns (TNS -1.340),    -0.1065 ns (TNS -0.2385),
extraction                 hold -0.0417 ns             hold -0.1319 ns             hold -0.1298 ns (one
                                                       (TNS -0.451)                endpoint)
========================== =========================== =========================== ===========================

The rounds' own lines (``ECO ...`` in build/flow/logs/5_3_eco_1.log and 5_3_eco_2.log) give each figure; the last row is the measuring run of flow/eco_rounds.sh on sign-off's parasitics run of each result. The second round raised the score, so flow/eco_rounds.sh took 5_3_eco_2 as 5_3_eco. No guard buffer was needed: the diode rounds left no net over the rule in either round.

Clock branches on the extracted tree
------------------------------------

==================================== ======================== ======================== ========================
core_clk at slow, the round's view   round 1, before          round 1, after           round 2, after
(both corners' libraries loaded)
==================================== ======================== ======================== ========================
registers                            3.750 to 4.459 ns        3.832 to 4.188 ns        3.897 to 4.165 ns
skew                                 0.709 ns                 0.356 ns                 0.268 ns
stages added, removed                --                       28, 36 (82 nets routed)  5, 1 (11 nets routed)
widest spread inside one gate branch 0.213 ns                 0.213 ns                 0.214 ns
==================================== ======================== ======================== ========================

runs/022-clock-branches.txt gives every gated branch's insertion (earliest and latest register) before and after the first round's balance (generated by ``python3 flow/clock_branch_table.py build/flow/logs/5_3_eco_1.log "run 022, round 1" eco``). Round 2 read round 1's result on its own extraction at 0.351 ns (3.897 to 4.248 ns), so the balance made on the first extraction held on the second to 5 ps. What is left is the spread inside the branches (0.214 ns at most, 0.130 ns at the 90th percentile), which stage moves at a gate do not change.

Correlation of the round's view
-------------------------------

Round 1 read no path below +0.018 ns where sign-off's extraction of its result read -0.292 ns, and round 2 read +0.073 ns against -0.1065 ns. The worst path of round 1's result runs from u_core.u_folder.u_copy0.write_addr[1] to u_core.u_hist0.u_macro/B_DIN[18]: an sg13g2_xnor2_1 (_79600_) drives net _27266_, 355 um between its two pins, at 2.377 ns of slew and 1.929 ns of delay, on 184 fF of extracted wire, where flow/rc.tcl's estimate of such a net is about 91 fF. Setup repair had swapped the pins of that net's load, so the net was estimated again and lost its extracted wire in the round's view.

A comparison over the 2,032 nets that round 1 made (435) or whose extraction it changed (1,597), wire capacitance at slow, sign-off's extraction of the result against the placement estimate on the same database:

==================== ============== ======================================= =======================================
extracted wire       nets new,      new nets: extracted / estimate,         changed nets: extracted / estimate,
capacitance          changed        median (10th to 90th percentile)        median (10th to 90th percentile)
==================== ============== ======================================= =======================================
under 10 fF          274, 173       0.747 (0.550 to 1.077)                  0.818 (0.610 to 1.153)
10 to 30 fF          53, 225        0.819 (0.656 to 1.045)                  0.820 (0.598 to 1.029)
30 to 80 fF          30, 376        0.768 (0.634 to 0.933)                  0.809 (0.629 to 0.947)
80 to 200 fF         52, 477        0.897 (0.681 to 1.426)                  0.924 (0.696 to 1.656)
200 fF and more      26, 346        1.090 (0.856 to 1.690)                  1.425 (0.820 to 2.282)
==================== ============== ======================================= =======================================

The estimate is 20 to 25% high on short nets and low on the long ones, by up to three times (net43623: 292.8 fF extracted, 97.6 fF estimated), as a detour round a macro row would make it, which a Steiner tree does not take; a single scale cannot fit both ends. Timing the round's nets on their global routes, which do go round the macros, was tried twice inside the round's incremental router session and stopped both times at the first net of repair_design with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout34731/X' and net 'net34730' ... found route to 1 pins, expected 8``, the second time after a full global route of the routed database with the global-route stage's layer adjustments; the flow keeps the placement estimate.

Nets left open
--------------

The first attempt at the final stage's views stopped in sign-off's extraction of the final database: ``FAIL  parasitics   0 of 3 items passed`` with ``2 of 74397 loaded nets have no or partial parasitics (unrouted or open?): clock_delay_net_443633, clock_delay_net_1643645`` at each corner. Both are nets of the first round's clock-balance stages, from an sg13g2_buf_2 to its gate (2.4 um apart in one row, and 3.8 um across two rows), and both had neither a wire nor a guide in 5_3_eco_1.odb, where the other new stage nets had both. Sign-off's parasitics check had failed in the same way on the extraction of each round's result, but flow/eco_rounds.sh only looked for the SPEF files and went on; the rounds' figures above therefore read these two nets with pin capacitance alone (2.4 and 3.8 um of wire). Reconnecting a load pin of each inside a new incremental router session did not give them a guide either, and a full global route did.

Commit 4824f7a adds the step (flow/open_nets.tcl, route_open_nets) and makes flow/eco_rounds.sh stop when sign-off's parasitics check fails. The step ran on the second round's result as a scripted stage on the routed database, on eight threads:

``OPEN NETS 2 without wires after detailed routing: clock_delay_net_443633 clock_delay_net_1643645``, ``OPEN NETS guides after a full global route: 5 5``, then the detailed router with ``Number of violations = 0``, ``OPEN NETS routed`` and ``Found 0 net violations`` in the antenna check. Its database became 5_3_eco.odb for everything below. The new stop in flow/eco_rounds.sh was run once on the first round's result, which still holds the two open nets: its extract() printed the three ``fail`` lines of sign-off's parasitics check and ``sign-off's parasitics check failed on 5_3_eco_1``, and returned 1.

Sign-off and own checks of the result
-------------------------------------

The final stage read ``FINAL setup WNS 0.302 ns TNS 0.000 ns, hold WNS -0.139 ns`` in its own extraction, which the flow does not use for decisions. Sign-off ran from 16:31 to 17:17 beside our own checks (``signoff: 51 minutes`` from the final stage's start), on the filled GDS:

``SIGNOFF FAIL bulkhead (not signed off): 25 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``

- antenna: no net over the rule; the check failed only because signoff/pending still held run 017's antenna row (``nothing fails under the pending row bulkhead:antenna: remove the row``), which is removed since.
- record: ``excepted_endpoints: 1010, recorded as 1016``, since runs/signoff.csv held run 017's figures. ``signoff run signoff/bulkhead.toml --only size,placement,routing,power,slack,exceptions,constrained --record`` on the same database wrote run 022's figures to it afterwards.
- slack: ``setup/func/slow_1p08V_125C: -0.10654 ns ... u_core.u_folder.u_copy0.write_addr[1]$_DFF_P_/Q to u_core.u_hist0.u_macro/B_DIN[18]; 3 of 17523 endpoints miss, by 0.2385 ns in all`` (mbist the same), the path of the correlation section above; ``hold/shift/slow_1p08V_125C: -0.12976 ns ... tag_data[21] to u_core.u_link.capture_data[21]$_DFF_PN0_/D`` (-0.11475 ns at typical, -0.093404 ns at fast). capture_data[21] is the one tag capture register whose D pin sits on its pad's net without a delay cell, in run 019's routed database and in both rounds' results. The second round's hold repair started at that pin (-0.132 ns) and ended at +0.050 ns in its own view with 11 hold buffers, but the written database has no cell in front of that pin; the cause is not found.
- electrical: ``4 pins over; worst _61467_/B_N 2.674 ns (at most 2.507), _61522_/B 2.674 ns`` at slow in every mode, on net _44005_ (an sg13g2_nor3_2 driving two loads over 259 fF of extracted wire), which neither round changed: both rounds' reports before repair list it (2.88 ns before the first, 2.67 ns before the second), and their electrical repair left it. The fanout items at the clock-tree roots pass.
- clocks: ``slew/func/typ_1p20V_25C: 334.03 ps (at most 150), u_core.u_estimator.acq_a16[8]$_DFFE_PP_/CLK; 182 of 8124 pins over``.
- passed: lock, design, size, structure, placement, bench, crossings, macros, grid, parasitics, corners, coverage, constrained, exceptions, sdc, power, routing, equiv, gatesim, ir, rtl, mutants, drc, lvs (25 of 25 items) and goals.

Our own checks, from the same script (THREADS=14):

============================ ========================================================================
check                        run 022
============================ ========================================================================
check-clocks                 FAIL at typical only, on the clock-pin slew (0.334 ns against 0.150 ns);
                             core_clk skew 0.294 ns at slow (3.812 to 4.106 ns), 0.258 ns at typical,
                             0.281 ns at fast, against 0.40 ns; macro clock pins 0.255 ns ahead of the
                             registers' earliest at most (limit 0.60 ns); tag capture branch 0.385 ns
                             below the pad at slow
check-gating                 PASS (the ungated copy is rejected)
check-scan                   PASS (24 chains)
check-xreset                 PASS
check-tm2                    PASS (256 TopMetal2 shapes wider than 5 um)
check-power                  PASS: idle 12.5%, partial 39.4%
check-ir                     PASS: worst static drop 0.318% (workload VDD) at 1.25 times power,
                             against 2.0% (the check rejects a limit of 0%)
check-floorplan-final        PASS (its recipe run as separate commands, below); the check rejects a planted TopMetal1 clock
                             wire (3 segments found)
============================ ========================================================================

The first pass of check-floorplan-final was stopped: its recipe runs check-floorplan in a make of its own, which the ``-o`` flag does not reach, and that make began to build the tree stage again, since the tree stage's inputs changed after run 019. A second attempt to run it with another thread count made the final stage start again and was stopped as well, and make deleted the final database; the final stage then ran again on the same 5_3_eco.odb (THREADS=14, the same ``FINAL`` line), and check-floorplan on the final database and the planted-wire case ran as the target's recipe commands, with make's settings, before the record run above.
