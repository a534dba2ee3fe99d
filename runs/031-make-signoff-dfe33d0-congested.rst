Make signoff of commit dfe33d0, stopped by congestion in global routing
=======================================================================

Run 031 took commit dfe33d0 from a clean clone (build folder a link to an empty folder of its own) into ``make signoff THREADS=12``. The commit holds the RTL of run 030 and the mends of four more design defects: the acquisition search locks only on two agreeing passing searches that also pass a contrast test of five standard deviations, the pacer waits for an estimate set by a photon or a rollover word, the crossing photon of a set load and the words behind it fold again under the new set from an eight-entry replay buffer (and no word enters behind a grid move until it lands), and the rollover compare of the pacer works modulo 2^44. Its flow is run 030's with the ECO round's buffer removal taken out of the incremental global route (record 030).

Global routing ended after its 100 congestion iterations with 289 overflowed edges, and the stage failed (GRT-0116), 146 minutes in.

Stages
------

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 00              56.6% at the floorplan (cells 1,113,203 um2; run 030: 54.7%, 1,038,218 um2); 63,369 cells as sign-off's size check counts them (passes)
placement, scan, legalizing    0 h 24              -5.39 ns unsized (TNS -5,968.5 ns; run 030: -5.71 ns, -5,009.8 ns), 2,457,569 um2 (59%)
tree                           0 h 43              -3.97 ns (TNS -103.67 ns), hold -0.03 ns; 1,930 hold buffers at 1,551 endpoints; core_clk skew 0.574 ns at slow on estimates; 2,678,015 um2 (64%; run 030: 2,572,362 um2, 61%)
global route                   failed at 2 h 25    289 overflowed edges after 100 iterations: Metal2 24, Metal3 36, Metal4 84, Metal5 145; usage 29.4%
============================== =================== ==========================================================

The overflow lies in one area of the core, about x 400 to 800 um and y 1,000 to 1,400 um (189 of the 192 congestion regions of build/flow/reports/congestion.rpt), on nets of the flux estimator's bin sums, hist0's read data, the tracker's stage registers and the link's entry gates.

The unit picture of the tree-stage database (runs/031-units-tree.png, made by ``make unit-picture UNITS_ODB=build/flow/4_cts.odb``) places that area in the west half of the wide cell row between the second and third macro rows from the north, where the link (blue), the estimator (green), the folder (orange) and the tracker (red) meet.

Worst endpoints
---------------

The tree-stage database was read again with placement estimates at slow (report_checks, flow SDC). 172 endpoints are below zero:

=============================================== ========== ===== ==========================================================================
endpoint group                                  worst (ns) count path
=============================================== ========== ===== ==========================================================================
u_core.u_link.cfg_data[*], cfg_addr[*]          -3.97      39    tag_clk entry word to the configuration register under its 8.68 ns set_max_delay, through up to six hold delay cells (sg13g2_dlygate4sd3_1, about 1 ns each) that the tree stage's hold repair put on the crossing
u_core.u_tracker.s2_sum[*], s2_carry[*]         -1.55      21    the fold's first stage, with the replay buffer's select in front of the offset and the range sum
u_core.u_regs.reg_hold[*]                       -1.39      9     TAP address through a hold delay cell under its set_max_delay, as in runs 027 and 029
u_core.u_estimator.margin_nine_held[*]          -1.31      14    the neighbour test's bound, in the area of the overflow
u_core.u_expander.symbol[*], symbol_next[*]     -0.95      34    the expander's symbol counter
=============================================== ========== ===== ==========================================================================

Cause and next step
-------------------

The new logic adds 74,985 um2 of cells at synthesis (7.2%). The estimator's contrast test adds about 1,500 cells (generic synthesis of the unit alone) and the tracker's replay buffer about 400 flops with a 40-bit eight-way read multiplexer. The nets in the overflow belong to the estimator and the tracker among others, but where the new cells were placed was not measured. The cfg_data and cfg_addr misses are not logic of the new RTL but hold delay cells on a clock-domain crossing whose hold the flow's SDC times; the tree stage of run 030 read -1.28 ns overall. The next run needs the congestion taken out of that area (cell padding or a lower placement density for the estimator and the tracker's first stages) and the crossing's hold left to the ECO rounds, where sign-off's extraction decides it, before the layout is worth routing.

Not done
--------

Routing, the ECO stage, the GDS, sign-off and the own checks of this commit were not run. The congestion map was read from the report, not from a picture, and the placement density of the area was not measured.
