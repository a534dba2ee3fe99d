ECO trials on run 017's routed database
=======================================

Run 020 ran the ECO stage of commit a0de791 (flow/eco_rounds.sh with flow/eco.tcl, flow/eco_clocks.tcl and flow/antenna.tcl) on run 017's routed database (5_2_route.odb of commit bf78ac3), in a copy of the working tree on four threads, beside run 019. Run 017's own ECO round, on 14 threads from the same database, is the comparison. The round's repairs gave the same figures as run 017's up to the point where the new steps change the design (a first attempt without the clock balance read -0.620 ns after repair_design and -0.309 ns after setup repair, as run 017 did); detailed routing on four threads can still differ from 14.

Two attempts stopped before the trial that is reported:

- The clock balance first changed the tree inside the global router's incremental session. Removing chain stages there stopped with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``, and so did reading the timing after a stage in front of a leaf buffer (the root branch of u_core.u_link.u_write_sync). The balance therefore changes the tree outside the session, reads the timing after each change, and then hands the changed nets to a session of their own, in which a reconnected load pin marks each net for routing; the repairs' own session follows.
- A dry run of the balance alone, on one thread and without routing, gave the table below before the trial.

Clock branches
--------------

The round's own view (sign-off's extraction of run 017's routed database, the new stages' nets without wires), at slow:

=========================================== ================== ==================
core_clk at slow                            before the balance after the balance
=========================================== ================== ==================
registers' insertion                        3.756 to 4.420 ns  3.845 to 4.200 ns
skew                                        0.664 ns           0.355 ns
branches' latest registers                  3.917 to 4.420 ns  4.029 to 4.200 ns
macro clock pins                            3.707 to 3.992 ns  3.707 to 3.928 ns
=========================================== ================== ==================

The target was the median of the 149 branches' latest registers, 4.107 ns. The first pass added 30 sg13g2_buf_2 stages and removed 29 chain stages, the second added 5, and the third found nothing to change; 53 branches moved, and 88 changed nets were routed globally. The 832 chain stages on the tree gave a median of 0.112 ns each. The view reads the skew as sign-off's extraction plus both corners' libraries give it (0.664 ns before, where check-clocks read 0.587 ns on run 017's final database with the slow libraries alone).

Sign-off's extraction of the round's result, and check-clocks on it, were not reached when this record was written (below), so the skew that the balance leaves on the extracted tree is not measured.

Repairs and antennas
--------------------

================================= ================================ ================================
ECO round 1                       run 017 (commit bf78ac3)         run 020 (commit a0de791)
================================= ================================ ================================
routed database, extracted        -0.572 ns (TNS -12.39), hold     the same
                                  -0.703 ns
after the clock balance           --                               -0.576 ns (TNS -9.33), hold
                                                                   -0.799 ns
after repair_design               -0.620 ns (TNS -3.64)            -0.536 ns (TNS -2.97)
after setup repair                -0.309 ns (TNS -0.62)            -0.225 ns (TNS -0.225)
hold buffers                      559, to +0.050 ns                419, to +0.050 ns
cells new, resized or moved       695 (761 nets rerouted)          588 (629 nets rerouted)
antenna rounds                    33, 3, 3, 1, 1 (lag[160] left)   28, 4, 2, 1 before four diode
                                                                   rounds, 1 after; then a guard
                                                                   in front of _84379_/A0
result on sign-off's extraction   -0.257 ns (TNS -0.359), hold     not reached (below)
                                  -0.0067 ns
================================= ================================ ================================

The diode rounds went on while each took the count down (28 to 4, 2 and 1) and stopped at the fourth, which left the same net, u_core.u_estimator.lag[160] at _84379_/A0, the pin of run 017's miss. The guard, an sg13g2_buf_8 (antenna_guard44250), went in front of that pin. In this trial the guard was legalized with every other cell free to move, and the legalizer moved cells by 250.3 um in all (26.5 um at most) without rerouting them; the flow locks every other cell for that step since then (flow/antenna.tcl), so this trial's database is not one that the flow now makes, and no LVS was run on it.

State when the record was written
---------------------------------

At 12:26 the guard's detailed route ended without router violations (200 after its first iteration, in the cells next to the guard), and the round's check after it read 3 nets over the rule: lag[160], the guard's net, was cleared, and u_core.u_estimator.lag[162], u_core.u_estimator.lag[164] and tag_data_core[16] were new, rerouted around the guard and the cells that the trial's legalizing had moved. Since then the flow locks the other cells while the guards are legalized and runs up to two more diode rounds after the guards (flow/antenna.tcl). The round's report file shows that check_antennas keeps writing to the last file it was given: the copy taken before the guard holds the later check. Sign-off's extraction of the round's result, the second round and check-clocks had not run after 3 h 55 min of the round on four threads beside run 019's routing on 14, and the trial was stopped there. The figures of the round's repairs above stand; the result on sign-off's extraction and the skew on the extracted tree are not measured.
