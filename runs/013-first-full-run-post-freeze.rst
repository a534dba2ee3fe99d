Post-freeze RTL through make signoff: hold mend, balancing after repair, global-route settings
================================================================================================

Run: ``make signoff THREADS=14`` in a clean clone of commit c5a99bc, started at 09:19. At 10:07, two minutes into the tree stage, the run was stopped by hand and started again as ``make signoff THREADS=14 ECO_ROUNDS=1``, so that the ECO stage (each round about 45 minutes with its extraction) would end within the working day; the stages before the tree were not run again, since their inputs' content was unchanged. Everything else ran in one piece to the end of sign-off. The flow, the RTL and the constraints are those of commit c5a99bc: the post-freeze RTL (gates of 54a21de and 6dc8c7c, MBIST hold flop c1e96da, estimator arrays ebebf3d and 5d1fa13, tracker compare 495481b), the kept carry trees (5594ea7), the fitted RC, the new grid and fill.

The committed pictures are this run's: runs/routed.png (final database) and runs/units.png (placement, each unit in its own colour). runs/013-clock-branches.txt gives the insertion of every gated branch before balancing and after the tree stage's repairs.

Changes since runs 011 and 012
------------------------------

- Hold mend (flow/load.tcl, ``mend_hold``): where repair_timing -hold gives up (RSZ-0064) on an endpoint with setup slack to spare, delay cells go on its data pin, one a pass. Trial on run 012's tree database: the TAP's request synchronizers from -0.75 ns to +0.03 ns with 5 cells, setup unchanged (-0.62 ns).
- Balancing after setup repair (flow/cts.tcl): the branches are raised once more to the latest one before hold repair.
- Global-route adjustments Metal2 0.5 and Metal3 0.4 (were 0.65 and 0.5). Trial on run 012's tree database: with the old values global routing still overflowed after 17 extra iterations and 20 minutes; with the new ones it ended without overflow in 2.4 minutes (Metal2 37.3% used). Run 012's own global route had been stopped in its overflow iterations.
- The incremental router starts before the electrical repair that follows setup repair on global routes, so that the repair's new nets are routed.

Stages
------

============== ======= ========================================================================================
stage          ended   result
============== ======= ========================================================================================
synthesis      09:20   56,741 cells
floorplan      09:21   53.9% at the floorplan (outline fixed at freeze)
placement      09:59   -5.06 ns unsized (TNS -4,111.0 ns), 2,335,427 um2, 56%; identical to run 012
tree           10:31   87 gates and 76 clones; 1,495 chain stages, then 84 more after setup repair; core_clk
                       skew 2.563 ns before balancing, 0.405 ns after legalizing, 0.382 ns at the end of the
                       stage (registers 4.269 to 4.651 ns, macros 4.117 to 4.423 ns), at slow with placement
                       parasitics; setup -0.63 ns (TNS -8.99 ns); 56 hold buffers and 5 mend cells, hold
                       -0.00 ns after the last legalizing; 2,515,107 um2, 60%
global route   11:09   no overflow (Metal2 37%); -5.99 ns before repair (TNS -143.6 ns, 179 endpoints, worst
                       u_core.u_tracker.s7_start[43]), -1.01 ns after (21 endpoints, TNS -8.0 ns) with 231
                       buffers and 86 resized; one slew pin on placement parasitics; antennas 439 to 0;
                       -0.99 ns and hold -0.19 ns on global-route parasitics at the end; 2,521,737 um2, 60%
detailed route 12:20   0 violations after the first route and after each antenna round; 555,493 vias
ECO round 1    13:06   on sign-off's extraction of the routed database: setup -1.745 ns (TNS -23.57 ns),
                       hold -0.198 ns; electrical repair (resizing only) -1.106 ns, setup repair -0.704 ns
                       (TNS -2.41 ns), hold repair +0.050 ns, no mend needed; 743 cells new, resized or
                       moved, 1,074 nets rerouted. On sign-off's extraction of the round's result: setup
                       -0.677 ns (TNS -3.72 ns), hold -0.044 ns. The round read -0.704 ns, sign-off -0.677 ns
final, views   13:11   2,532,752 um2, 60%
GDS            13:17   sealed and filled (fill 496 s)
sign-off       (below) own checks beside it from 13:17
============== ======= ========================================================================================

Placement, tree and global route took 37, 23 and 38 minutes at 14 threads, detailed routing with its antenna rounds 70, the ECO round with both extractions 43. The flow from synthesis to the GDS took about 3 hours 58 minutes.

Global route against the tree stage
-----------------------------------

The tree stage read -0.63 ns; global routes read -5.99 ns before repair. The worst paths ran through the tracker's s7_start and s2_sum cones, whose cells the placer had put on both sides of macro row 4 (event4 and event5): u_core.u_tracker.s6_start_sum[14] to s7_start[43] passes an sg13g2_xor2_1 and an sg13g2_nand3_1 on nets of 0.21 to 0.22 pF with slews of 2.8 to 3.0 ns, whose pins lie 340 um apart across the row (for example _61261_ at y = 2,346 um and its loads at y = 2,016 um). Placement parasitics take such a net straight over the macro; the routes go round it through a channel. Setup repair on global routes buffered these nets, but the electrical repair after it ran on placement parasitics and saw one slew pin, so the routed database still had about 200 slew pins over the limit (up to 4.2 ns at u_core.u_tracker.s7_start[44]/D) on sign-off's extraction. Commit cf991e7 adds a second electrical repair on global-route parasitics; on this run's global routes it found 86 slew, 36 fanout and 69 capacitance pins and buffered 170 nets in about seven minutes (one thread; the trial then failed to legalize because its database already held fillers, so its result is not timed).

Clock tree on the final database
--------------------------------

check-clocks on the final database with sign-off's extraction read core_clk's registers from 3.668 to 4.266 ns at slow, 0.598 ns of skew against 0.40 ns, where the tree stage had read 0.382 ns with placement parasitics. Per register, the extracted insertion is 0.467 ns earlier than the tree stage's estimate on average, with a spread (standard deviation) of 0.092 ns, from -0.72 to -0.12 ns; the branches that the estimate put at the top (the tracker's s2 and s4 gates, hist1) came out up to 0.66 ns earlier, others only 0.15 ns. Balancing on placement parasitics therefore cannot hold 0.40 ns on the extracted tree. A sweep of the clock wire RC on the tree database against the extracted arrivals gave:

========================= ========= ========== ============================
clock wire R, C per um    mean (ns) sd (ns)    range (ns)
========================= ========= ========== ============================
2.34 ohm, 0.163 fF (now)  -0.467    0.092      -0.723 to -0.117
1.2 ohm, 0.200 fF         -0.362    0.068      -0.587 to -0.123
0.9 ohm, 0.163 fF         -0.138    0.073      -0.393 to +0.172
0.6 ohm, 0.163 fF         -0.076    0.075      -0.368 to +0.227
========================= ========= ========== ============================

A fitted clock RC takes the mean error away but leaves about 0.07 ns of spread per register, which alone spans about 0.5 ns: the skew target needs the branches balanced again on the extracted tree, in the ECO stage, not only a better estimate. Neither is in the repository yet. The tag capture branch passed (0.386 ns below the pad, limit 0.6 ns) and the macros lead the registers by at most 0.114 ns. check-clocks stops at the first corner that fails, so the typical and fast corners were not read by it.

Sign-off
--------

``signoff run`` ended SIGNOFF FAIL after about 50 minutes (DRC ended 2,367 s and LVS 2,973 s into it), with the own checks beside it:

================ ======== ==============================================================================================
check            result   figure
================ ======== ==============================================================================================
slack            open     func and mbist setup -0.677 ns at slow (18 of 17,523 endpoints, TNS -3.72 ns,
                          u_core.u_tracker.s1_reciprocal[13] to s2_sum[27]); func and mbist hold -0.026 / -0.036 /
                          -0.044 ns at slow / typical / fast at u_core.u_event2.u_macro/A_DIN[13]; shift hold -2.483 /
                          -1.552 / -1.073 ns at 35 or 36 tag_clk-to-core_clk synchronizer endpoints
electrical       open     7 slew pins at slow (worst _59201_/A 2.638 ns against 2.507 ns), 2 capacitance pins
                          (_55809_/Y 331.8 fF against 300 fF), fanout 16 against 8 at 7 clone roots of the tree
clocks           open     clock-pin slew at typical 358 ps at 195 of 8,124 pins (limit 150 ps)
antenna          fail     1 net: net36102 on Metal4 at fanout43963/A, ratio 228.26 against 200
rtl              fail     the check passes, and fails only on its stale pending row (run 009's unmatched registers);
                          64 of 27,017 compare points rest on 20,000 random cycles, not a proof
drc              fail     the decks find nothing; it fails only on its stale pending row (run 009's density windows)
ir               pass     static, fed at the pads
power            pass
others           pass     lock, design, size, structure, placement, crossings, bench, macros, grid, parasitics,
                          gatesim, corners, coverage, constrained, exceptions, sdc, equiv, routing, mutants
check-power      fail     partial 40.5% of full load (36.74 of 90.70 mW core; clock network 23.27 of 36.06 mW of
                          cells) against 40%; idle 14.1% (clock network 9.99 of 11.69 mW) against 15%
check-ir         pass     VDD 0.322%, VSS 0.270% at 1.25 times full-load power; partial 0.168% / 0.132%, idle
                          0.080% / 0.065%
check-clocks     fail     core_clk skew 0.598 ns at slow (above); typical and fast not read
check-floorplan  pass     outline, utilization 60.4%, layers (no segment above Metal5), chains
check-scan       pass     24 chains, 8,124 flops, 756 shift cycles on the final netlist
check-xreset     pass     outputs known after reset on the RTL and on the final netlist
check-tm2        pass     256 TopMetal2 shapes wider than 5 um
check-gating     pass     98.3%
================ ======== ==============================================================================================

LVS passed (25 of 25 items, 2,973 s into the run; macros, pads and fillers as black boxes). The record check failed, since runs/signoff.csv held run 009's figures (setup -1.821 ns, 46,955 cells); sign-off's verdict was SIGNOFF FAIL (failed: rtl, antenna, drc, record; open: slack, clocks, electrical). make signoff reported 240 minutes from its restart at 10:08, and failed: check-clocks, check-power, signoff. runs/signoff.csv now holds run 013's 18 figures, written afterwards by ``signoff run signoff/bulkhead.toml --only bench,size,placement,routing,power,slack,exceptions,constrained --record`` on the same final database (the same setup, hold and power figures as the full run: -0.677 ns, -2.483 ns, 116.6 mW).

Against run 009's sign-off: setup -1.821 to -0.677 ns (323 to 18 endpoints), slew pins 207 to 7, capacitance pins 59 to 2, clock-pin slew pins at typical 51 to 195 (318.9 to 358 ps), DRC density windows 4 to 0, VSS drop 2.108% to 0.270%, partial-load power 49.3% to 40.5%, idle 6.8% to 14.1% (the balanced tree's ungated chain stages).

Power by group (own check, activity of every net from the bench on the final netlist, sign-off's extraction): full load 117.10 mW in all, standard cells 82.72 mW of which the clock network 43.84 mW, SRAM 8.10 mW, pads 26.28 mW; partial 49.01 mW (cells 36.06, clock network 23.27, SRAM 0.66, pads 12.28); idle 18.87 mW (cells 11.69, clock network 9.99, SRAM 0.01, pads 7.18). The own check's full-load total now agrees with sign-off's power figure in size, where run 009's differed by a factor of 1.8.

The unit picture (runs/units.png) shows the cause of the setup and slew misses: the tracker (red) fills band D north of macro row 4, the middle channel from top to bottom, the centre of band B and part of band C, where the plan keeps it in band B. Its pipeline cones therefore cross macro rows.

Second ECO round, outside the run
---------------------------------

To judge commit cf991e7's SDC, one more ECO round ran by hand on run 013's round-1 database (5_3_eco_1) in a clone of commit cf991e7, with flow/eco.tcl at 8 threads, sign-off's extraction of 5_3_eco_1 as its parasitics, and sign-off's extraction of its result to time it, as flow/eco_rounds.sh does. It is not a flow run: the database before it comes from commit c5a99bc's flow.

============================== ============ ============ ============ ============
step (flow SDC of cf991e7)     setup WNS    setup TNS    hold WNS     hold TNS
============================== ============ ============ ============ ============
5_3_eco_1, extracted           -0.677       -3.721       -2.483       -56.673
after electrical repair        -0.677       -4.299       -2.483       -56.673
after setup repair             -0.184       -0.184       -2.483       -56.673
after hold repair              -0.184       -0.184       +0.050       0.000
5_3_eco_2, extracted           -0.548       -9.611       +0.013       0.000
============================== ============ ============ ============ ============

The flow's SDC now sees the shift-mode hold that sign-off found (-2.483 ns at the same endpoint), and hold repair met it with no cell left for the mend. The round rerouted 460 nets around 480 new, resized or moved cells, with two antenna rounds. Its own setup figure (-0.184 ns) was 364 ps better than sign-off's extraction of its result (-0.548 ns), against 27 ps in round 1: the round times its new nets without parasitics, and this round's new cells were mostly delay cells on the tag link's crossings, whose long nets it did not see. TNS rose from -3.72 to -9.61 ns. A third round on 5_3_eco_2 was not run.
