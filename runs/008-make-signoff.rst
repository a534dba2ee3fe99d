make signoff from a clean checkout, flattened synthesis and rebuffer chains
=============================================================================

Run: ``make signoff THREADS=12`` in a clean clone of the repository under /var/cache (no build folder), first at commit 2efa559, then 4c86987, then, with the first attempt's build kept, 8fa3bb7. Each figure below names the attempt and stage that made it. The run did not reach sign-off before it had to stop (see the end).

Changes since run 007
---------------------

- Synthesis flattens before mapping (commit 15234b2): 46,981 cells and 3.18 mm2 with pads and macros, against 52,436 cells in run 007, with the unit report counting generic gates before flattening. The floorplan stage gives each constant load its own tie cell before placement (7,221 tie cells: 6,925 tie-high, most on RESET_B of flops without a reset) instead of the ECO stage doing it on the routed chip. sg13g2_buf_1 is don't-use: run 007's reset fanout tree and its worst capacitance misses were chains of it.
- make gds writes the GDS from the filled layout without waiting for the density deck (commit 2efa559); the first attempt at commit 15234b2 was stopped for this before placement, since make signoff would have reached sign-off without a GDS.
- The tie cells that the floorplan stage adds are left unplaced for global placement (commit 4c86987): at the core's corner, off the rails, they failed the grid check (PSM-0069), which stopped the attempt at commit 15234b2 in its grid stage.
- Grid (commit 4c86987): the TopMetal1 straps are offset so that a VSS strap ends 8 um west of the keep-out and a VDD strap half a pitch further; the VDD links to the north and south pads run to the pad's core-side TopMetal2 rail in 28 um fingers 9 um apart, instead of across the whole pad to its outer rail (run 007: 70 um wide, Slt.c.TM2, TM2.b); the VSS links keep clear of the VSS straps too, whose TopVia2 arrays they had overlapped (TV2.a, TV2.b), and are 25 um wide.
- Setup repair (commit 8fa3bb7): after each repair_timing -setup, every rebuffer whose only load is another rebuffer is removed and a second pass repairs without buffering.

Attempt at 4c86987 (16:30 to 18:05)
-----------------------------------

=============================== ========== ============================================================
stage                           ended      result
=============================== ========== ============================================================
synthesis                       16:31      46,981 cells (signoff's synth_cells 46,955)
floorplan                       16:31      core 1,871.52 x 2,237.76 um, die 2,652 x 3,020 um at 52.0%; 7,221 tie cells
grid                            16:31      STRAPS TopMetal1 offset 58.52 um, keep-out west edge at 1,961.76 um; 6 pad links
global placement                16:53      unsized worst slack -3.90 ns (TNS -2,057.5 ns); run 007's netlist read -9.07 ns
scan, detailed placement        16:54      8,149 flops in 24 chains; -3.93 ns
tree                            16:59      -2.63 ns (TNS -80.6 ns), hold +0.02 ns; 528 rebuffers from setup repair
global route                    stopped    -4.51 ns on global routes before repair, -3.515 ns after repair_design
=============================== ========== ============================================================

The worst path after the tree, u_tracker.s7_period_step[1] to track_p[4], ran through 65 sg13g2_buf_2 rebuffers in series (8 ns of buffer delay); setup repair had left 325 such links. Global routing's setup repair started from -3.5 ns on 1,766 endpoints and had not ended after 65 minutes, when the attempt was stopped for commit 8fa3bb7. The same repair on the tree's database, with the links removed and a second pass without buffering, gave -0.91 ns after the removal and -0.77 ns (TNS -19.8 ns) after the pass, in 63 s.

Attempt at 8fa3bb7 (from 18:05)
-------------------------------

The build of the attempt at 4c86987 was kept; make reran every stage whose inputs' content had changed, which was all from the floorplan on (flow/load.tcl and the flow SDC changed).

=============================== ========== ============================================================
stage                           ended      result
=============================== ========== ============================================================
synthesis                       (kept)     the attempt at 4c86987's netlist (16:30 to 16:32)
floorplan, grid                 18:06      as at 4c86987
global placement                18:26      -3.90 ns unsized (TNS -2,057.5 ns), as at 4c86987
scan, detailed placement        18:27      8,149 flops in 24 chains; -3.93 ns
tree                            18:33      -0.75 ns (TNS -50.0 ns), hold +0.02 ns; 325 rebuffer links removed; 1,127
                                           hold buffers; 2,380,943 um2, 57%
global route                    19:45      -4.08 ns on global routes before repair (TNS -1,418 ns); after repair
                                           -0.94 ns (TNS -79.8 ns), hold -0.86 ns (not repaired at this stage);
                                           no overflow; antennas 441, 266, 16, 9, then 0; 2,396,248 um2, 57%
detailed route                  --         no router violation after 32.5 minutes (about 20:25); antenna
                                           rounds from 36 nets to 1; the stage's end was not logged before
                                           the machine stopped (about 20:40), and its database was lost
=============================== ========== ============================================================

The tree took 6 minutes and global routing 72, of which setup repair on global routes took about 20 (1,627 endpoints from -3.198 ns to -0.843 ns, 509 buffers, 508 gates resized; then 28 rebuffer links removed and a pass without buffering, -0.853 ns), and electrical repair with its incremental global route most of the rest. Global routing reads setup 3.3 ns worse than placement parasitics after the tree: the worst paths on global routes are the estimator's (div_shift to ln_product, -3.60 ns before repair), through single-drive gates on nets of 0.14 to 0.28 pF. A repair of the tree's database to a margin of 1.5 ns with placement parasitics (519 s, -0.68 ns, TNS -7.8 ns) read -1.90 ns (TNS -279 ns) on global routes instead of -4.08 ns; it is not in the flow.

After global routing's repair, the removal of 28 links and the second pass left setup 0.01 ns worse (-0.843 to -0.853 ns); after the tree they gained 1.7 ns (-2.63 to -0.91 ns before the second pass, in the trial on the first attempt's tree).

Own checks with the later scripts, on run 007's final database
----------------------------------------------------------------

check-power and check-ir of commit 26d8ff9 take every net's activity from the bench run on the final netlist. On run 007's final database (make check-power check-ir with BUILD_DIR at run 007's build):

=========================== ================================================================================
check                       result
=========================== ================================================================================
annotation                  237,785 of 238,513 pins from the simulation (run 007's scripts: 10,585)
power, full load            114.0 mW total (cells 79.3 mW, SRAMs 8.1 mW, pads 26.4 mW); sign-off read 113.3 mW
idle                        cell power 6.9% of full load, every SRAM deselected: passes (limit 15%)
partial load                core power 49.2% of full load (43.0 of 87.4 mW), one event bank selected: fails
                            (limit 40%); run 007's propagated activity read 37.0%
spoilt input                an idle run with every SRAM selected is refused
check-ir                    worst 1.083% (VDD, full load), VSS 0.729%: passes (limit 2% at 1.25 times each
                            workload's power); run 007's propagated power read 3.17% and 6.7%
=========================== ================================================================================

At partial load the tracker's gated clock tree (12.5 of 19.4 mW at full load) and its registers (8.8 of 16.7 mW) keep running, and the estimator's tree and registers (8.3 of 10.5 mW) and the expander's (4.7 of 5.8 mW) hardly slow down, while the histograms, the event banks and the combinational logic drop out. The partial-load limit needs the tracker's pipeline and the estimator clocked only while they have work, and a lighter tree: a design change, listed as open.

Fill and grid, tried on run 007's layout
----------------------------------------

- Fill of commit 05c5ca2 on run 007's streamed layout, read by the kit's density deck: Metal2 46.9% (run 007: 26.7%), Metal3 50.6%, Metal4 53.4%, Metal5 56.5% against 60%, TopMetal1 and TopMetal2 unchanged; 4 markers left of 30, all Metal2 windows of 800 um at the die's centre (23.1 to 24.0% against 25%). The kit's metal-filler table finds nothing. The fill took 18 minutes.
- Grid of commit 4c86987, alone (floorplan and grid of the flattened netlist, streamed to GDS): the kit's TopMetal1, TopVia2 and TopMetal2 tables find nothing, where the grid of run 007's scripts on the same floorplan gives TV2.a, TV2.b and TM2.b; check-tm2 passes on both; the pad table's recommended exit lengths (Pad.fR) remain on both.
- Grid of commit 4c86987 rebuilt on run 007's placed cells, with run 007's propagated instance power: VSS 6.71% to 3.96%, VDD 3.17% to 2.83%.

Not run or not done
-------------------

- Sign-off: the run did not reach the final database before it had to stop, so no sign-off run and no own check ran on run 008's chip, and make signoff's duration is not recorded. A clean make signoff needs about seven hours without a stop (stage times above, and sign-off's DRC ran over 108 minutes in run 007).
- The fill of commit 05c5ca2 came after this run's commit, so its GDS stage, had it been reached, would have used the older fill.
- The own power and IR checks of commit 26d8ff9 ran on run 007's final database only.
- No trial of a lighter clock tree or of gating the tracker and the estimator at partial load, which the partial-load miss needs.
- The remaining 4 density windows: 1 x 2 um strips brought two of the four over 25% but doubled the Metal2 step (21 minutes), and a pass of 1 um squares had not ended after 26 minutes; neither is in the flow.
- The pads' recommended exit lengths (Pad.fR): not worked on.
