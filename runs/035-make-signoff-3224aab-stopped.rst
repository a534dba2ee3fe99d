Make signoff of commit 3224aab, stopped in the ECO stage
========================================================

Run 035 took commit 3224aab from a clean clone (build folder a link to an empty folder of its own) into ``make signoff THREADS=12`` on 2026-12-31 at 02:44. The commit holds the RTL of commit bf94bd4: both rounds of design-defect mends, the fold's multiplier split over stages 2 and 3 (commit 0754358), the lock on the third agreeing passing search with the neighbour bound of 8 (commits 18d99b3 and 41920b2) and the post-run clear taken off the event buffer's queue table and the expander's next-state terms (commit 9882737). Its flow is run 033's with one new stage, llr-hold, after the ECO stage. The run reached a routed database in 2 h 12 min, stopped in its first ECO round, and went on there with the flow commits c416476 to 7adca5c on the same routed database. It ended in the third ECO round, when every process of the run was stopped; the machine was replaced afterwards and none of its databases is left. It gives no final database and no sign-off figure.

Stages
------

============================== =================== ==========================================================
stage                          end (2026-12-31)    figures
============================== =================== ==========================================================
synthesis, floorplan, grid     02:45               56.7% at the floorplan (cells 1,116,685 um2)
placement, scan, legalizing    03:07               -6.09 ns unsized (TNS -5,538.54 ns), 59%
tree                           03:25               -2.14 ns (TNS -155.82 ns); 918 hold buffers; core_clk registers 4.207 to 4.698 ns at slow, 0.491 ns apart on estimates
global route                   03:54               no overflow; -6.59 ns before repair and -1.54 ns after it (TNS -132.30 ns) in the stage's closing report, hold -0.26 ns; 64%
route                          04:56               0 violations; diode rounds 57, 3, 1, 1, then one guard buffer and no net left over the rule; sign-off's extraction: setup -1.8119 ns (TNS -166.71 ns), hold -0.2444 ns
============================== =================== ==========================================================

Worst paths at the tree stage (placement estimates, propagated clocks, slow, flow SDC):

- the fold's stage 2, u_core.u_tracker.s1_offset[7] to s2_rows[20], -2.14 ns. The path is bound by wires: sg13g2_xor2_1 and sg13g2_xnor2_1 gates of the Booth digit selects drive 0.10 to 0.14 pF. The 1,358 cells on its 233 worst paths spread over x 1,191 to 2,245 um and y 1,376 to 2,623 um (10% to 90%: x 1,691 to 2,140 um, y 1,924 to 2,567 um);
- the loop update's symbol start, s7_symbol[1] to ref_start[3], -1.37 ns;
- the event buffer's queue table, queue_owed[16] to queue_table[2][13], -1.08 ns. The path from the memory BIST sequencer's step, which trial 034 read worst, is gone since commit 9882737.

ECO stage
---------

Each attempt below ran on run 035's routed database, with the flow commit named.

============================ ========= ====================================================================================
attempt                      commit    outcome
============================ ========= ====================================================================================
round 1                      3224aab   the round's setup and hold repair made or resized 866 cells; with every other cell locked, 13 of them found no free site (DPL-0036) and the stage stopped
round 1, wider search        2e43327   the legalizing pass with a search of 1,000 x 500 um moved one cell 784 um; the incremental global route then stopped with GRT-0183 (heap underflow) on net39508, a net of the event buffer's queue logic at x 1,815 to 1,915 um, y 737 to 1,164 um
round 1, neighbours free     4bd23e1   with the other standard cells free within the default search, 1,374 cells moved and 1,560 nets were routed again; the incremental global route spent over 30 minutes in maze routing without finishing and was stopped
rounds 1 to 3, sizing only   7adca5c   setup repair sizes cells only (no buffering, no gate cloning, no pin swaps, no buffer removal); the rounds ran, as below
============================ ========= ====================================================================================

Rounds of commit 7adca5c, each round's result on sign-off's extraction:

======= ========================= ========== ===============
round   setup WNS (TNS)           hold WNS   cells changed
======= ========================= ========== ===============
1       -1.8080 ns (-163.45 ns)   -0.0270 ns 446
2       -1.8172 ns (-160.38 ns)   +0.0195 ns --
======= ========================= ========== ===============

In round 1 the setup repair took the round's own view from -1.812 to -1.946 ns, so sizing alone did not recover the fold's stage 2. Round 2 moved the worst setup by 9 ps and met hold. Round 3 was running when the run ended; the number of cells changed in round 2 was not read.

LLR hold stage
--------------

The llr-hold stage did not run inside the run. A separate run of the stage's script with the fixes of commit 8861272, on run 035's routed database at three threads (about 35 minutes, exit status 0), inserted 19 sg13g2_dlygate4sd3_1 and took llr_data[15] from -0.2445 ns to +0.2312 ns of hold at fast on sign-off's extraction with propagated clocks; the worst LLR output after it read +0.1128 ns at llr_valid. Its result had no open net and no net over the antenna rule. That database was not taken further.

Outcome
-------

The run shows that the routed database of the current RTL misses setup by about 1.81 ns at the fold's stage 2 on sign-off's extraction, that the ECO round cannot place new buffers on this outline (the mends added 7.2% of cell area at synthesis, commit dfe33d0 against 9cca12c), and that sizing alone does not move the worst setup path. It ran the llr-hold stage's fix of the output-hold miss on a routed database once.

Not done
--------

The third ECO round, the llr-hold stage inside the run, the final stage, the GDS, sign-off, the own checks and sign-off's record were not reached. Power, skew and utilization of a final database of this RTL are not known from this run.
