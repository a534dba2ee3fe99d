# Bulkhead-PPM

Bulkhead-PPM is the photon time-tag slot synchronizer and PPM demapper of a deep-space optical ground receiver. It takes 24-bit photon time tags (8 ps LSB) from an external time-to-digital converter over a 96 MHz source-synchronous link, locks a slot grid to them with a photon-driven delay-locked loop, folds the tags into ping-pong histograms, estimates signal and background flux per window, and writes a 3-bit log-likelihood ratio for every data slot to a 57.6 MHz decoder link. It is one flat chip in IHP SG13G2 at 115.2 MHz, with 81 pads and eight RM_IHPSG13_2P_512x32_c2_bm_bist macros.

![Routed chip](runs/routed.png)

**The design is not signed off.** Run 009 (runs/009-make-signoff.rst) is the last run that went from a clean checkout through `make signoff` to the sealed, filled GDS and the whole sign-off run; it ended SIGNOFF OPEN, with every failed check on the pending list. Run 010 (runs/010-designed-clock-tree.rst) took the post-freeze RTL through the designed clock tree: core_clk skew came down from 2.165 ns (TritonCTS alone) to 0.236 ns at slow with placement parasitics, against run 009's 2.68 ns on its final database, at a cost of setup through the derates (-1.29 ns after the tree). Its global routing first ran over an hour in electrical repair and then crashed while removing rebuffer chains; the third attempt routed clean, but with no electrical repair after setup repair on global routes it read -5.64 ns on sign-off's extraction (312 slew pins up to 6.4 ns), and its ECO round had not ended when this revision was written. The fixes are committed but not yet run, and the sign-off figures below are still run 009's unless a row names a later run.

Since run 009 the grid gained straps at the Metal1 rail ends and wider north and south VSS pad links (own IR check on a trial of run 009's database: VSS 0.545% instead of 2.108%), the fill reaches every Metal2 window (the kit's density deck finds nothing on run 009's layout with the new fill), the rtl check's unmatched registers are traced to the RTL's array naming and fixed, the cycle of a GAIN write is stated and checked, the flow's RC is fitted to sign-off's extraction, and the ECO stage times each round on sign-off's extraction. None of these has been through a full run yet.

## Targets against measured results

A row's run names its record under runs/. Run 009 ran at commit 01e4bff to the routed database and at commit 6149e9a from the ECO round on, both with the RTL of commit 5873bd4. Run 010 ran commit 59e5422's flow on the RTL of commit 6dc8c7c through the tree stage.

| target (specification) | measured | run |
|---|---|---|
| core clock 115.2 MHz at slow 1.08 V 125 C, placed setup within 5% of the period (WNS >= -0.43 ns) | -0.28 ns after repair at global placement (8 endpoints), in a session of its own on the frozen RTL; the flow's own placed figure is -9.13 ns because timing-driven placement keeps no sizing (run 005) | commit 5873bd4 |
| setup met at slow after the tree and after routing | fails: signoff func and mbist setup -1.821 ns at slow (323 of 17,502 endpoints, TNS -143.8 ns; u_tracker.s1_offset[8] to s2_sum[14], through one sg13g2_o21ai_1 on 279 fF); shift and jtag met. The flow read -0.76 ns after the tree, -0.94 ns on global routes after repair and -1.05 ns after the ECO round's repair on sign-off's extraction of the routed database ; run 010 (balanced tree): -1.29 ns after the tree, -1.96 ns on global routes after repair, -5.642 ns on sign-off's extraction of the routed database (unrepaired slew after setup repair on global routes); run 012 (fitted RC, kept carry trees): -0.62 ns after the tree | run 009, commit 6149e9a; runs 010 and 012 |
| hold met at slow and fast | fails on 3 to 7 scan-data pins (SCD) fed from event-bank read registers in func, shift and mbist: -0.180 ns slow, -0.106 ns typical, -0.058 ns fast; jtag met | run 009 |
| LLR slots per core cycle at full load >= 3.96 (locked goal) | 4.0000 (goals pass) | bench test=workload, signoff of run 009 |
| photons lost at full load = 0 (locked goal) | 0 | bench test=workload, signoff of run 009 |
| every bench run passes on the RTL | 12 of 12 (17 of 17 items) | signoff bench, run 009 |
| coverage of lines and branches >= 90% | passes (3 of 3 items); with the later RTL and bench, 97.5% of lines and 95.4% of branches | signoff coverage, run 009; `make bench` at commit c1e96da |
| mutants caught >= 85% (all), >= 70% (control) | 86.7% (26 of 30, one more proved equivalent), control 80% (16 of 20); the survivors of run 007 | signoff mutants, run 009 |
| gate-level simulation, memory BIST and TAP on the final netlist | 24 of 24: every run on the synthesized and the final netlist, test=mbist included; with the bench's checks of the BIST_EN hand-over at every macro and a stuck read bit (commit 7113e37), again 24 of 24 on run 009's final netlist | signoff gatesim, run 009; `--only gatesim` at commit 7113e37 |
| at least 90% of flops behind clock gates | 98.3% (8,014 of 8,149 behind 75 gates); the same share with the later RTL's gates | check-gating, run 009 |
| starting utilization 52% | 52.0% at the floorplan (core 1,871.52 x 2,237.76 um, die 2,652 x 3,020 um); 57.5% on the final database (2,406,390 of 4,188,013 um2, with 7,221 tie cells, trees, repair and hold buffers) | run 009 floorplan, check-clocks |
| die area at most 8,009,040 um2 (locked goal: the outline at RTL freeze) | 8,009,040 um2 (die 2,652 x 3,020 um, core 1,871.52 x 2,237.76 um, fixed in the settings); 52.0% at the floorplan with the post-freeze RTL | floorplan stage of run 010; check-floorplan in CI at commit dfad35b |
| about 31,000 cells (locked size limit 62,000, 1.5 times for synthesis) | 46,981 synthesized, flattened before mapping (signoff's synth_cells 46,955; size passes) | run 009 |
| static IR drop within 2% per rail at 1.25 x full-load power | own check fails on run 009: VSS 2.108% at full load (worst at the west end of the middle channel's rows, where the VSS rail ran 87 um to its first strap), VDD 0.658%; with the grid of commit c06c64c rebuilt on run 009's database, VSS 0.545% and VDD 0.656% (partial and idle lower); signoff's ir check passes | check-ir and signoff ir, run 009; check-ir on the trial grid (doc/floorplan.rst, Power grid) |
| idle standard-cell power <= 15% of full load | 6.8%, every SRAM deselected (5.37 of 78.60 mW of cells) | check-power, run 009 |
| partial-load power <= 40% of full load | fails: 49.3%, one event bank selected (42.8 of 86.7 mW core); the later RTL's gating is estimated at about 37% from RTL enable rates, not measured | check-power, run 009 |
| scan shift through every chain | passes: 24 chains, 8,149 flops, 758 shift cycles on the final netlist | check-scan, run 009 |
| no LLR or TAP output unknown after reset (four-state) | passes on the RTL and on the final netlist | check-xreset, run 009 |
| core_clk skew at most 0.40 ns at slow across every register (own target) | 0.236 ns at slow after the tree stage's repairs, placement parasitics (registers 3.902 to 4.138 ns, macros 3.728 to 3.899 ns); run 009's final database: 2.68 ns | tree stage of run 010; check-clocks of run 009 |
| tag capture branch of at most two levels, insertion under 0.6 ns below the pad | 2 buffers; 0.410 ns below the pad at slow, extracted | check-clocks, run 009 |
| TopMetal2 spacing of 5 um beside wide lines (TM2.bR) | passes on the final GDS (256 shapes wider than 5 um) | check-tm2, run 009 |
| LVS of the final GDS against the final netlist | passes (25 of 25 items; macros, pads and fillers as black boxes) | signoff lvs, run 009 |
| DRC of the final GDS | fails: 4 density windows of Metal2 at the die's centre (M2Fil.h); global densities Metal1 39.5%, Metal2 46.6%, Metal3 51.1%, Metal4 53.1%, Metal5 56.5%; the front-end, back-end and well decks find nothing else but the pads' recommended exit lengths (Pad.fR, 957), which sign-off notes and does not count; the kit's extra rules are left out, as at a release ; with the fill of commit 9c5c50b on run 009's layout, the kit's density deck finds nothing (every Metal2 window at 31.8% or more) | signoff drc, run 009; `make gds-density` on run 009's layout |
| R x P within 1e-4 over 10^10 updates (model) | 7.12e-5 | `make model` |
| event ring at full load, one second, M = 16 (model) | largest fill 1,097 of 6,080 | `make model` |

## RTL freeze

The RTL is frozen at commit 5873bd4. From there on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Since freeze, commits 54a21de and 6dc8c7c add clock gates to the tracker's stage registers and the estimator's register groups, with the own power check's partial-load miss on run 009 (and run 007) as their reason. The outline at freeze comes from the synthesized and scan-replaced netlist of that commit (floorplan stage, `OUTLINE` line of its log), at the starting utilization of 52% with the 300 x 300 um keep-out left out of the free area:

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
| `make model` | the reference model's unit tests, the R x P drift check over 10^10 updates and the one-second ring fill (about 3 minutes) |
| `make synth floorplan pdn place cts grt route eco final` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs or settings changes |
| `make views gds` | Liberty views at the slow and fast corners, the SDC of each mode, and the sealed, filled GDS |
| `make gds-density` | the kit's density deck on the filled layout, for work on the fill; fails on any marker (make gds does not wait for it) |
| `make timing` | placed timing in the four modes |
| `make handoff` | the hand-off items from the final database, listed with their sizes; fails if one is missing or empty |
| `make pinout` | regenerates `doc/pinout.rst` (every pad with its side, order, cell, centre and function by mode) from the final database |
| `make power-summary` | each workload's power by group (standard cells, clock network, SRAM, pads) beside its static drop |

The hand-off items are written under `build/flow/`: `final.gds` (sealed and filled), `final.lef` (abstract with pins and obstructions), `final_slow.lib` and `final_fast.lib`, `final.v`, one SPEF for each corner from sign-off's extraction (`final_slow_1p08V_125C.spef`, `final_typ_1p20V_25C.spef`, `final_fast_1p32V_m40C.spef`) and `final_MODE.sdc` for each mode, with the power and IR reports under `build/power/` and `build/flow/reports/`. The pinout and the integration notes are in `doc/pinout.rst` and `doc/integration.rst`.

`build/` is a link to a folder outside the repository in local work; CI starts from an empty one.

## Checks of our own

Each prints one PASS or FAIL line, fails when its input is missing, and its make target also runs it on a spoilt input, where it must fail.

| target | script | what it checks | spoilt input |
|---|---|---|---|
| `make check-floorplan` | `scripts/check_floorplan.tcl` | the outline at RTL freeze (die 2,652 x 3,020 um, core 1,871.52 x 2,237.76 um, die area within the goal of 8,009,040 um2), utilization (at most 62%), keep-out, pin sides, macro rows and orientation, no routed signal or clock wire above Metal5, scan flops, and each chain traced from its tag_data pad to its llr_data tail, in one clock, not ending on a synchronizer's first stage, balanced | hist0 turned to R0 and a cell in the keep-out; a chain cut after its tenth flop (by hand); a clock wire planted on TopMetal1 in a copy of the final database (make check-floorplan-final) |
| `make check-gating` | `scripts/check_gating.py` | at least 90% of flops behind clock gates | the gates hidden |
| `make check-clocks` | `scripts/check_clocks.tcl` | utilization; insertion delay and skew of each clock at slow, typical and fast; core_clk skew across every register at most 0.40 ns at slow; the macros' clock at most 0.60 ns ahead of the registers' earliest and never after their latest; clock-pin slew at most 150 ps at typical; the tag capture branch (two buffers at most, 0.6 ns below the pad at slow) | a capture register moved below a FIFO gate; one gate's branch delayed by eight buffers |
| `make check-scan` | `scripts/check_scan.py` | scan shift through every chain on the final netlist (Icarus) | one chain link cut |
| `make check-xreset` | `scripts/check_xreset.py` | four-state Icarus simulation of the RTL and the final netlist: no LLR or TAP output unknown after reset | the llr_clk divider's reset removed |
| `make check-tm2` | `scripts/check_tm2.py` | TopMetal2 spacing of 5 um beside lines wider than 5 um over 50 um (TM2.bR), rings included | two wide lines 3 um apart |
| `make check-power` | `scripts/power_*.{tcl,py,sv}` | power of the idle, partial and full workloads, with the activity of every net from the bench run on the final netlist (Verilator, cell models generated from the Liberty); idle cell power at most 15% of full load with every SRAM deselected; partial at most 40%; at least 99% of pins annotated | every SRAM selected in idle |
| `make check-ir` | `scripts/ir_report.tcl` | static IR drop of VDD and VSS at 1.25 times each workload's power, fed at the supply pads, within 2% | a limit of 0% |

The requirements route signals on Metal1 to Metal5. signoff's routing check counts ports, and the signal ports of this chip are the kit's bond pads on TopMetal2, so the floorplan check on the final database, not signoff, holds every routed signal and clock wire of the core to Metal5 and below.

The SDC sets no slew limit on clock paths, so the clock-slew measurement at every clock pin that the requirements ask for in that case does not apply; signoff's own clock-pin slew bar at the typical corner holds, and check-clocks checks the same 150 ps at typical.

## Documents

- `doc/spec.rst`: the specification (units, arithmetic, window sizes)
- `doc/interface.rst`: pins, link formats, registers, TAP, resets, colliding requests
- `doc/floorplan.rst`: floorplan, clocking and power plan with the derived sizes
- `doc/design_review.rst`: the review table
- `doc/verification.rst`, `doc/model.rst`, `doc/integration.rst`, `doc/pinout.rst`
- `doc/parasitics.rst`: the layer and wire RC of the flow, fitted to sign-off's extraction
- `runs/`: the run table and a record of each run that decided something

## Open items

Every sign-off miss stands in `signoff/pending` with its figure from run 009, the last run with sign-off. Since then:

- Setup: run 010's tree stage read -1.29 ns at slow (TNS -80.6 ns) with the balanced tree. The failing families were the tracker's adders (racc, ref_start to pace_target, track_p), whose Kogge-Stone carry trees the delay-driven ABC mapping folded back into ripple chains, the TAP's register address into the register file (behind hold-repair delay cells on the TAP crossing), the estimator's guard search and the tracker's symbol compare. Balancing adds setup pessimism, because the 5% derates apply to each branch's own chain below the trunk. Synthesis now keeps the carry trees' outputs through ABC (commit 5594ea7): run 012 read -0.66 ns (TNS -11.2 ns) after the tree with the fitted RC, against run 011's -1.89 ns without it (runs/011-fitted-rc-and-carry-trees.rst). An RTL change for the TAP crossing (a register ahead of the decode) is not in the repository, because sign-off's crossings entry for it is not settled. Run 012's tree stage left hold at -0.79 ns on the TAP's request synchronizers, which the flow times at the same edge as the shift mode does, now that core_clk's insertion is about 4.4 ns.
- Run 010's global routing: electrical repair on global-route parasitics was still inserting repeaters after 72 minutes with margin and 15 without, and the removal of rebuffer chains after setup repair crashed in dbNet::destroy. Both are off on global routes now (commits a7befbe and 643f0e3). Without the electrical repair the routed database had 312 slew pins over their limit; commit d672c32 repairs them after setup repair on placement parasitics instead, and has not been run through routing yet.
- ECO: the rounds are timed on sign-off's extraction of each result (flow/eco_rounds.sh); the measuring step reproduced run 009's routed figures on sign-off's extraction (-1.952 ns setup, -0.549 ns hold), but no round has run with it yet. Electrical repair still cannot buffer on extracted parasitics (RSZ-0075).
- Hold: -0.180 ns slow, -0.058 ns fast on scan-data pins in run 009; not measured since.
- Electrical: run 009's misses (207 slew pins, 59 capacitance pins, SRAM data-input slew at typical and fast) are repaired with margin up to the tree now and not measured at sign-off since. tdo now carries the 5 pF board load that the specification's limits give it.
- Clock-pin slew at typical: 318.9 ps at 51 pins in run 009; check-clocks now holds 150 ps at typical, not yet run on a final database of the balanced tree.
- Partial-load power: 49.3% of full load in run 009; the post-freeze gating is in run 010's netlist, which has not reached a final database.
- IR drop: VSS 2.108% in run 009; 0.545% in a trial of the new grid on run 009's database, not yet in a run.
- DRC: four Metal2 density windows in run 009; none with the new fill on run 009's layout (density deck only; the other decks were not run on it).
- rtl check: fixed in the RTL (ebebf3d, 5d1fa13) and passing on a synthesized netlist of it; the pending row stays until a final database of that RTL is signed.
- CI takes about 37 minutes (2,191 s at commit dfad35b, with the bench beside the flow), against a goal of about 20; global placement with the fitted RC and the repair margins is most of it.
- The process monitor in the northeast keep-out is not placed, because its layout and connection details are not available to the project. The keep-out is held free of cells, routing, grid and fill.
- No `make signoff` has run end to end in one piece: run 009 ran in two parts (about 203 minutes), and run 010 reached its ECO round after three attempts at global routing.
