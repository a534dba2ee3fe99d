Make signoff of commit c9e8eb6 from a clean clone
=================================================

Run 024 took commit c9e8eb6 from a clean clone (build folder empty, a link to a folder of its own) through ``make signoff THREADS=14`` in one uninterrupted run: every flow stage, the ECO stage's two rounds, the final database, the views, the sealed and filled GDS, then sign-off beside our own checks. From its placement stage on, run 025's trial ECO rounds and run 026's power runs ran beside it (six and three threads), so the machine was oversubscribed while it routed (about 20 threads on 15 cores); its duration counts that.

``signoff: 252 minutes, failed: check-clocks signoff`` (build/signoff/duration.txt): 3 h 29 min to the sealed, filled GDS and 52 minutes of sign-off and our own checks side by side. Run 017's release run took 339 minutes with one ECO round.

Stages
------

The placed, tree and routed databases are byte-identical to run 019's (commit c7b4933, 14 threads; md5 of 3_place.odb, 4_cts.odb and 5_2_route.odb), since the commits between change the tree stage only by options that are off, and the later stages' figures up to routing repeat run 019's.

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 02              as run 019
placement, scan, legalizing    0 h 26              -5.06 ns unsized (as run 019)
tree                           0 h 40              -0.58 ns (TNS -8.38), hold -0.64 ns
global route                   1 h 11              -0.35 ns (TNS -1.21), hold -0.39 ns, no overflow
detailed route                 2 h 20              sign-off's extraction: -0.8130 ns (TNS -13.98), hold -0.5709 ns
ECO round 1                    2 h 51              sign-off's extraction: -0.1032 ns (TNS -0.6848), hold -0.1319 ns
ECO round 2                    3 h 17              sign-off's extraction: +0.0798 ns (TNS 0), hold -0.1226 ns
final database, views, GDS     3 h 29              flow's final view: +0.333 ns, hold -0.133 ns
sign-off and own checks        4 h 12              below
============================== =================== ==========================================================

ECO round 1 repeats run 023's figures exactly (the same round on the same database at eight threads). Round 2 added 55 cells, no open net, diode rounds 7 and 0.

Sign-off
--------

``SIGNOFF FAIL bulkhead (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults``

Passed: lock, design, size, structure, antenna, placement, bench, crossings, macros, grid, coverage, parasitics, gatesim, constrained, exceptions, sdc, corners, power, equiv, mutants, routing, rtl, ir, drc (3 of 3), lvs (25 of 25) and goals. Figures: setup_slack_ns 0.079798, hold_slack_ns -0.12256, power_mw 115.17, cell_area_um2 1.3282e+06, wire_length_um 6.223e+06, excepted_endpoints 1010.

- slack: setup is met in every mode at slow and fast (the first sign-off with setup met). Hold misses in shift mode at one endpoint, tag_data[21] to u_core.u_link.capture_data[21]/D: -0.12256 ns at slow, -0.10994 ns at typical, -0.0897 ns at fast (3 endpoints at fast, 0.1085 ns in all). The cause is the ECO rounds' hold repair, which read that pin met on an estimate of its pad net after it had tried a cell there and taken it back (record 'ECO rounds with the extraction restored on unchanged nets, on run 019's routed database'); commit 8e8538f fixes it.
- electrical: 4 slew pins at slow on net _44005_ (2.674 ns against 2.507 ns), in every mode, as in run 022; repair_design judges that net on a Steiner estimate a third of its extracted wire (same record; commit 8e8538f buffers such nets).
- clocks: clock-pin slew 325.34 ps at typical at 182 of 8,124 pins (u_core.u_estimator.acq_a16[8]/CLK); CLOCK_LEAF_BRANCH, on since commit 54dcc7b, is the change for it (records 021 and 026).
- record: fails only on the setup figure, +0.0798 ns against run 022's -0.10654 ns in runs/signoff.csv.
- antenna: no net over the rule (the ECO rounds' diode rounds went 18, 0 and 7, 0).

Own checks
----------

========================== ======================================================================================
check                      result
========================== ======================================================================================
check-floorplan-final      PASS (the planted TopMetal1 wire is rejected: 3 segments found)
check-gating               PASS, 98.3% (7,989 of 8,124 flops behind 87 gates)
check-clocks               FAIL on the clock-pin slew only: 0.325 ns at typical (0.355 ns at slow, 0.307 ns at fast); core_clk skew 0.348 ns at slow (3.757 to 4.105 ns), 0.207 ns at typical, 0.224 ns at fast, within 0.40 ns; macro clock pins at most 0.200 ns ahead; tag capture branch 2 buffers, 0.385 ns below the pad
check-scan                 PASS, 24 chains, 8,124 flops, 756 cycles
check-xreset               PASS on the RTL and the final netlist
check-tm2                  PASS, 256 shapes wider than 5 um
check-power                PASS: idle 12.5%, partial 39.5% (35.27 of 89.40 mW of core); 246,238 of 246,891 pins annotated
check-ir                   PASS, worst static drop 0.318% at 1.25 times power (workload VDD; VSS 0.265%; partial 0.163% and 0.132%; idle 0.074% and 0.062%)
========================== ======================================================================================

Decision
--------

The run gives the duration of a complete run at 14 threads with two ECO rounds (252 minutes on a shared machine), and shows the state of commit c9e8eb6: setup met for the first time at sign-off, hold missed at one shift-mode endpoint, four slew pins on one net, and the clock-pin slew. The causes of the hold and slew misses are in record 025, and the commits after c9e8eb6 (8e8538f, 53d36a9) change the ECO stage at them; commit 54dcc7b turns on the leaf level for the whole branch for the clock-pin slew. The next complete run is of the commit that holds all three.
