Routability-driven placement on run 031's commit, stopped in global-route legalizing
====================================================================================

Run 032 is a trial of commit dfe33d0, run 031's, with ``-routability_driven`` added to global placement (flow/place.tcl) in the working tree of a clean clone and nothing else changed, taken through ``make grt THREADS=8``. It asks whether placement that inflates cells where its own congestion estimate overflows takes out run 031's 289 overflowed global-route edges.

Stages
------

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
placement, scan, legalizing    0 h 23              -5.63 ns unsized (TNS -6,845.6 ns; run 031: -5.39 ns, -5,968.5 ns), 2,458,939 um2 (59%); two routability iterations, estimated routing overflow 1,082 and 1,035
tree                           0 h 39              -2.54 ns (TNS -101.95 ns; setup repair's last row -2.514 ns at u_core.u_tracker.s2_sum[26]), hold -0.01 ns; 1,493 hold buffers (run 031: 1,930); 2,671,485 um2 (64%)
global route                   failed at 1 h 01    no overflow (run 031: 289 edges); Metal2 39.4%, Metal3 35.7%, Metal4 26.5%, Metal5 13.8% used; -6.64 ns (TNS -887.13 ns) on global-route parasitics before repair, -3.35 ns after setup repair (53 endpoints below zero, worst u_core.u_tracker.s2_sum[27])
============================== =================== ==========================================================

The stage then stopped with DPL-0036: the legalizing after the global-route electrical repair (136 buffers in 111 nets) found no site for one buffer, wire50083, within the legalizer's default search. The wider second search that the flow gives the repair's own legalizing was not given to this one.

Worst path
----------

The tree-stage database was read again with placement estimates at slow (report_checks to u_core.u_tracker.s2_sum[27], flow SDC): -2.35 ns. The path runs from s1_offset through the fold's Booth multiplier (33 x 34 bits, carry-save) to the stage-2 sum register, about 9.5 ns of data path, with the capture clock 0.76 ns earlier than the launch clock (3.88 against 4.64 ns of insertion). Gates of the multiplier drive nets of 60 to 106 fF with sg13g2_xnor2_1 cells (slews up to 1.33 ns). Run 031's tree database gives the same path at -1.55 ns (launch 5.03 ns, capture 4.50 ns).

Outcome
-------

Routability-driven placement takes the overflow out and leaves the tree stage 1.4 ns better than run 031's, with the worst setup path in the fold's multiplier. The flow takes it up from commit d64db12, with the wider legalizing search after the global-route electrical repair as well.

Not done
--------

Routing, the ECO stage, the GDS and sign-off of this trial were not run. The global-route timing after repair is the stage's own report before its failure, not a saved database.
