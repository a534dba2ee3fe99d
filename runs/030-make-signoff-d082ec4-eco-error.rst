Make signoff of commit d082ec4, stopped in the ECO stage, and the mended round on its routed database
=====================================================================================================

Run 030 took commit d082ec4 from a clean clone (build folder a link to an empty folder of its own) into ``make signoff THREADS=14``. The commit holds the RTL of run 029 with the timing mends of commit d4bce2a and the event buffer's repeat entries. The flow is run 027's.

The run reached the ECO stage after 84 minutes. Its first round stopped in setup repair with GRT-0703 ("No segment was found in the routing that connects to the pin position"), so the final stage, the GDS, sign-off and the own checks were not run.

Stages
------

============================== =================== ==========================================================
stage                          end (from start)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     0 h 01              54.7% at the floorplan (cells 1,038,218 um2)
placement, scan, legalizing    0 h 16              -5.71 ns unsized (TNS -5,009.8 ns)
tree                           0 h 31              -1.28 ns (TNS -32.32 ns), hold -0.03 ns; 2,572,362 um2 (61%)
global route                   0 h 51              -0.65 ns (TNS -78.51 ns), hold -0.84 ns, no overflow; 2,588,220 um2 (62%)
detailed route                 1 h 22              0 violations, 0 antenna nets; on sign-off's extraction -0.6562 ns (TNS -6.056 ns), hold -0.2571 ns (TNS -4.561 ns)
ECO round 1                    stopped at 1 h 26   GRT-0703 in setup repair
============================== =================== ==========================================================

Cause and fix
-------------

Setup repair in the ECO round runs inside an incremental global route, and after its first pass it takes out rebuffer cells that feed only another rebuffer (72 such links here). The global router merges the routes of the two nets of each removed buffer, and a net that this repair had just made has no route yet that reaches the pin. A trial that routed the pending nets first and took the links out between two sessions stopped in the same way in the second pass of repair_timing, once buffer removal ran inside the new session. Commit dfe33d0 therefore takes no buffer out inside the ECO round's incremental route: the rebuffer links are kept, and repair_timing runs with -skip_buffer_removal as well as -skip_pin_swap. The tree stage, which runs outside any incremental route, still removes the links.

The mended round ran on run 030's routed database in its own folder (stage 5_3_eco_dbg, eight threads, commit dfe33d0's eco.tcl and load.tcl on commit d082ec4's clone). It completed in 51 minutes: the clock balance added 61 chain stages and removed 41, setup repair went from -0.839 to -0.061 ns in three passes on the round's view, hold repair and the hold mend ended at -0.020 ns, 543 cells were new, resized or moved and 482 nets were routed again, the open-net step routed two clock-delay nets, and the antenna rounds went from 17 nets to 2 and 0.

============================================ ========== ========== ========== ==========
view                                         setup (ns) TNS (ns)   hold (ns)  TNS (ns)
============================================ ========== ========== ========== ==========
routed, sign-off's extraction                -0.6562    -6.0564    -0.2571    -4.5606
mended round, its own view                   -0.061     -0.077     -0.020     -0.020
mended round, sign-off's extraction          -0.3002    -1.3041    -0.0457    -0.0457
run 027's round 1, sign-off's extraction     -0.0109    -0.0109    -0.0213    -0.0213
============================================ ========== ========== ========== ==========

Not done
--------

The round's 0.24 ns gap between its own view and sign-off's extraction of its result was not traced to its paths. No second round, final stage, GDS, sign-off or own check ran on this database, and the RTL of commit d082ec4 has since changed (record 031).
