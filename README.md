# Bulkhead-PPM

Bulkhead-PPM is the photon time-tag slot synchronizer and PPM demapper of a deep-space optical ground receiver. It takes 24-bit photon time tags (8 ps LSB) from an external time-to-digital converter over a 96 MHz source-synchronous link, locks a slot grid to them with a photon-driven delay-locked loop, folds the tags into ping-pong histograms, estimates signal and background flux per window, and writes a 3-bit log-likelihood ratio for every data slot to a 57.6 MHz decoder link. It is one flat chip in IHP SG13G2 at 115.2 MHz, with 81 pads and eight RM_IHPSG13_2P_512x32_c2_bm_bist macros.

![Routed chip](runs/routed.png)

**The design is not signed off.** The RTL is frozen (commit 5873bd4). The latest whole sign-off run is still run 007's (runs/007-eco-and-signoff.rst): LVS, routing, antennas, power, gate-level simulation of the final netlist, equivalence, crossings and the bench pass; the routed chip misses func setup by 1.53 ns at slow, shift-mode hold and setup on three paths, the slew limit on the scan_en pad's net, DRC (density, the supply pads' TopMetal2 links), and run 007's own IR check, which passes on the same database once every net's activity comes from the final netlist. Run 008 (runs/008-make-signoff.rst) started `make signoff` from a clean checkout with synthesis flattened before mapping, tie cells split before placement, a corrected grid and setup repair without rebuffer chains, and reached detailed routing (no router violation after 32.5 minutes) before the machine stopped, not sign-off. With every net's activity taken from the final netlist, the own power check now reads partial-load power at 49.2% of full load against 40% (run 007's database), a miss that needs a design change. `signoff/pending` lists every open sign-off item with its figure.

## Targets against measured results

| target (specification) | measured | run |
|---|---|---|
| core clock 115.2 MHz at slow 1.08 V 125 C, placed setup within 5% of the period (WNS >= -0.43 ns) | -0.28 ns after repair at global placement (8 endpoints), in a session of its own on the frozen RTL; the flow's own placed figure is -9.13 ns because timing-driven placement keeps no sizing (run 005) | commit 5873bd4 |
| setup met at slow after the tree and after routing | on run 007's final database, signoff slack func -1.533 ns (102 endpoints, TNS -40.0 ns, tracker stage 2 to 3; tag_data[5] -1.318 ns), shift -0.291 ns (one endpoint); jtag +5.79 ns. Run 008 in the flow: -0.75 ns after the tree (TNS -50.0 ns), -0.94 ns on global routes after repair (TNS -79.8 ns); its routed timing was not read | run 007, signoff at commit 5dc4787; run 008 at commit 8fa3bb7 |
| hold met at slow and fast | func, mbist and jtag met at every corner on the final database (func worst +0.042 ns slow, +0.0007 ns fast); shift -0.076 ns slow and -0.115 ns fast on the TAP's MBIST request into its synchronizer (14 endpoints at fast) | run 007 |
| LLR slots per core cycle at full load >= 3.96 (locked goal) | 4.0000 (goals pass) | bench test=workload, signoff run of run 007 |
| photons lost at full load = 0 (locked goal) | 0 | bench test=workload, signoff run of run 007 |
| every bench run passes on the RTL | 12 of 12 (17 of 17 items) | signoff bench, run 007 |
| coverage of lines and branches >= 90% | passed (3 of 3 items) | signoff coverage, run 007 |
| mutants caught >= 85% (all), >= 70% (control) | 86.7% (26 of 30, one more proved equivalent), control 80% (16 of 20); survivors listed in runs/007 | signoff mutants, run 007 |
| gate-level simulation, memory BIST and TAP on the final netlist | every run passes on the synthesized and the final netlist (test=mbist included) | signoff gatesim, run 007 |
| at least 90% of flops behind clock gates | 98.3% (8,014 of 8,149) | check-gating on the synthesized netlist, run 008 |
| starting utilization 52% | 52.0% at the floorplan (die 2,652 x 3,020 um from the flattened netlist's area); 57% on global routes (2,396,248 um2 with the 7,221 tie cells, trees and repair); run 007's final database 57.4% | run 008 floorplan and global route, check-clocks of run 007 |
| about 31,000 cells (locked size limit 62,000, 1.5 times for synthesis) | 46,981 synthesized, flattened before mapping (signoff's synth_cells 46,955); run 006's hierarchical mapping gave 52,376 | run 008 |
| static IR drop within 2% per rail at 1.25 x full-load power | passes on run 007's final database with every net's activity from the final netlist: VDD 1.083%, VSS 0.729% (full load); run 007's own check with propagated activity read 3.17% and 6.7%; signoff's ir check passes (0.30%) | check-ir of commit 26d8ff9 on run 007's database; signoff ir, run 007 |
| idle standard-cell power <= 15% of full load | 6.9%, every SRAM deselected (5.50 of 79.30 mW of cells) | check-power of commit 26d8ff9 on run 007's database |
| partial-load power <= 40% of full load | fails: 49.2%, one event bank selected (43.0 of 87.4 mW core); run 007's propagated activity read 37.0% | check-power of commit 26d8ff9 on run 007's database |
| scan shift through every chain | passes: 24 chains, 8,178 flops, on the final netlist | check-scan, run 007 |
| no LLR or TAP output unknown after reset (four-state) | passes on the RTL and on the final netlist | check-xreset, run 007 |
| tag capture branch of at most two levels, insertion under 0.6 ns below the pad | 2 buffers; 0.475 ns below the pad at slow, extracted | check-clocks, run 007 |
| TopMetal2 spacing of 5 um beside wide lines (TM2.bR) | passes on the final GDS | check-tm2, run 007 |
| LVS of the final GDS against the final netlist | passes (macros, pads and fillers as black boxes) | signoff lvs, run 007 |
| DRC of the final GDS | fails: 30 density markers, and markers at the pad supply links (TopMetal2 width and spacing, TopVia2 arrays) and the pads' recommended exit lengths, read from the decks' reports; the maximal deck's front-end part was stopped after 108 minutes, so sign-off judged no marker. Since then, on their own: the fill of commit 05c5ca2 leaves 4 density markers on run 007's layout; the grid of commit 4c86987 passes the kit's TopMetal1, TopVia2 and TopMetal2 tables | signoff drc, run 007; runs/008 |
| R x P within 1e-4 over 10^10 updates (model) | 7.12e-5 | `make model` |
| event ring at full load, one second, M = 16 (model) | largest fill 1,097 of 6,080 | `make model` |

## RTL freeze

The RTL is frozen at commit 5873bd4. From there on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The outline at freeze comes from the synthesized and scan-replaced netlist of that commit (floorplan stage, `OUTLINE` line of its log), at the starting utilization of 52% with the 300 x 300 um keep-out left out of the free area:

| item | width (um) | height (um) | area (mm2) |
|---|---|---|---|
| standard cells (synthesized, scan flops) | | | 0.986 |
| eight SRAM macros | | | 1.205 |
| core | 1,923.36 | 2,237.76 | 4.304 |
| die (pad ring and seal ring included) | 2,704 | 3,020 | 8.166 |

## Using the repository

The project needs the installed tools of the IHP SG13G2 machine image: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13 or later, KLayout, Python 3 with numpy and pytest, gcc, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through scan stitching and detailed placement with its checks, `signoff --early` on the placed database, the floorplan and scan-chain check, and the clock-gating share |
| `make signoff` | every flow stage to the final database, the hand-off views and the GDS, then `signoff run` beside the project's own checks; the summary line and the run's duration go to `build/signoff/duration.txt`, sign-off's output to `build/signoff/signoff.log` |
| `make model` | the reference model's unit tests, the R x P drift check over 10^10 updates and the one-second ring fill (about 3 minutes) |
| `make synth floorplan pdn place cts grt route eco final` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs or settings changes |
| `make views gds` | Liberty views at the slow and fast corners, the SDC of each mode, and the sealed, filled GDS |
| `make gds-density` | the kit's density deck on the filled layout, for work on the fill; fails on any marker (make gds does not wait for it) |
| `make timing` | placed timing in the four modes |

The hand-off views are written under `build/flow/`: `final.gds`, `final.lef` (abstract), `final_slow.lib` and `final_fast.lib`, `final.v`, `final.spef`, `final_MODE.sdc`, with the power and IR reports under `build/flow/reports/`.

`build/` is a link to a folder outside the repository in local work; CI starts from an empty one.

## Checks of our own

Each prints one PASS or FAIL line, fails when its input is missing, and its make target also runs it on a spoilt input, where it must fail.

| target | script | what it checks | spoilt input |
|---|---|---|---|
| `make check-floorplan` | `scripts/check_floorplan.tcl` | utilization, keep-out, pin sides, macro rows and orientation, routing layers, scan flops, and each chain traced from its tag_data pad to its llr_data tail, in one clock, not ending on a synchronizer's first stage, balanced | hist0 turned to R0 and a cell in the keep-out; a chain cut after its tenth flop (by hand) |
| `make check-gating` | `scripts/check_gating.py` | at least 90% of flops behind clock gates | the gates hidden |
| `make check-clocks` | `scripts/check_clocks.tcl` | utilization; insertion delay and skew of each clock at slow and fast; the tag capture branch (two buffers at most, 0.6 ns below the pad at slow) | a capture register moved below a FIFO gate |
| `make check-scan` | `scripts/check_scan.py` | scan shift through every chain on the final netlist (Icarus) | one chain link cut |
| `make check-xreset` | `scripts/check_xreset.py` | four-state Icarus simulation of the RTL and the final netlist: no LLR or TAP output unknown after reset | the llr_clk divider's reset removed |
| `make check-tm2` | `scripts/check_tm2.py` | TopMetal2 spacing of 5 um beside lines wider than 5 um over 50 um (TM2.bR), rings included | two wide lines 3 um apart |
| `make check-power` | `scripts/power_*.{tcl,py,sv}` | power of the idle, partial and full workloads, with the activity of every net from the bench run on the final netlist (Verilator, cell models generated from the Liberty); idle cell power at most 15% of full load with every SRAM deselected; partial at most 40%; at least 99% of pins annotated | every SRAM selected in idle |
| `make check-ir` | `scripts/ir_report.tcl` | static IR drop of VDD and VSS at 1.25 times each workload's power, fed at the supply pads, within 2% | a limit of 0% |

The SDC sets no slew limit on clock paths, so the clock-slew measurement at every clock pin that the requirements ask for in that case does not apply; signoff's own clock-pin slew bar at the typical corner still holds.

## Documents

- `doc/spec.rst`: the specification (units, arithmetic, window sizes)
- `doc/interface.rst`: pins, link formats, registers, TAP, resets, colliding requests
- `doc/floorplan.rst`: floorplan, clocking and power plan with the derived sizes
- `doc/design_review.rst`: the review table
- `doc/verification.rst`, `doc/model.rst`, `doc/integration.rst`
- `runs/`: the run table and a record of each run that decided something

## Open items

Every sign-off miss stands in `signoff/pending` with its figure. In this revision (run 007's whole sign-off run, run 008's stages, and the own checks of the later scripts on run 007's database):

- `make signoff` has not run end to end, so its duration is not recorded. Run 008 ran it from a clean checkout and reached detailed routing before the machine stopped; the stages take about 30 minutes to the tree, 85 to 105 minutes for global routing with its setup repair, about 50 for detailed routing and an hour for each ECO round, and sign-off's DRC alone ran over 108 minutes in run 007. The whole run needs about seven hours without a stop, and global routing's repair needs its start point nearer zero: after the tree, the flow reads -0.75 ns with placement parasitics and -4.08 ns on global routes; a repair to a 1.5 ns margin after the tree brought that to -1.90 ns (runs/008).
- Setup: run 007's final database misses by 1.53 ns at slow (102 endpoints, tracker stage 2 to 3). Run 008 removed two causes in the flow (sg13g2_buf_1 chains, now don't-use; rebuffer chains of up to 65 cells, now removed after each setup repair) and reads -0.94 ns on global routes; its routed database was lost with the machine before its timing was read.
- Delay cells that run 007's first ECO round put on tag inputs remain on its tag_data[5] (func setup -1.32 ns) and tag_data[23] (shift setup -0.29 ns). The shift-mode hold miss of the TAP's MBIST request (-0.115 ns fast) is now timed by the flow (commit bfe9b80), from run 008's global routing on.
- Partial-load power is 49.2% of full load against 40% (run 007's database, every net's activity from the final netlist). At partial load the tracker's and the estimator's gated trees and registers keep running nearly as at full load; the limit needs those units clocked only while they have work, and a lighter tree. This is a design change after RTL freeze, with this report as its reason.
- Electrical: the scan-in gates took scan_en from the pad's net in run 007 (306 pins over the slew limit); the scan stage takes it from each chain's first flop since commit 4051048. tdo's pad sees 10.25 pF against its tables' 10 pF: the constraints give every output the specification's 10 pF board load, which the specification states for the LLR outputs only, and every tri-state pad of the kit has tables to 10 pF. 58 clock pins exceeded 150 ps of slew at typical in run 007.
- DRC: the grid's TopMetal2 links and TopVia2 arrays are corrected (commit 4c86987, passes the kit's tables on its own), and the fill of commit 05c5ca2 leaves 4 of 30 density markers on run 007's layout (Metal2 windows at the die's centre, 23.1 to 24.0% against 25%); neither has yet been through a whole sign-off run. The pads' recommended 7 um exit lengths (Pad.fR) are not kept. The maximal deck's front-end part has not finished within a run.
- The routing check's top_layer limit counts the 63 bond-pad ports on TopMetal2; the requirements route signals on Metal1 to Metal5, which the chip does, so the row in `signoff/pending` says that the locked limit misstates them for a padded chip.
- signoff's rtl check left 77 registers of the estimator's head array unmatched to the RTL in run 007 (naming of an unpacked array); equivalence and the final netlist's gate-level runs pass.
- runs/signoff.csv holds run 007's figures; the flattened synthesis moved synth_cells to 46,955, so the record check fails until the next whole sign-off run records its figures.
- The process monitor in the northeast keep-out is not placed, because its layout and connection details are not available to the project. The keep-out is held free of cells, routing and fill.
- A GAIN write in the cycle of an update is taken one cycle apart by the RTL (KP and KI at c + 6) and by the model (c + 7); the specification leaves that cycle open.
