make signoff from a clean checkout, through sign-off
=====================================================

Run: ``make signoff THREADS=14`` in a clean clone of the repository under /var/cache (no build folder). The first attempt, at commit 01e4bff, ran from synthesis to detailed routing and stopped in the ECO stage's first step. With its build kept, make signoff ran again at commit 6149e9a, which only drops that step, and reran the ECO round and everything after it. The RTL is that of commit 5873bd4; the RTL commits after 6149e9a were not in this run.

The committed picture runs/routed.png is run 009's final database.

Changes since run 008
---------------------

- After the tree, setup is repaired to a margin of 1.5 ns with placement parasitics (CTS_SETUP_MARGIN), so that global routing's repair starts nearer zero.
- One ECO round reaches the final stage (ECO_LAST=5_3_eco); each round took about an hour in run 007.
- Sign-off leaves out the kit's extra DRC rules, as a release run of over 10,000 cells does; their front-end part had run over 108 minutes without ending in run 007. The main, density, front-end, back-end and well decks run.
- make signoff runs sign-off beside the own checks, after the final stage, and the views beside the GDS.

Stages
------

=============================== ========== ============================================================
stage                           ended      result
=============================== ========== ============================================================
synthesis                       21:19      46,981 cells (signoff's synth_cells 46,955), as in run 008
floorplan, grid                 21:20      core 1,871.52 x 2,237.76 um, die 2,652 x 3,020 um at 52.0%;
                                           7,221 tie cells
global placement                21:42      -3.90 ns unsized (TNS -2,057.5 ns), as in run 008
scan, detailed placement        21:43      8,149 flops in 24 chains; -3.93 ns; 2,239,108 um2, 53%
tree                            21:55      -0.76 ns (TNS -57.1 ns), hold +0.02 ns; 478 rebuffer links
                                           removed; 1,919 hold buffers; 2,390,859 um2, 57%
global route                    22:32      -2.07 ns before repair (TNS -354.2 ns; run 008: -4.08 ns, TNS
                                           -1,418 ns); after repair -0.94 ns (TNS -105.7 ns), hold -0.86
                                           ns; no overflow; antennas 469, 306, 34, 21, 1, then 0;
                                           2,402,393 um2, 57%
detailed route                  23:08      22,060 violations in the first pass, 0 at the end; antennas
                                           24 nets, then 0
sign-off extraction (routed)    23:10      setup -1.952 ns (TNS -298.8 ns), hold -0.549 ns (TNS -17.8 ns)
ECO round (first attempt)       stopped    eco.tcl line 49: invalid command name "NULL", in the search
                                           for scan-in gates missing from an older database
ECO round (second attempt)      00:10      after electrical repair TNS -158.0 ns; after setup repair
                                           -1.050 ns (TNS -12.7 ns, 29 endpoints); 222 hold buffers, hold
                                           +0.050 ns; 546 cells new, resized or moved, 1,389 nets
                                           rerouted; router violations 510 to 0; antennas 0
final                           00:10      flow extraction: setup -1.180 ns (TNS -62.6 ns), hold -0.130
                                           ns; 2,409,672 um2, 58%
views                           00:12      Liberty at slow and fast, the SDC of each mode
GDS                             00:23      seal ring 5 s, stream 14 s, fill 672 s
sign-off and own checks         01:09      see below
=============================== ========== ============================================================

The first attempt went on, as make signoff does after a failed step, to sign-off and the own checks without a final database, which failed or could not run; it ended at 23:15 after 117 minutes. The search that stopped the ECO round served databases stitched before the scan stage put in the scan-in gates itself (commit 4051048), and it is gone.

The tree stage's repair to 1.5 ns took global routing from 72 to 37 minutes, and global routes read -2.07 ns before repair instead of -4.08 ns. After global routing's repair, removing 59 rebuffer links and repairing again without buffering left setup 0.06 ns worse (-0.876 to -0.938 ns).

Sign-off
--------

``signoff run signoff/bulkhead.toml -j 14`` on the final database and GDS (build/signoff/full), beside the own checks:

::

  SIGNOFF OPEN bulkhead (not signed off): 22 passed; open: rtl, routing, drc, slack, clocks, electrical,
  record; not applicable: lock, frozen, rebuilt, levels, faults


=============== ======== =====================================================================================
check           result   figure
=============== ======== =====================================================================================
slack           open     func and mbist setup -1.821 ns at slow, 323 of 17,502 endpoints, TNS -143.8 ns
                         (u_tracker.s1_offset[8] to s2_sum[14]); hold -0.180 ns slow, -0.106 ns typical,
                         -0.058 ns fast, on 3 to 7 scan-data pins (SCD) fed from event-bank read registers
                         (u_event2.b_rdata[15] to u_folder.u_copy0.older_data[31]/SCD); shift the same
electrical      open     slew over 2.507 ns at 207 pins at slow (worst _70680_/A2 4.404 ns); capacitance at
                         59 pins at slow (u_pad_tdo/pad 10.25 pF against 10 pF; s7_start[28]/Q 377.5 fF
                         against 300 fF); at typical and fast the SRAM data inputs' slew (u_event0's A_DIN[11],
                         0.536 ns against 0.476 ns at typical)
clocks          open     clock-pin slew at typical up to 318.9 ps (limit 150 ps) at 51 of 8,149 pins
                         (u_event0.a_rdata[0]/CLK)
routing         open     top_layer: the 63 bond-pad ports on TopMetal2 (the locked limit's misstatement)
rtl             open     140 of 8,151 registers' next states not matched to the RTL (u_estimator.head[1][*]);
                         162 RTL and 152 netlist registers have no partner
drc             open     4 Metal2 density windows at the die's centre (M2Fil.h, 23 to 24% against 25%);
                         Metal2 46.6%, Metal3 51.1%, Metal4 53.1%, Metal5 56.5%; front-end, back-end and
                         well decks clean but for the pads' exit lengths (Pad.fR, 957, noted, not counted);
                         34 minutes, the density deck the longest (22 minutes)
lvs             pass     25 of 25 items; 46 minutes
power, ir       pass     112.5 mW at full load (cells 78.1, SRAMs 8.1, pads 26.3; clock 34.7); static drop
                         4.5 mV, 0.38%
gatesim         pass     24 of 24: every bench run on the synthesized and the final netlist
bench, coverage pass     17 of 17; coverage 3 of 3
mutants         pass     86.7% (26 of 30), control 80% (16 of 20), the survivors of run 007
equiv           pass     6 of 6; crossings 14 of 14
others          pass     design, size, structure, placement, antenna, parasitics, corners, grid, macros,
                         constrained, exceptions, sdc, goals
lock            n/a      the clone lay under /var/cache, with no specification limits beside it, so nothing
                         was compared; CI compares them on every landing
record          open     runs/signoff.csv still held run 007's figures; renewed after the run (below)
=============== ======== =====================================================================================

The worst setup path runs through one sg13g2_o21ai_1 (_45449_) that drives 279 fF at a slew of 4.1 ns and takes 3.2 ns. The flow's own extraction read the final database at -1.18 ns. The ECO round repaired against sign-off's extraction of the routed database and then rerouted 1,389 nets, which it did not extract again; whether this net is one of them, and why the hold misses on the scan-data pins appeared after the round's hold repair read +0.050 ns, has not been traced.

A second round (``make eco ECO_LAST=5_4_eco``, on sign-off's extraction of the first round's database) ran after make signoff, outside it. Its repair again read -1.055 ns of setup and +0.051 ns of hold, and changed 108 cells and 647 nets; sign-off's timing of its database (``--only parasitics,slack -D stage=5_4_eco``) read setup -1.842 ns and hold -0.062 ns. The round's view of timing after repair is optimistic for the nets that it changes, so a further round does not close setup; the ECO stage needs parasitics for changed nets before it repairs again, and the fold stage's nets need electrical repair that holds after routing. The round's electrical repair cannot buffer on SPEF parasitics (RSZ-0075, makeBufferedNet failed, over 1,000 times), so _45449_'s 279 fF stayed. A trial copy of the ECO script, not committed, ran electrical repair on placement parasitics first (46 buffers in 44 nets, fanout, slew and capacitance) and read sign-off's extraction again; its setup repair then stopped with GRT-0703 (no routing segment at a pin position), so that approach needs the incremental global route to follow the new buffers before repair_timing.

Own checks
----------

=========================== ========== ===================================================================
check                       result     figure
=========================== ========== ===================================================================
check-floorplan-final       pass       floorplan, pads, macros, keep-out, layers, scan flops and chains
check-gating                pass       98.3% (8,014 of 8,149 flops behind 75 gates); the ungated netlist
                                       fails
check-clocks                pass       utilization 57.5% (2,406,390 of 4,188,013 um2); core_clk
                                       insertion 1.491 to 4.170 ns at slow (skew 2.680 ns), 0.671 to
                                       2.052 ns at fast; tag_clk 0.848 to 1.503 ns; tck 1.307 to 1.497
                                       ns; tag capture branch 2 buffers, 0.410 ns below the pad at slow;
                                       the planted register below a FIFO gate fails
check-scan                  pass       24 chains, 8,149 flops, 758 shift cycles on the final netlist;
                                       the cut chain fails
check-xreset                pass       the RTL and the final netlist; the unreset divider fails
check-tm2                   pass       256 TopMetal2 shapes wider than 5 um; the planted pair fails
check-power                 fail       full load 113.0 mW (cells 78.6, SRAMs 8.1); idle 6.8% (passes);
                                       partial 49.3% of full load's core power (42.8 of 86.7 mW) against
                                       40%; 214,891 of 215,472 pins annotated; the idle run with every
                                       SRAM selected is refused
check-ir                    fail       VSS 2.108% at 1.25 times full-load power (25.3 mV, at the
                                       die's centre), VDD 0.658%; partial and idle pass (VSS 1.250% and
                                       0.900%); the limit of 0% is refused
=========================== ========== ===================================================================

Record and lock
---------------

After the whole run, ``signoff run signoff/bulkhead.toml --only lock,bench,size,placement,exceptions,slack,power,routing,record --record -j 8`` on the same final database wrote run 009's 17 figures to runs/signoff.csv (synth_cells 46,955, core 4.188 mm2, die 8.009 mm2, setup -1.821 ns, hold -0.180 ns, 112.47 mW, 5.59 m of wire). With the specification limits beside the clone, its lock check passed (2 of 2).

Not run or not done
-------------------

- make signoff's duration from a clean checkout is the sum of two attempts: 21:18 to 23:10 to the routed database's extraction, then 23:38 to 01:09 with the build kept (make signoff's own line: 91 minutes, failed: check-power check-ir), about 203 minutes in all.
- Only one ECO round is in the flow's default; the open setup and hold misses are those of that round.
- The kit's extra DRC rules were left out (see above).
- The partial-load power miss is that of the RTL of commit 5873bd4; the clock gating of commits 54a21de and 6dc8c7c came after this run and has not been through the flow.
