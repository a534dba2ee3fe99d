Tree-stage trials: long leaf nets, by copies of their driver and by a level for the whole branch
================================================================================================

Run 021 ran the tree stage (flow/cts.tcl) twice on run 019's placement: first commit f471f45 with ``CLOCK_LEAF_SPAN=200 CLOCK_LEAF_CLONE=1`` (copies of the leaf driver, below), then commit d0072a0 with ``CLOCK_LEAF_SPAN=200 CLOCK_LEAF_BRANCH=1`` (a new leaf level for the whole branch, in the section after it), and the second one's result through the global-route stage (flow/grt.tcl). The first trial ran on run 019's placement (3_place.odb of commit c7b4933, which the commits since leave unchanged), in a copy of the working tree on six threads, beside run 022. Run 019's own tree stage, on 14 threads from the same database, is the comparison. Both tree-stage databases were read afterwards by the same two scripts on placement parasitics: check-clocks (scripts/check_clocks.tcl) at slow, and a probe script outside the repository that counts the core_clk register clock pins over 150 ps (all 7,584 clock pins of core_clk's registers and macros) with the driver and half-perimeter of each such pin's net, at typical and at slow.

Cause
-----

On run 019's final database, with sign-off's typical extraction, 180 of 7,584 core_clk register clock pins were over 150 ps, all on 42 leaf nets of the tree builder: each an sg13g2_buf_16 (the clkbuf_3_* and clkbuf_4_* levels below a gate clone) driving 5 to 13 registers over 370 to 1,822 um of half-perimeter, the worst clknet_4_11_0_u_core.u_estimator.output_clk_clone1 (6 registers over 915 um, 0.335 ns at u_core.u_estimator.acq_a16[8]). The tree builder stops dividing a region at eight sinks however large it is, so the sparse registers of a gate clone share one wide leaf net. Two earlier attempts fixed the slew at a cost: clone groups held to 300 um (run 015) tripled the ungated clock power, and leaf nets split at 200 um behind a new buffer level (run 018) raised the skew to 0.616 ns, because only the split leaves gained a level.

Change
------

clone_long_leaf_nets (flow/clock_split.tcl) keeps every register on its level: a leaf net whose registers spread over more than 200 um in x or y is halved until each group spans at most that, the leaf driver moves to the centre of the first group, and each other group gets a copy of the driver at its centre, on the driver's own input net. An input net that would go over the fanout limit of 8 is left alone.

Result
------

``CLOCK LEAF CLONE 165 leaf nets spanning more than 200 um given 323 copies of their driver; 3 left, their input net at the fanout limit``

=========================================== ====================== ======================
tree stage, placement parasitics            run 019 (c7b4933, 14   run 021 (f471f45, six
                                            threads)               threads)
=========================================== ====================== ======================
core_clk skew at slow (check-clocks)        0.383 ns (4.150 to     0.691 ns (4.184 to
                                            4.533 ns)              4.875 ns)
worst clock-pin slew at slow                0.504 ns               0.353 ns
clock pins over 150 ps at typical           326 on 75 nets         169 on 32 nets
clock pins over 150 ps at slow              428 on 90 nets         219 on 39 nets
first balancing target (latest branch)      4.481 ns               4.823 ns
stage's end: setup WNS (TNS), hold WNS      -0.58 ns (-8.38),      -0.76 ns (-20.72),
                                            -0.64 ns               -1.58 ns
=========================================== ====================== ======================

The copies halve the pins over the bar, but the wire from each leaf's input net out to the copies is as long as the leaf wire was, so the registers of one branch now arrive up to 0.7 ns apart, and the branch balancing, which moves whole branches to the latest one, cannot close that spread. The pins still over 150 ps are on leaves that the copies did not reach (the worst clknet_3_2_0_u_core.u_tracker.s7_clk_clone2, 8 registers over 835 um, 0.339 ns at typical). The setup and hold figures also differ with the thread count (run 015's bulk trial on one thread and run 016 on 14 threads ended the same tree at -0.19 and -1.09 ns); the skew and slew figures are the tree's own.

CLOCK_LEAF_CLONE stays 0. This is the third attempt at the clock-pin slew, after the compact clone groups of run 015 and the leaf split of run 018: each of the three takes most pins under 150 ps and costs either the skew or the clock power.

A leaf level for the whole branch
---------------------------------

The leaf split of run 018 raised the skew because only the split leaves of a branch gained a level, while the branch balancing moves whole branches. With CLOCK_LEAF_BRANCH (commit d0072a0), every other leaf net below the same gate as a split leaf gets one CLOCK_LEAF_CELL (sg13g2_buf_4) in front of all its registers, so that each such branch gains the level as a whole; leaves of the tree above the gates are branches of their own and get nothing. Six threads, the same placement and the same reading scripts as above.

``CLOCK LEAF SPLIT 168 leaf nets spanning more than 200 um split, 512 more in their 62 branches buffered whole, 1008 sg13g2_buf_4 added``

=========================================== ====================== ======================
tree stage, placement parasitics            run 019 (c7b4933, 14   run 021 (d0072a0, six
                                            threads)               threads)
=========================================== ====================== ======================
core_clk skew at slow (check-clocks)        0.383 ns (4.150 to     0.501 ns (4.325 to
                                            4.533 ns)              4.826 ns)
widest spread inside one gate branch        0.289 ns (90th         0.379 ns (90th
                                            percentile 0.135 ns)   percentile 0.157 ns)
worst clock-pin slew at slow                0.504 ns               0.192 ns
clock pins over 150 ps at typical           326 on 75 nets         7 on 1 net
clock pins over 150 ps at slow              428 on 90 nets         139 on 29 nets
clock cells below the gates, power at slow  2,427 cells, 31.09 mW  3,422 cells, 33.08 mW
clock cells above the gates, power at slow  1,180 cells, 5.85 mW   1,378 cells, 6.44 mW
leaf nets reaching over 200 um              290                    13
clock-cost pins over 150 ps at slow         542 (worst 0.560 ns)   235 (worst 0.209 ns)
stage's end: setup WNS (TNS), hold WNS      -0.58 ns (-8.38),      -0.53 ns (-2.01),
                                            -0.64 ns               -1.48 ns
global-route stage's end                    -0.35 ns (TNS -1.21),  -0.47 ns (TNS -0.71),
                                            hold -0.39 ns, 0       hold -1.10 ns, 0
                                            overflow               overflow
=========================================== ====================== ======================

The power, leaf and clock-cost rows are make clock-cost's (scripts/clock_cost.tcl) on each tree-stage database; it counts other pins than the probe does and reads a different worst pin, so the two counts are not comparable with each other, only across the two trees. The pins left over 150 ps at typical are on one whole-branch leaf, clknet_leaf_split_511 (8 registers over 362 um of half-perimeter, within the 200 um span on each axis). The tree stage's hold figure is the TAP's: u_core.u_tap.hold_tck[0] at -1.48 ns, with core_clk's insertion 0.26 ns later than in run 019, which the ECO stage's hold repair on sign-off's extraction takes up in every run so far. The global route used 23.85% of the capacity against run 019's 23.63%, with 1.1% more wire. The setup figures differ with the thread count as well, as above.

Decision
--------

The level for the whole branch takes the clock pins at typical nearly to the bar (7 left on placement estimates, where run 019's final database read 180 on sign-off's extraction against 326 on estimates at its tree stage), for 2.0 mW more clock-cell power below the gates (6.4%) and 0.6 mW above them, and leaves the global-route stage as it was. It widens the spread inside a branch from 0.289 to 0.379 ns on estimates, which the ECO stage's balancing cannot take out: run 022's balance on sign-off's extraction left 0.268 ns of skew with 0.214 ns of spread inside one branch on run 019's tree. The decision is in the commit that follows this record.
