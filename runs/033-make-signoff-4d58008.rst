Make signoff of commit 4d58008 from a clean clone
=================================================

Run 033 took commit 4d58008 from a clean clone (build folder a link to an empty folder of its own) into ``make signoff THREADS=12`` in one uninterrupted run. The commit holds the RTL of run 031 (both rounds of design-defect mends) and three flow changes: routability-driven global placement (record 032), the wider legalizing pass after the global-route electrical repair as well, and no hold timing at the functional data pins of the link FIFO's read registers and the register-read hold, in shift mode nor in the flow, since shift mode does not capture them. It ran 278 minutes (build/signoff/duration.txt): about 4 h to the GDS, then sign-off beside the own checks.

Stages
------

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 02              56.6% at the floorplan (cells 1,113,203 um2), as run 031
placement, scan, legalizing    0 h 25              -5.63 ns unsized (TNS -6,845.6 ns), 2,458,939 um2 (59%); the same placed database as trial 032
tree                           0 h 41              -2.54 ns (TNS -63.88 ns; run 031: -3.97 ns, -103.67 ns), hold -0.01 ns; 938 hold buffers (run 031: 1,930); core_clk registers 4.271 to 4.797 ns at slow, 0.526 ns apart on estimates; 2,662,422 um2 (64%)
global route                   0 h 57              no overflow (run 031: 289 edges); -1.91 ns (TNS -28.01 ns), hold -0.82 ns after the stage's repairs; 2,675,326 um2; the legalizing after the electrical repair needed no wider search
route                          1 h 58              0 violations; diode rounds 59, 7, 1, 0; sign-off's extraction: setup -2.5837 ns (TNS -28.14 ns), hold -0.4055 ns (TNS -11.80 ns)
ECO round 1                    2 h 42              own view -0.909 ns (TNS -2.18 ns), hold +0.016 ns; sign-off's extraction of its result -2.8315 ns (TNS -19.10 ns), hold +0.0105 ns; clock balance 46 stages added, 28 removed
ECO round 2                    3 h 23              sign-off's extraction -2.0100 ns (TNS -17.76 ns), hold +0.0305 ns
ECO round 3                    3 h 54              sign-off's extraction -2.4390 ns (TNS -19.24 ns), hold +0.0361 ns; not kept, since it did not improve on round 2, whose result goes to the final stage
============================== =================== ==========================================================

The worst setup path of round 1's result on sign-off's extraction (report_checks with the flow SDC, slow) runs from u_core.u_tracker.s1_offset[1] through the fold's Booth multiplier to u_core.u_tracker.s2_sum[27]: two sg13g2_xnor2_1 gates drive 250 fF and 124 fF to the repair buffers wire49656 and wire49486 (2.41 ns and 1.28 ns), and the capturing clock arrives 0.64 ns before the launching one (3.47 against 4.11 ns of insertion). The round timed those nets on placement estimates, which is where its own view (-0.909 ns) and the extraction part. Of the 28 endpoints below zero on the extraction, 22 are the fold's stage-2 sum and carry bits, five the event buffer's window end word and queue table, and one the expander's symbol; the link's configuration register, run 031's worst, is not among them.

Sign-off
--------

SIGNOFF FAIL, 26 passed: lock, design, size, structure, placement, bench, antenna, crossings, coverage, grid, macros, parasitics, corners, routing, gatesim, equiv, power, exceptions, constrained, sdc, rtl, mutants, ir, drc (3 of 3), lvs (25 of 25) and goals. Failed: slack, clocks, electrical and record. Excerpts, with the worst setup and hold paths, are in runs/033-signoff-excerpts.txt.

- slack: setup -2.01 ns at slow in func and mbist, 35 endpoints (-17.76 ns in all), worst u_core.u_tracker.s1_offset[11] to u_core.u_tracker.s2_carry[31], the fold's first stage as above; output hold -0.047955 ns at fast in func and mbist at llr_data[15], which the flow leaves to sign-off. Every other mode and corner meets hold (shift +0.0305 ns at fast); jtag and shift meet setup. The pending row for run 027's hold miss has nothing under it and is removed.
- clocks and electrical fail only on pending rows of run 027 under which nothing fails now: the clock-pin slew is 109 ps at typical (limit 150 ps), and no pin is over its slew, capacitance or fanout limit. Those rows are removed.
- record: runs/signoff.csv holds run 027's figures; ten differ (setup, synthesized cells, timed endpoints, cell area, wire length, power, exceptions, excepted endpoints and the bench's steady window). Sign-off's --record needs a whole sign-off run on this database and was not run.

Figures: 63,369 synthesized cells, 60,598 logic cells, 8,935 registers, 86,540 placed cells, cell area 1,483,600 um2, utilization 64.2%, wire length 6.79 m, 0 router violations, 0 DRC violations; power 122.6 mW on the workload at typical (clock network 50.1 mW); static IR drop 0.315%; core_clk insertion 4.01 ns at slow.

Own checks
----------

check-floorplan-final FAIL on utilization only: 65.6% against its bound of 62% (cells 1,483,600 um2, macros 1,205,201 um2; run 027: 62.4%); every other item passes. check-clocks FAIL on the core_clk skew: 0.494 ns at slow against 0.40 ns (0.382 ns at typical, 0.340 ns at fast); clock-pin slew 0.109 ns at typical. check-power FAIL on the partial load: 40.1% against 40% (40.39 of 100.80 mW of core); idle 12.2% passes (full load 123.0 mW, partial 52.7 mW, idle 18.5 mW in all). check-ir PASS (0.356% worst), check-gating PASS (98.5%, 8,798 of 8,935 flops behind 89 gates), check-scan PASS (24 chains, 8,935 flops, 838 shift cycles), check-xreset PASS, check-tm2 PASS. check-gating, check-power and check-ir refused their planted bad inputs in the same run.

Not done
--------

The paths below zero were not repaired further: ECO round 3 made setup worse and the flow kept round 2. No ECO beyond the flow's rounds, no further run, and no --record were run. The 35 endpoints of the final setup miss were not listed one by one; the split given above is of ECO round 1's extraction.
