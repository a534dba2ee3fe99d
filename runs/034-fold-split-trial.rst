Fold multiplier split over stages 2 and 3, to global route
==========================================================

Run 034 took commit 18d99b3 from a clean clone into ``make grt THREADS=12``. Against run 033's commit it holds two RTL changes: the fold's Booth multiplier leaves stage 2 as four carry-save rows and stage 3 takes the last two full-adder levels before its final add (commit 0754358), and the acquisition locks on the third agreeing passing search (commit 18d99b3). The flow and constraints are run 033's. The question was whether the split takes the fold's stage 2 off the top of the setup list without moving the loop latency.

Cause and change
----------------

In run 033 stage 2 held the Booth digit selects, six full-adder levels and long wires: about 9.5 ns of data path at slow against the 8.68 ns period, while stage 3 (a 67-bit carry-select add of two rows) had 1.70 ns of slack on the final database. Registering four rows instead of two moves two adder levels across the stage-2 register. Synthesis gives 63,871 cells against 63,395.

Stages
------

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 02              as run 033
placement, scan, legalizing    0 h 25              -6.74 ns unsized (TNS -5,393.05 ns; run 033: -5.63 ns, -6,845.6 ns), 2,469,602 um2 (59%)
tree                           0 h 40              -1.93 ns (TNS -422.39 ns; run 033: -2.54 ns, -63.88 ns), hold 0.00 ns; 805 hold buffers (run 033: 938); core_clk registers 4.176 to 4.875 ns at slow on estimates; 2,663,420 um2 (64%)
global route                   1 h 13              no overflow; global-route parasitics -8.96 ns (TNS -1,443.2 ns, 1,214 endpoints) before setup repair and -6.63 ns (194 endpoints, worst u_core.u_tracker.s2_rows[228]) after it (run 033: -6.40 and -3.19 ns, 714 and 64 endpoints); the stage's closing report -1.16 ns (TNS -62.44 ns), hold -1.38 ns (run 033: -1.91, -28.01, -0.82 ns); 2,680,965 um2
============================== =================== ==========================================================

Worst paths at the tree stage
-----------------------------

Both tree-stage databases were read again the same way (placement estimates, propagated clocks, slow, flow SDC):

========================================= ============ ============
endpoints                                 run 033      run 034
========================================= ============ ============
fold stage 2 (s2_sum, s2_carry; s2_rows)  -2.54 ns     -0.89 ns
fold stage 3 (s3_position)                +0.20 ns     -0.60 ns
worst of the design                       -2.54 ns     -1.93 ns
========================================= ============ ============

The split takes 1.65 ns off stage 2 and costs stage 3 0.80 ns, and the fold is no longer the worst path at the tree stage. The twelve worst endpoints of run 034 are the event buffer's queue table (u_core.u_events.queue_table, -1.93 ns, launched from u_core.u_mbist.step[0] through the memory select) and the loop update's symbol start (u_core.u_tracker.ref_start and symbol, -1.90 ns, launched from s7_symbol). Both paths hold single-drive gates over 0.13 to 0.15 pF (an sg13g2_nand3_1 of 1.77 ns and an sg13g2_nor2_2 of 1.68 ns at slow). Neither was within the twelve worst of run 033's tree stage.

The global route's own parasitics still read the fold's stage-2 register worst (-6.63 ns after repair at s2_rows[228]). Run 033 read -3.19 ns there and -2.58 ns on sign-off's extraction of the routed database, so that view is pessimistic for these nets, but by how much for run 034 is not known.

Outcome
-------

The split is kept. It does not close timing on its own: the tree stage is 0.61 ns better at its worst and 358 ns worse in total, and the global-route parasitics read the fold worse than in run 033. The event buffer's queue and the loop update are the next causes to take out, together with the spread of the fold's cells.

Not done
--------

Routing, the ECO stage, the GDS, sign-off and the own checks of this commit were not run, so the record gives no sign-off figure. Power, skew and utilization on the final database are not known for this commit.
