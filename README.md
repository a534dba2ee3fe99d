# Bulkhead-PPM

Bulkhead-PPM is the photon time-tag slot synchronizer and PPM demapper of a deep-space optical ground receiver. It takes 24-bit photon time tags (8 ps LSB) from an external time-to-digital converter over a 96 MHz source-synchronous link, locks a slot grid to them with a photon-driven delay-locked loop, folds the tags into ping-pong histograms, estimates signal and background flux per window, and writes a 3-bit log-likelihood ratio for every data slot to a 57.6 MHz decoder link. It is one flat chip in IHP SG13G2 at 115.2 MHz, with 81 pads and eight RM_IHPSG13_2P_512x32_c2_bm_bist macros.

![Final layout of run 036](runs/routed.png)

## Status

**The design is not signed off.** No run of the current commit has finished in one piece. Run 036 took commit 7adca5c, whose RTL is that of commit bf94bd4, from a clean clone into `make signoff THREADS=12` (record 'Make signoff of commit 7adca5c from a clean clone'). Its stages up to routing repeat run 035's exactly; with other work beside it they took 4 h 05 min, and at that pace its three ECO rounds, the llr-hold stage and sign-off could not finish in the time left, so it was stopped in its third ECO round. To sign off a layout of the current RTL, ECO round 1's result was taken through the llr-hold, final, views and GDS stages and sign-off of the same commit in a copy of the build folder. That final database is the layout described below. It is not the flow's own result, since the ECO stage keeps the best of up to three rounds, and round 2 met the hold that round 1 misses. The last layout that the flow finished in one piece is run 033, of commit 4d58008, which holds the RTL before commits 0754358 to 41920b2.

Sign-off of that final database: SIGNOFF FAIL, 27 passed (LVS, DRC, antenna, IR drop, power, clocks, the bench, coverage, mutants, gate-level simulation and equivalence among them); failed: slack and electrical; open: record, since runs/signoff.csv still holds run 027's figures. Setup misses by 1.809 ns at slow in func and mbist at 197 endpoints (-163.5 ns in all). The worst are the event buffer's queue table, queue_owed and window table (119 endpoints, worst u_core.u_events.queue_owed[16] to queue_table[2][13]); after them come the fold's stage 2 (-0.699 ns) and the loop update's symbol start (-0.448 ns). Hold misses by 0.028 ns at slow and 0.002 ns at typical, at one SRAM data pin (u_core.u_events.bank_a_din[13] to u_core.u_event3.u_macro/A_DIN[13]). Two pins of one net are over the slew limit at slow (2.83 ns against 2.507 ns). The LLR outputs meet hold at fast: the llr-hold stage put 16 delay cells on them. Our own checks fail on the core_clk skew (0.502 ns at slow against 0.40 ns), the utilization (65.5% against check-floorplan-final's bound of 62%) and the partial load (40.2% against 40%). Every other own check passes. The picture is that final database.

The RTL of the final database is that of commit bf94bd4, the current RTL: both rounds of design-defect mends, the fold's multiplier split over stages 2 and 3 (commit 0754358), the lock on the third agreeing passing search with the neighbour bound of 8 (commits 18d99b3 and 41920b2) and the post-run clear taken off the event buffer's queue table and the expander's next-state terms (commit 9882737). The flow is that of commit 7adca5c: the llr-hold stage after the ECO stage times the LLR outputs' hold at the fast corner alone and puts a delay cell in front of each output short of 0.10 ns, and the ECO round's setup repair only sizes cells. Later commits change only documents and run records. Every step from synthesis to the GDS is a stage of the flow that each run takes; there is no separate ECO script or metal patch of an earlier layout.

Release 1.0 is commit bf78ac3 (tag release-1.0), built by run 017 in one uninterrupted `make signoff THREADS=14` from a clean clone. Its sign-off verdict was not SIGNOFF PASS (setup, hold, electrical, clock-pin slew, one antenna net and our own check-clocks were open), so `signoff run signoff/bulkhead.toml --release` was not run. The record 'Closure history after release 1.0' keeps what each step of closure since then changed and measured, up to run 033.

## Targets against measured results

Each figure names its run, and each run its record under runs/. Run 036 is the latest sign-off (record 'Make signoff of commit 7adca5c from a clean clone'). It signs off commit 7adca5c's layout after ECO round 1, which the llr-hold, final, views and GDS stages took on in a copy of the build folder. It is not a run of the flow in one piece (see the status above). Figures of the RTL that do not depend on the layout come from the bench, coverage and mutant runs named in the row.

| target (specification) | measured | run |
|---|---|---|
| setup met at slow 1.08 V 125 C in every mode at 115.2 MHz | fails by 1.809 ns at slow in func and mbist, at 197 endpoints (-163.5 ns in all): the event buffer's queue table, queue_owed and window table (119 endpoints, worst u_core.u_events.queue_owed[16] to u_core.u_events.queue_table[2][13]), the fold's stage 2 (13, worst -0.699 ns) and the loop update's ref_start (13, worst -0.448 ns); jtag and shift meet setup. The flow read -2.14 ns after the tree, -1.54 ns on global routes, -1.8119 ns on sign-off's extraction of the routed database and -1.8080 ns after ECO round 1 (round 2: -1.8172 ns) | signoff slack, run 036 |
| hold met at slow and fast | fails by 0.0279 ns at slow and 0.0022 ns at typical in func, shift and mbist at one SRAM data pin (u_core.u_events.bank_a_din[13] to u_core.u_event3.u_macro/A_DIN[13]); ECO round 2, which the sign-off did not take, met it (+0.0195 ns). The LLR outputs meet hold at fast after the llr-hold stage's 16 delay cells (+0.1475 ns at least in the stage's view) | signoff slack, run 036 |
| placed setup within 5% of the period (WNS >= -0.43 ns) | fails as the flow measures it: -6.09 ns unsized after placement (TNS -5,538.54 ns), since placement repairs only slew and capacitance and leaves setup to the tree stage; -2.14 ns (TNS -155.82 ns) after the tree stage's repair | placement and tree logs, run 036 |
| LLR slots per core cycle at full load >= 3.96 (locked goal) | 4.0000 (goals pass) | bench test=workload, signoff goals, run 036 |
| photons lost at full load = 0 (locked goal) | 0 | bench test=workload, signoff goals, run 036 |
| every bench run passes on the RTL | 17 of 17 items, with the acquisition's three-search checks, the phases for the design-defect mends and test=idle's phase reach (C past 2^22 LSB) | signoff bench, run 036 |
| coverage of lines and branches >= 90% | passes (3 of 3 items, at least 90% of lines and branches); the percentages were not read from this run | signoff coverage, run 036 |
| mutants caught >= 85% (all), >= 70% (control) | passes (2 of 2 items), with the same seven survivors as in earlier runs (17, 18, 20, 27, 95, 96, 109; discussed in the verification plan); the percentages were not read from this run. One fault outside the draw, C's sign extension in the fold's offset taken from bit 38 instead of bit 39, is caught by test=idle's phase reach; the same change in the pacer's target passes every run tried, since no run turns PACER on with C past 2^22 LSB, and that path is untested (verification plan, Surviving mutants) | signoff mutants, run 036 |
| gate-level simulation, memory BIST and TAP on the final netlist | 24 of 24 | signoff gatesim, run 036 |
| at least 90% of flops behind clock gates | 98.5% (8,905 of 9,042 flops behind 89 gates) | check-gating, run 036 |
| starting utilization 52% | 56.7% at the floorplan (cells 1,116,685 um2) on the outline fixed at RTL freeze from 52.0%; on the final database 64.0% of the whole core (2,680,510 of 4,188,013 um2, check-clocks) and 65.5% by check-floorplan-final's count, over its bound of 62% | floorplan log and check-floorplan-final, run 036 |
| die area at most 8,009,040 um2 (locked goal: the outline at RTL freeze) | 8,009,040 um2 (die 2,652 x 3,020 um, core 1,871.52 x 2,237.76 um, fixed in the settings) | check-floorplan-final, run 036 |
| about 31,000 cells (locked size limit 62,000, 1.5 times for synthesis) | 63,279 synthesized cells, as sign-off counts them (size passes, 2 of 2 items) | signoff size, run 036 |
| static IR drop within 2% per rail at 1.25 x full-load power | passes: 0.340% worst of both rails and three workloads at 1.25 times their power (check-ir); sign-off's ir check passes (2 of 2 items) | check-ir and signoff ir, run 036 |
| idle standard-cell power <= 15% of full load | passes: 12.1%, every SRAM deselected (11.18 mW of cells, 9.53 mW of it the clock network) | check-power, run 036 |
| partial-load power <= 40% of full load | fails by 0.2 point: 40.2%, one event bank selected (40.21 of 100.10 mW of core; clock network 25.53 mW) | check-power, run 036 |
| scan shift through every chain | passes: 24 chains, 9,042 flops, 848 shift cycles on the final netlist | check-scan, run 036 |
| no LLR or TAP output unknown after reset (four-state) | passes on the RTL and on the final netlist | check-xreset, run 036 |
| core_clk skew at most 0.40 ns at slow across every register (own target) | fails: 0.502 ns at slow on the final database with sign-off's extraction (0.357 ns at typical, 0.323 ns at fast; insertion 3.774 to 4.275 ns at slow) | check-clocks, run 036 |
| clock-pin slew at most 150 ps at typical | passes: 108 ps at typical (worst u_core.u_tracker.s4_start[31]/CLK; 166 ps at slow); sign-off's clocks check passes (26 of 26) | signoff clocks and check-clocks, run 036 |
| tag capture branch of at most two levels, insertion under 0.6 ns below the pad | 2 buffers; 0.494 ns below the pad at slow, extracted | check-clocks, run 036 |
| TopMetal2 spacing of 5 um beside wide lines (TM2.bR) | passes on the final GDS (256 shapes wider than 5 um) | check-tm2, run 036 |
| signal and clock wires on Metal1 to Metal5 | passes: no routed segment above Metal5 in the final database (the check rejects a planted TopMetal1 wire) | check-floorplan-final, run 036 |
| LVS of the final GDS against the final netlist | passes (25 of 25 items; macros, pads and fillers as black boxes) | signoff lvs, run 036 |
| DRC of the final GDS | passes (3 of 3 items): the front-end, back-end, well and density decks find nothing but the pads' recommended exit lengths (Pad.fR, 957 markers inside the kit's pad cells), which sign-off does not count; the kit's extra rules are not run, as sign-off leaves them out above 10,000 cells | signoff drc, run 036 |
| antenna rule on every net | passes: no net over the rule (diode rounds 57, 3, 1, 1 and a guard buffer after routing, 24, 1, 0 in ECO round 1, none left after the llr-hold stage) | signoff antenna, run 036 |
| slew, capacitance and fanout (electrical) | fails at two pins of one net at slow in every mode: an sg13g2_a22oi_1 (_061977_) drives a long wire to the repair buffer wire48736, 2.83 ns against 2.507 ns; no capacitance or fanout item | signoff electrical, run 036 |
| first locks off the true grid at mu >= 0.8 at most 0.03% (specification, Acquisition search), on PPM-drawn windows | passes with the chip's rule (three agreeing passing searches, neighbour bound 8): at most 0.0047% at the twelve points (point M = 32, 128-symbol windows, 0.05 background photons per slot); the 95% bound is 0.0364% at M = 32, 0.02 background per slot (79 passes), over the limit; the check fails with two agreeing searches (eight points over, up to 0.200%) | `make model-odds` at commit 41920b2, 2 million windows per point |
| first lock at mu = 0.8 (M = 16, 128-symbol windows, 0.129 background photons per slot) within 44,000 windows (interface, Windows, as stated before the third search) | passes: 28,674 windows on average (29,185 at 0.05 and 117,647 at 0.02 background photons per slot, the last on 51 passes); with the neighbour bound of 9 the check fails at 57,678 windows | `make model-odds` at commit 41920b2, 2 million windows per point |
| R x P within 1e-4 over 10^10 updates (model) | 7.123e-5 | `make model` at commit 1687671 |
| event ring at full load, one second, M = 16 (model) | largest fill 1,097 of 6,080 | `make model` at commit 1687671 |

## RTL freeze

The RTL is frozen at commit 5873bd4. From there on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Since freeze, commits 54a21de and 6dc8c7c add clock gates to the tracker's stage registers and the estimator's register groups, with the own power check's partial-load miss on run 009 (and run 007) as their reason. Commits 9db3a6c to 9ae564a, 18d99b3 and 41920b2 mend design defects, each with a bench phase or a model check that fails on the RTL before the mend as their reason (record 'Closure history after release 1.0' and the messages of the last two); commits d4bce2a, 0754358 and 9882737 take logic off the paths that the tree stages of runs 029 and 033 and of trial 034 reported. The outline at freeze comes from the synthesized and scan-replaced netlist of that commit (floorplan stage, `OUTLINE` line of its log), at the starting utilization of 52% with the 300 x 300 um keep-out left out of the free area:

| item | width (um) | height (um) | area (mm2) |
|---|---|---|---|
| standard cells (synthesized, scan flops) | | | 0.986 |
| eight SRAM macros | | | 1.205 |
| core | 1,923.36 | 2,237.76 | 4.304 |
| die (pad ring and seal ring included) | 2,704 | 3,020 | 8.166 |

Since synthesis flattens before mapping (commit 15234b2), the same RTL gives 0.925 mm2 of cells, and at 52% a core of 1,871.52 x 2,237.76 um (4.188 mm2) and a die of 2,652 x 3,020 um (8.009 mm2), from run 009's floorplan stage.

## Using the repository

The project needs the installed tools of the IHP SG13G2 machine image: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13 or later, KLayout, Python 3 with numpy and pytest, gcc, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks (six threads), beside them the flow (eight threads) through scan stitching and detailed placement with its checks, `signoff --early` on the placed database, the floorplan and scan-chain check, and the clock-gating share |
| `make signoff` | every flow stage to the final database, the hand-off views and the GDS, then `signoff run` beside the project's own checks; the summary line and the run's duration go to `build/signoff/duration.txt`, sign-off's output to `build/signoff/signoff.log` |
| `make model` | the reference model's unit tests, the R x P drift check over 10^10 updates and the one-second ring fill (about 2 minutes); `MODEL_PYTHON` names a Python 3 with pytest and numpy if `python3` has none |
| `make synth floorplan pdn place cts grt route eco llr-hold final` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs or settings changes |
| `make views gds` | Liberty views at the slow and fast corners, the SDC of each mode, and the sealed, filled GDS |
| `make gds-density` | the kit's density deck on the filled layout, for work on the fill; fails on any marker (make gds does not wait for it) |
| `make timing` | placed timing in the four modes |
| `make handoff` | the hand-off items from the final database, listed with their sizes; fails if one is missing or empty |
| `make pinout` | regenerates `doc/pinout.rst` (every pad with its side, order, cell, centre and function by mode) from the final database |
| `make power-summary` | each workload's power by group (standard cells, clock network, SRAM, pads) beside its static drop |
| `make clock-cost` | the clock cells, switched capacitance and clock-cell power above and below the gates, register clock-pin slew and leaf reach of a tree-stage database (`CLOCK_COST_ODB`), for comparing tree settings |

The hand-off items are written under `build/flow/`: `final.gds` (sealed and filled), `final.lef` (abstract with pins and obstructions), `final_slow.lib` and `final_fast.lib`, `final.v`, one SPEF for each corner from sign-off's extraction (`final_slow_1p08V_125C.spef`, `final_typ_1p20V_25C.spef`, `final_fast_1p32V_m40C.spef`) and `final_MODE.sdc` for each mode, with the power and IR reports under `build/power/` and `build/flow/reports/`. The pinout and the integration notes are in `doc/pinout.rst` and `doc/integration.rst`.

`build/` is a link to a folder outside the repository in local work; CI starts from an empty one.

## Checks of our own

Each prints one PASS or FAIL line, fails when its input is missing, and its make target also runs it on a faulty input, where it must fail.

| target | script | what it checks | faulty input |
|---|---|---|---|
| `make check-floorplan` | `scripts/check_floorplan.tcl` | the outline at RTL freeze (die 2,652 x 3,020 um, core 1,871.52 x 2,237.76 um, die area within the goal of 8,009,040 um2), utilization (at most 62%), keep-out, pin sides, macro rows and orientation, no routed signal or clock wire above Metal5, scan flops, and each chain traced from its tag_data pad to its llr_data tail, in one clock, not ending on a synchronizer's first stage, balanced | hist0 turned to R0 and a cell in the keep-out; a chain cut after its tenth flop (by hand); a clock wire planted on TopMetal1 in a copy of the final database (make check-floorplan-final) |
| `make check-gating` | `scripts/check_gating.py` | at least 90% of flops behind clock gates | the gates hidden |
| `make check-clocks` | `scripts/check_clocks.tcl` | utilization; insertion delay and skew of each clock at slow, typical and fast (every corner is read before the check fails); core_clk skew across every register at most 0.40 ns at slow; the macros' clock at most 0.60 ns ahead of the registers' earliest and never after their latest; clock-pin slew at most 150 ps at typical; the tag capture branch (two buffers at most, 0.6 ns below the pad at slow) | a capture register moved below a FIFO gate; one gate's branch delayed by eight buffers |
| `make check-scan` | `scripts/check_scan.py` | scan shift through every chain on the final netlist (Icarus) | one chain link cut |
| `make check-xreset` | `scripts/check_xreset.py` | four-state Icarus simulation of the RTL and the final netlist: no LLR or TAP output unknown after reset | the llr_clk divider's reset removed |
| `make check-tm2` | `scripts/check_tm2.py` | TopMetal2 spacing of 5 um beside lines wider than 5 um over 50 um (TM2.bR), rings included | two wide lines 3 um apart |
| `make check-power` | `scripts/power_*.{tcl,py,sv}` | power of the idle, partial and full workloads, with the activity of every net from the bench run on the final netlist (Verilator, cell models generated from the Liberty); idle cell power at most 15% of full load with every SRAM deselected; partial at most 40%; at least 99% of pins annotated | every SRAM selected in idle |
| `make model-odds` | `model/acquisition_odds.py` | share of first locks off the true grid at every point with mu >= 0.8, at most 0.03%, and the mean windows to the first lock at M = 16, 128-symbol windows, mu = 0.8, 0.129 background photons per slot, at most 44,000, on windows with one pulse in a random data slot of each symbol | the rule of two agreeing searches (`--confirm 2`) and the neighbour bound of 9 (`--bound 9`), each of which must fail |
| `make check-ir` | `scripts/ir_report.tcl` | static IR drop of VDD and VSS at 1.25 times each workload's power, fed at the supply pads, within 2% | a limit of 0% |

The requirements route signals on Metal1 to Metal5. signoff's routing check counts ports, and the signal ports of this chip are the kit's bond pads on TopMetal2, so the floorplan check on the final database, not signoff, holds every routed signal and clock wire of the core to Metal5 and below.

The SDC sets no slew limit on clock paths, so the clock-slew measurement at every clock pin that the requirements ask for in that case does not apply; signoff's own clock-pin slew bar at the typical corner holds, and check-clocks checks the same 150 ps at typical.

## Documents

The engineering notes are under doc/ and the run records under runs/:

- Bulkhead-PPM specification: units, arithmetic, window sizes
- Bulkhead-PPM interface: pins, link formats, registers, TAP, resets, colliding requests
- Bulkhead-PPM floorplan and clocking: floorplan, clock trees, power grid and the flow's stages, with the derived sizes
- Bulkhead-PPM design review: the review table and its open items
- Bulkhead-PPM verification plan, Bulkhead-PPM reference model
- Bulkhead-PPM integration notes and the pinout generated from the final database
- Parasitic estimates: the layer and wire RC of the flow, fitted to sign-off's extraction
- Runs: the run table and a record of each run that decided something
- Closure history after release 1.0: what each step of closure from release 1.0 to run 033 changed and measured, with the attempts at each open class

## Open items

Every sign-off miss and every own check that fails stands in `signoff/pending` with its figure from run 036. Each miss, its cause as far as the reports show it, and what is next:

- Setup at slow: -1.809 ns at 197 endpoints in run 036's sign-off. The worst paths are the event buffer's queue table, queue_owed and window table (119 endpoints, -1.81 to -0.94 ns). After them come the fold's stage 2 (13 endpoints, -0.699 ns) and the loop update's symbol start (13, -0.448 ns).
  - Cause: these paths are bound by gates of one drive strength over long wires, not by logic depth. At the tree stage an sg13g2_nor4_2 drives 0.129 pF on the queue path. In the fold, an sg13g2_xor2_1 of a Booth digit select drives 0.143 pF and three sg13g2_xnor2_1 of the adder tree drive 0.105 to 0.115 pF each; the kit has no larger size of either gate. On the symbol start, sg13g2_nor2_2 and sg13g2_a21oi_2 gates drive 0.16 to 0.21 pF.
  - The routed database leaves the ECO round no free site for new buffers on this outline, so the round only sizes cells. Sizing moved the worst setup by 4 ps (-1.8119 to -1.8080 ns).
  - Next: take the queue table's next-state terms off its long nets, before placement. Register the fold's Booth digit selects: trial 037 took stage 2 from -2.139 to -0.288 ns at the tree stage and the endpoints below zero after the global route's repair from 629 to 14; that change is not routed and not in the RTL. Add buffers on these nets before routing, where there is room.
- Hold at slow and typical: -0.0279 ns at one SRAM data pin (u_core.u_events.bank_a_din[13] to u_core.u_event3.u_macro/A_DIN[13]), left by ECO round 1. Round 2 met it on the same database, but the sign-off ran on round 1's result for time; the next run of the flow in one piece is the check.
- Slew at slow: two pins of one net, an sg13g2_a22oi_1 (_061977_) driving a long wire to the repair buffer wire48736, 2.83 ns against 2.507 ns; not traced.
- Partial-load power: 40.2% of full load against 40% (40.21 of 100.10 mW of core, one event bank selected). The clock network is 25.53 mW of it, and the design-defect mends added cells and registers on an outline fixed at freeze (run 027, before them: 39.6%). Not mended.
- core_clk skew: 0.502 ns at slow against our own target of 0.40 ns. The leaf level for the whole branch spreads one branch's registers, and the ECO balance works in front of the gates (record 'Make signoff of commit 9cca12c from a clean clone'); a balance of the leaves inside each branch has not been tried.
- Utilization: 65.5% by check-floorplan-final's count against its bound of 62%, on the outline fixed at RTL freeze; the design-defect mends added 7.2% of cell area at synthesis. This is also why the ECO round finds no free site for new buffers. Not mended: the outline is a locked goal.
- Sign-off's record item: runs/signoff.csv holds run 027's figures (commit 9cca12c); run 036's differ, and sign-off's --record, a whole sign-off run on run 036's final database, was not run in the time left.

Other open items:

- The set-load pause of the interface's Configuration registers (up to 15 cycles) was measured before the replay buffer; with the replay, a load with eight words behind the crossing photon paused the link 10 cycles in a directed simulation of the tracker, and a range error among the replayed words would add the restart's 8 cycles (up to about 18), which needs a gap of 2^23 LSB between two words taken within eight cycles. Neither bound is proven.
- ACQUIRE is specified for mu >= 0.8 (specification, Acquisition search). Below it a lock is rare and can land off grid (0.51% of first locks at mu = 0.58 in the model with two agreeing searches, on windows without PPM drawing; not measured with three). On background alone the model's estimate for a lock on two agreeing searches is one in about 12 million windows at M = 16 with 128-symbol windows (about one every 55 s at the smallest slot period), based on 10 passes in 20 million windows; a lock now needs a third agreeing search, so that is an upper bound, and the rate with three has not been measured.
- The pacer's target with C past 2^22 LSB is untested: no bench run turns PACER on there (verification plan, Surviving mutants).
- The process monitor in the northeast keep-out is not placed, because its layout and connection details are not available to the project. The keep-out is held free of cells, routing, grid and fill.
- The rtl check passes, but 63 of its 27,017 compare points rest on 20,000 random cycles, not on a proof (runs 016 and 017).
- The DRC run leaves out the kit's extra rules, as sign-off does above 10,000 cells.
- CI passed on commit 7adca5c in 1,739 s (29 minutes), against a goal of about 20 minutes. A dry run of commit 1e0245c (`.ci/run` on a clean clone with an empty HOME, two threads each for the bench and the flow, beside run 036 and trial 037) passed all 4 steps in 2,955 s, which says nothing about CI's own time. Global placement, with its two timing-driven repairs and the electrical repair after it, is most of that time.
