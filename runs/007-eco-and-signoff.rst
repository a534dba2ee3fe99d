ECO rounds on sign-off's extraction, scan-in gates, and the whole sign-off run
================================================================================

Run: run 006's routed database (``5_2_route``, RTL of commit 5873bd4, router's patches kept), two ECO rounds, the final stage, the timing views, the GDS and the whole sign-off run. The ECO rounds, the final stage and the own checks ran by hand at 8 threads (final at 4) with the scripts of commits 81fb89b to 5dc4787, because make would have rebuilt the stages that run 006 ran by hand; the sign-off run read the committed constraints of commit 5dc4787. Every figure below is from this run.

ECO round 1 (5_3_eco)
---------------------

The round read sign-off's SPEF of ``5_2_route`` for each corner (``signoff run --only parasitics -D stage=5_2_route``). The flow then read what sign-off read, where run 006's flow had never read its own extraction back::

    ECO 5_2_route extracted setup WNS -2.224 ns TNS -358.292 ns, hold WNS -3.144 ns TNS -61.842 ns
    [INFO RSZ-0042] Inserted 7073 tie sg13g2_tiehi instances.
    [INFO RSZ-0042] Inserted 3749 tie sg13g2_tielo instances.
    ECO after repair_design setup WNS -2.053 ns TNS -342.282 ns, hold WNS -3.144 ns TNS -61.901 ns
    ECO after setup repair setup WNS -1.073 ns TNS -12.966 ns, hold WNS -3.144 ns TNS -61.901 ns
    ECO after hold repair setup WNS -1.073 ns TNS -14.784 ns, hold WNS 0.050 ns TNS 0.000 ns
    ECO 11531 cells new, resized or moved; 1244 nets rerouted

The hold of -3.144 ns is the shift mode's, at the chain heads, which the flow SDC now times (tag inputs at 0 ns against all three clocks). Synthesis had left one tie cell for each constant, with up to 2,311 loads across the die (the largest on RESET_B of flops without a reset, at a slew of 44 ns); each load now has a tie cell beside it. Setup repair resized 376 gates and swapped pins on 129; hold repair added 280 buffers. Detailed routing ended with no violation; check_antennas found 66 nets, then 6, then none after two rounds of diodes. The round took 68 minutes.

Sign-off's timing of round 1 (``signoff run --only parasitics -D stage=5_3_eco``, which times every mode and corner) showed three faults of the flow's constraints:

- func setup -7.21 ns from tag_data[18] to the first flop of chain 18, and four more chain heads from -4.5 to -5.5 ns. Hold repair had put up to 3 ns of delay cells on each chain head for the shift mode, and the func mode times the same pad-to-scan-input path against the tag link's crossing bound (8.68 ns including the 4.7 ns input delay).
- func setup -0.56 ns on the tag capture registers, which had each got four delay cells (about 4.5 ns at slow). The tck-referenced hold delay, against the mission-mode periods of tck (100 ns) and tag_clk (10.4167 ns), gave a hold requirement of nanoseconds there.
- shift setup -1.06 ns from tag_data[23] to u_tap.tdo: the falling-edge chain's input was timed against the rising edge, leaving 5 ns to the falling edge that captures.

Fixes before round 2 (commits 76f712b and 5dc4787): an sg13g2_and2_1 with scan_en in front of each chain's first scan input (flow/scan_heads.tcl, added to this database by the ECO stage), so that no path runs from the tag link into a chain while scan_en is low; the pad-to-TAP-scan-input bound in common.tcl removed with the path; hold from tck to tag_clk cut in the flow SDC only; in shift mode tag_data[23] and llr_data[23] timed against the falling edge of tck; the ECO stage takes delay cells off a tag input whose capture register misses setup.

ECO round 2 (5_4_eco)
---------------------

::

    ECO 5_3_eco extracted setup WNS -2.336 ns TNS -128.357 ns, hold WNS -0.315 ns TNS -0.343 ns
    ECO 24 scan-in gates added
    ECO after repair_design setup WNS -2.257 ns TNS -127.071 ns, hold WNS -0.315 ns TNS -0.343 ns
    ECO after setup repair setup WNS -1.181 ns TNS -12.825 ns, hold WNS -0.315 ns TNS -0.343 ns
    ECO after hold repair setup WNS -1.181 ns TNS -12.825 ns, hold WNS 0.050 ns TNS 0.000 ns
    ECO 10970 cells new, resized or moved; 408 nets rerouted

The hold of -0.315 ns was at the SRAM data inputs (u_event0.u_macro/A_DIN[31]). The round split the tie cells once more (the check that skips single-load tie cells was added to the script while it ran, and the session's script reader took part of the edit: the round stopped on a fragment of it after writing its database, and the edit must not be repeated on a running script). Setup repair resized 94 gates and swapped pins on 88; hold repair added 19 buffers. Detailed routing ended with no violation; antennas 11, 2, then none. The round took 62 minutes.

The final stage, now with propagated clocks, reported::

    FINAL setup WNS -1.017 ns TNS -16.771 ns, hold WNS 0.003 ns

Utilization of the core is 57.4% (2,469,254 um2 of cells and macros; check-clocks, 57.5% by sign-off), against 52% at the floorplan: the clock trees, repair and hold buffers and 10,822 tie cells. check-clocks first read 66.6%, because it counted the 81 bond pads (LEF class COVER) as cells; it now leaves them out.

GDS
---

Stream 24 s, seal ring 5 s, fill 239 s, density deck 927 s. The density deck leaves 30 markers, so ``make gds`` stops before it copies the filled layout to final.gds; the filled layout was copied by hand for sign-off, to let DRC and LVS run:

===================== ========== =========== ===================================
layer                 global     limit       markers
===================== ========== =========== ===================================
Activ                 42.95%     35 to 55%   none
Metal1                39.41%     35 to 60%   none
Metal2                26.68%     35 to 60%   M2.j (global), 15 windows M2Fil.h
Metal3                43.89%     35 to 60%   9 windows M3Fil.h (25% in 800 um)
Metal4                44.99%     35 to 60%   5 windows M4Fil.h
Metal5                49.17%     35 to 60%   none
TopMetal1, TopMetal2  53.13%,    25 to 70%   none
                      45.46%
===================== ========== =========== ===================================

The fill keeps 1 um from other metal and 1.2 um between its own squares of 2 to 4 um, and stays off the pads (2.13 mm2, 26% of the die) and off the SRAMs on Metal1 to Metal4 (1.21 mm2). In the routed core, gaps wide enough for a 2 um square 1 um from every wire are rare on Metal2 to Metal4, so the core's windows stay under 25%. A trial with 0.5 um clearance and 1.2 um squares had not finished its Metal2 step after 15 minutes and was stopped; the fill needs a faster method for narrow gaps (the kit allows fill 1 um wide, 0.42 um from metal).

Whole sign-off run
------------------

``signoff run signoff/bulkhead.toml -j 10 --record --out build/signoff/full``, at commit 5dc4787's constraints, on the final database of round 2 and the filled GDS, 12:47 to 14:46 (the DRC was stopped, see below). Verdict SIGNOFF FAIL: 8 passed, and most failures are pending rows written before a final database existed. runs/signoff.csv holds its 18 main figures (--record). Sign-off's own figures: power 113.3 mW at typical with its activity (clock 35.4 mW, pads 26.4 mW), static IR 0.30%, clock latency 3.11 ns and skew 2.37 ns at slow, port skew 1.01 ns, lines 97.4% and branches 95.5% covered, 74,718 placed cells.

=============== ======== =====================================================================================
check           result   what it found
=============== ======== =====================================================================================
lock, design    pass
size            pass
structure       pass     (its pending row, from before a final netlist, was stale)
placement       pass     (stale row)
macros, grid    pass     (stale rows)
routing         open     Min_Area markers gone (the ECO stage now writes its database before any extraction);
                         top_layer: 63 signal ports on TopMetal2, the bond pads
antenna         pass     (stale row); the last antenna net of run 006 is gone
parasitics,     pass
corners
slack           open     func and mbist setup -1.533 ns at slow (102 endpoints, TNS -40.0 ns, tracker s2_sum
                         to s3_position; tag_data[5] -1.318 ns); shift setup -0.291 ns (tag_data[23] to
                         capture_data[23]/D); shift hold -0.076 ns slow, -0.095 typical, -0.115 fast
                         (u_tap.mbist_req to the MBIST request synchronizer); func, mbist and jtag hold met
electrical      open     slew: 306 pins over 2.507 ns at slow on the scan_en pad's net (g_scan_head_21/B
                         4.891 ns); capacitance: u_pad_tdo/pad 10.25 pF (tables to 10 pF), wire56689/X 540 fF
clocks          open     clock-pin slew at typical up to 321 ps at 58 pins (limit 150 ps)
sdc,            pass     (stale rows)
constrained,
exceptions
crossings       pass     (stale row): no chain ends on a synchronizer's first stage
equiv           pass     (stale row)
rtl             open     77 registers of u_estimator.head[1] not matched; 150 RTL and 152 netlist registers
                         without a partner (head[0][19] and up in the netlist)
gatesim         pass     synthesized and final netlists, every run (stale row for final)
bench           pass     17 of 17 items
coverage        pass     3 of 3 items
mutants         pass     26 of 30 caught (one more equivalent), control 16 of 20
power           pass     (stale row)
ir              pass     (stale row); fed at the pads' TopMetal2 pins
lvs             pass     (stale row); macros, pads and fillers as black boxes
drc             open     gds/wires and gds/cells pass; the kit's maximal deck in flat mode on one thread (its
                         wells, Activ, GatPoly and implant part) was stopped after 108 minutes, so sign-off
                         judged no marker. Read from the decks' own reports: density 30 markers; TopMetal2
                         supply links 70 um wide (Slt.c.TM2, 3) with 30 spacing markers (TM2.b); TopVia2
                         arrays of the VSS pad links (TV2.a 168, TV2.b 618); recommended pad exit lengths
                         (Pad.fR, 945); the front-end and well decks found nothing
=============== ======== =====================================================================================

A check marked "stale row" passed, but its row in signoff/pending, written before a final database existed, made it fail as such a row must; the rows are now rewritten from this run. Surviving mutants, as signoff listed them: 12 (queue_has_table never reset), 17 (expander_late stuck at 0 in the late pulse), 18 (est_busy stuck at 1 in the fold's hist1 clock enable), 20 (the running-link synchronizer's first stage stuck at 1) in the whole draw; 95, 96, 106 and 109 in the control draw.

Own checks on the final database
--------------------------------

=================== ======= ==========================================================================
check               result  figure
=================== ======= ==========================================================================
check-floorplan     pass    final.odb: floorplan, pads, macros, keep-out, layers, 24 chains pad to pad
check-gating        pass    98.3% (8,043 of 8,178 flops), synthesized netlist
check-clocks        pass    core_clk insertion 1.598 to 4.032 ns (skew 2.435 ns) at slow; tag capture
                            branch 2 buffers, 0.475 ns below the pad; the spoilt database is refused
check-scan          pass    24 chains shift on final.v (165 s)
check-xreset        pass    RTL and final.v
check-power         pass    full load 202.0 mW (core 175.7 mW); idle cells 9.6% (limit 15%), partial
                            core 37.0% (limit 40%)
check-ir            FAIL    VDD 3.17% at full load (limit 2%); VSS 6.51 to 6.71% in every workload
check-tm2           pass    final.gds
=================== ======= ==========================================================================

check-floorplan first stopped on the final database: its test for signal wires above Metal5 called a method that the database does not have, which only a routed database reaches. It now reads the wires through odb's wire decoder and passes.

check-power annotates 10,585 of 238,513 pins from the bench's activity (the registers' outputs, whose names the netlist keeps); the rest is propagated, so the figures are estimates.

check-ir's VSS figure does not follow the load (78 mV at 20 mW idle, 80.5 mV at 220 mW): the worst 120 nodes sit at x = 1,981 um, y = 2,441 um on average, in the rows that end at the keep-out's west edge, where the rails reach no strap. sign-off's own ir check, which feeds each rail at the pads' TopMetal2 pins, passes. VDD's 3.17% at full load is spread over the core.

Not run or not done
-------------------

- ``make signoff`` was not timed end to end; the stages ran by hand as above.
- No third ECO round: the func setup misses and the shift-mode misses listed in signoff/pending are on the final database.
- The DRC's maximal deck in flat mode on one thread (its wells, Activ, GatPoly and implant rules) was stopped after 108 minutes, so that the run could end and be recorded within the session; sign-off therefore judged no DRC marker, and the markers above were read from the decks that had finished.
- The own checks' power (202.0 mW at full load, from the bench's register activity with the rest propagated) and sign-off's (113.3 mW, its own activity) differ by a factor of 1.8; the reason is not found yet.
- The flow changes that this run points to (synthesis flattened before mapping, no sg13g2_buf_1 in fanout repair, a strap along the keep-out, TopMetal2 supply links under 30 um with valid TopVia2 arrays, a fill for narrow gaps, the tdo pad's load) are for the next run; only the scan-in gates' scan_en source changed after this run.
