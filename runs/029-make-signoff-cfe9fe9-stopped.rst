Make signoff of commit cfe9fe9, stopped after the tree stage
============================================================

Run 029 took commit cfe9fe9 from a clean clone (build folder a link to an empty folder of its own) into ``make signoff THREADS=14``. The commit holds the RTL mends of nine design defects (photons lost after two quick closes, set loads over several boundaries, rst_n during a memory BIST run, the 40-bit time wrap, the acquisition margin, the rate steps during the search, ACQ_RESULT's reset, the latest table after a FIXED window, LATE during an MBIST start) and the pauses of the tracker behind a pass and a set load, with a bench phase for each. The flow is run 027's.

The run was stopped during global routing, 48 minutes in, once the tree stage's figures were read: the new logic had made paths that the flow could not repair, so the layout would not have been worth finishing.

Stages
------

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 01              54.6% at the floorplan (cells 1,031,780 um2; run 027: 53.9%)
placement, scan, legalizing    about 0 h 20        -8.88 ns unsized (TNS -8,208.5 ns; run 027: -5.06 ns, -4,105.1 ns)
tree                           about 0 h 44        -3.62 ns (TNS -284.52), hold -0.06 ns; skew 0.483 ns at slow on estimates
global route                   stopped at 0 h 48   --
============================== =================== ==========================================================

The tree stage's setup repair ended at -3.666 ns with 3,488 endpoints below zero (``u_core.u_estimator.acq_margin$_DFFE_PP_/D`` worst), and its hold repair put in 1,419 buffers (+0.9% area) for 1,180 endpoints, the worst -3.763 ns at ``u_core.u_estimator.head[145]$_DFFE_PP_/SCD``. The design area after the tree stage was 2,569,341 um2 (61%).

Worst endpoints
---------------

The tree-stage database was read again with placement estimates at slow (report_checks, flow SDC):

=============================================== ========== =================================================================
endpoint                                        slack (ns) path
=============================================== ========== =================================================================
u_core.u_estimator.margin_left, acq_margin      -3.39      margin multiplexer, 20-bit difference and sum, nine times the sum, 24-bit compare in one cycle
u_core.u_tracker.pace_target[33]                -2.30      the 56-bit sum of ref_start, the symbol span, C and half a slot
u_core.u_regs.reg_hold[4] (set_max_delay)       -1.96      TAP address through a 2.13 ns hold delay cell and the read multiplexer
u_core.u_estimator.margin_square[19]            -1.78      the difference's bit select in front of the square's adder
u_core.u_tracker.window_end[20]                 -1.59      the estimator queue's tail compare in est_ready_close, through the folder's close into the window update
=============================================== ========== =================================================================

Fix
---

Commit d4bce2a takes the first, second, fourth and fifth off their paths: the margin test registers each side's difference and bound in a cycle of their own, est_ready_close comes from the queue count alone, and the pacer's target reduces its three terms in carry-save form before one carry chain. On the synthesized netlists without wires (slow corner, ideal clocks), the slack to pace_target[33] goes from +3.90 to +5.25 ns (commit 9cca12c: +5.04), to acq_margin from +0.68 to +5.98 ns, to margin_square[19] from +1.80 to +4.98 ns and to window_end[20] from +1.49 to +2.92 ns (9cca12c: +2.64). The reg_hold path is the TAP crossing under its 8.68 ns set_max_delay, which reads +6.29 ns without wires on both commits; its miss here is the hold delay cell that the tree stage's hold repair put on it, as in earlier runs, where the ECO rounds took it up.

Not done
--------

Global routing, routing, the ECO stage, the GDS, sign-off and the own checks of this commit were not run. The unsized placement figure (-8.88 ns against -5.06 ns) was not traced further than the paths above.
