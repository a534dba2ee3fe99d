# Bulkhead-PPM

Bulkhead-PPM is the photon time-tag slot synchronizer and PPM demapper of a deep-space optical ground receiver. It takes 24-bit photon time tags (8 ps LSB) from an external time-to-digital converter over a 96 MHz source-synchronous link, locks a slot grid to them with a photon-driven delay-locked loop, folds the tags into ping-pong histograms, estimates signal and background flux per window, and writes a 3-bit log-likelihood ratio for every data slot to a 57.6 MHz decoder link. It is one flat chip in IHP SG13G2 at 115.2 MHz, with 81 pads and eight RM_IHPSG13_2P_512x32_c2_bm_bist macros.

![Final layout of run 033](runs/routed.png)

**The design is not signed off.** Run 033 took commit 4d58008, the current RTL with both rounds of design-defect mends (commits 9db3a6c to 9ae564a) and the current flow, from a clean clone through `make signoff THREADS=12` in one uninterrupted run of 278 minutes (record 'Make signoff of commit 4d58008 from a clean clone'): SIGNOFF FAIL, 26 passed (LVS, DRC, antenna, IR drop, power, the bench, coverage, mutants, gate-level simulation and equivalence among them); failed: slack, clocks, electrical and record. Setup misses by 2.01 ns at slow at 35 endpoints, the worst in the fold's first stage, whose 33 x 34 Booth multiplier holds about 9.5 ns of data path at slow against the 8.68 ns period; output hold misses by 0.048 ns at llr_data[15] at fast. Clocks and electrical fail only on pending rows of run 027 under which nothing fails any more (the clock-pin slew is 109 ps at typical, and no pin is over an electrical limit); those rows are removed. Record fails because runs/signoff.csv still holds run 027's figures, which the new RTL moved; it was not written again. Our own check-clocks fails on the core_clk skew (0.494 ns at slow against 0.40 ns), check-floorplan-final on utilization (65.6% against its bound of 62%) and check-power on the partial load (40.1% against 40%); every other own check passes. Run 033's flow adds routability-driven placement, which took out run 031's 289 overflowed global-route edges (record 032), and leaves the same-edge shift-mode hold at the link FIFO's read registers and the register-read hold untimed, since shift mode does not capture their data pins; that removed the delay cells that put run 031's tree at -3.97 ns. The layout picture is run 033's final database.

The commits after run 033 change the RTL, and no complete run of them exists yet, so the figures below are run 033's. The fold's multiplier now leaves stage 2 as four carry-save rows and stage 3 takes the last two adder levels before its final add (0754358), with the loop latency unchanged; a passing acquisition search now locks only on the third agreeing passing search (18d99b3, with the bench, the reference model, `make model-odds` and the documents). Trial 034 took commit 18d99b3 through global routing (record 'Fold multiplier split over stages 2 and 3, to global route'): at the tree stage the fold's stage 2 reads -0.89 ns on estimates (run 033: -2.54 ns) and its stage 3 -0.60 ns, the worst of the design is -1.93 ns at the event buffer's queue table and the loop update's symbol start, and global routing has no overflow.

Before the design-defect mends, run 027 took commit 9cca12c from a clean clone through `make signoff` in one uninterrupted run of 269 minutes at 14 threads (record 'Make signoff of commit 9cca12c from a clean clone'): SIGNOFF FAIL, 26 passed (LVS, DRC, antenna, IR drop, power, the bench, coverage, mutants, gate-level simulation and equivalence among them); failed: slack and record; open: clocks and electrical. Setup misses by 0.0109 ns at one endpoint at slow (u_core.u_link.read_pointer[1] into u_core.u_link.cfg_data[10]) and hold by 0.0213 ns at two scan-data endpoints at fast (u_core.u_tracker.s7_start[5] into u_core.u_estimator.acq_a16[4]); two pins of one net are over their slew limit at slow (2.643 ns against 2.507 ns); the clock-pin slew is 182 ps at typical at 12 pins against 150 ps (run 025: 333.6 ps at 180 pins); record fails because runs/signoff.csv held run 025's figures (power 115.19 mW recorded, 120.19 mW measured), and now holds run 027's. Our own check-clocks fails on the core_clk skew (0.530 ns at slow against 0.40 ns) and the clock-pin slew, and check-floorplan-final on utilization (62.4% against its bound of 62%); every other own check passes (check-power: idle 12.8%, partial 39.6%). The leaf level for the whole branch (commit 54dcc7b) is the cause of most of what changed from run 025: it took the clock-pin slew down, and its sg13g2_buf_4 leaves spread each branch's registers by up to 0.384 ns, which raised the skew and sits under both timing misses; the choice between that level, a better one and none is open. The electrical mend of the ECO stage cleared run 025's pad pin; the net left over is one that the round's repair_design buffered anew and judged on its estimate, which round 2 repaired on the extraction but was not kept.

## Release 1.0

Release 1.0 is commit bf78ac3 (tag release-1.0), built and checked by run 017 in one uninterrupted `make signoff THREADS=14` from a clean clone (339 minutes, build/signoff/duration.txt). Since sign-off leaves items open, `signoff run signoff/bulkhead.toml --release` was not run.

- Signed off: nothing, since sign-off's verdict is not SIGNOFF PASS. On run 017's final database these sign-off checks pass: lock, design, size, structure, placement, bench, grid, macros, crossings, parasitics, coverage, corners, constrained, exceptions, sdc, gatesim, power, equiv, mutants, routing, rtl, ir, drc, lvs and goals.
- Not signed off: setup and hold (slack), slew, capacitance and fanout (electrical), clock-pin slew (clocks), one antenna net, and our own check-clocks (core_clk skew and clock-pin slew). The record check failed only because runs/signoff.csv held run 016's figures (setup -0.796 ns recorded, -0.257 ns measured); runs/signoff.csv now holds run 027's figures (written by sign-off's --record on run 027's final database). Each was a row of signoff/pending with run 017's figure and cause; the rows now carry run 027's figures; the antenna row is gone, since no sign-off since run 022 found a net over the rule, and the slack row is back for run 027's two small misses.
- Rebuild: `make signoff THREADS=14` from a clean checkout of bf78ac3 rebuilds every result from synthesis to the GDS, and runs sign-off beside our own checks. The figures repeat at the same thread count (runs 016 and 017 gave byte-identical placed and tree databases); another count can give other figures.
- Check the hand-off items: `make handoff` lists each item with its size and fails if one is missing or empty, `make power-summary` gives each workload's power and static drop, and `make pinout` writes the pinout from the final database.

The commits after the release change the flow. Commit 9cca12c, which holds all of them, has been through a complete run (run 027, the last bullet):

- Commits 0223eef to c1da95c: the flow SDC leaves the LLR outputs' setup to sign-off, which removes the false setup misses that made the tree stage's repairs take 27 of the LLR delay cells down to buffers (the cause of the output-hold miss at llr_data[17]), and clock nets over a fanout of eight are split after the tree. Run 019 (commit c7b4933, record 'Run after release 1.0: make signoff of commit c7b4933, to the ECO stage') took them from a clean clone through the ECO round and the final database; it was stopped while sign-off ran, so it gives no sign-off figure. Its tree stage ended at -0.58 ns (run 017: -1.09 ns), with all seven wide clock nets split; check-clocks on its final database read a core_clk skew of 0.592 ns at slow and 335 ps of clock-pin slew at typical (run 017: 0.587 ns and 350 ps); its ECO round's result read -1.0385 ns on sign-off's extraction (run 017: -0.257 ns), because the round's hold repair put a delay cell on a 139 fF net of the TAP-to-register paths under their set_max_delay, and the round times its new cells' nets without wires (1.462 ns where it saw a fraction of that). Timing the round's new nets with estimated wires is the fix at that cause, not yet in the flow.
- Commit a0de791 and after: the ECO stage balances the core_clk branches again on sign-off's extraction, puts a guard buffer in front of each gate pin that the diode rounds leave over the antenna rule, stops diode rounds that no longer take the count down, and runs up to two rounds. Run 020 tried it on run 017's routed database (record 'ECO trials on run 017's routed database'): the balance added 35 stages and removed 29 over 53 of the 149 branches and took the skew in the round's own view from 0.664 to 0.355 ns; setup repair then reached -0.225 ns in that view (run 017's round: -0.309 ns) with 419 hold buffers (run 017: 559); the diode rounds went from 28 nets to 1, and the guard in front of the pin of run 017's antenna miss (lag[160] at _84379_/A0) cleared that net, but the route around it left three other nets over the rule, since the trial legalized the guard with the other cells free to move; the flow now locks them and runs two more diode rounds after the guards, which no run has measured. The trial's result on sign-off's extraction and its skew on the extracted tree were not reached when this was written.
- Commits f471f45 to 4824f7a: the ECO stage times the nets that a round makes or reconnects on placement estimates and every other net on sign-off's extraction (37257c9), routes any net that detailed routing leaves without a wire and stops on one still open, and stops its rounds when sign-off's parasitics check fails on a round's extraction (4824f7a); two tree-stage options for the long leaf nets stay off (f471f45, d0072a0). Run 022 (record 'ECO stage of commit 37257c9 on run 019's routed database, and sign-off of its result') ran the ECO stage on run 019's routed database, the new open-net step on its result as a scripted stage, and the final stage, GDS, sign-off and our own checks of the commits after it: the two rounds read -0.292 and -0.1065 ns of setup and -0.132 and -0.130 ns of hold on sign-off's extraction of their results (run 019's round: -1.0385 and -0.0417 ns), and check-clocks on the final database read a core_clk skew of 0.294 ns at slow, 0.258 ns at typical and 0.281 ns at fast (target 0.40 ns; run 017: 0.587 ns), with the clock-pin slew still 334 ps at typical. Sign-off on that database: SIGNOFF FAIL, 25 passed (LVS and DRC among them); failed: antenna, only because signoff/pending still held run 017's antenna row with no net over the rule, and record, on run 017's figures; open: slack, clocks and electrical (4 slew pins on one net at slow). It is not a run of one commit from a clean checkout: its stages up to routing are run 019's (commit c7b4933). Since then the ECO round's setup repair swaps no pins, because a swap makes the round estimate an extracted net again: run 023 (record 'ECO round without pin swaps on run 019's routed database'), one round so on run 019's routed database, read -0.1032 ns of setup and -0.1319 ns of hold on sign-off's extraction, against run 022's first round's -0.292 and -0.1319 ns; its second round, sign-off and check-clocks were not run. Run 021 (record 'Tree-stage trials: long leaf nets, by copies of their driver and by a level for the whole branch') tried two changes for the clock-pin slew on run 019's placement: copies of the leaf driver took the pins over 150 ps at typical from 326 to 169 on estimates but the skew from 0.383 to 0.691 ns; a new leaf level for every leaf of a branch that has a long leaf (CLOCK_LEAF_BRANCH) took them to 7, with the skew at 0.501 ns on estimates and 2.6 mW more clock-cell power at slow, and the global-route stage as before; it is on since commit 54dcc7b (below). Run 022's "4 slew pins on one net" were three pins on _44005_ and u_pad_test_mode/p2c: run 024's sign-off report lists those four, and the ECO view of run 022's result read u_pad_test_mode/p2c at 1.26 ns.
- Commit c9e8eb6 through `make signoff` from a clean clone (run 024, 252 minutes at 14 threads beside trials): its databases up to routing are byte-identical to run 019's; the ECO stage's two rounds read -0.1032 ns and +0.0798 ns of setup and -0.1319 and -0.1226 ns of hold on sign-off's extraction of their results, and sign-off of the final database read setup met, hold -0.12256 ns at one shift-mode endpoint, four slew pins and 325 ps of clock-pin slew (figures in the targets table).
- Commits 8e8538f, 53d36a9 and 3d1eb75: after each repair the ECO round reads sign-off's SPEF again for the nets whose pins and cells it left as they were and estimates the others again (a repair that tried a change and took it back had left the net estimated: the pad net of tag_data[21] read 0.260 pF against 0.131 pF extracted, so hold repair saw capture_data[21] met); setup and hold repair run in up to three passes each on that view; nets still over a slew or capacitance limit get a buffer beside the driver, core-side pad pins included; the round's hold mend asks 1.0 ns of setup slack instead of 1.5 ns; up to three rounds. Run 025 ran the first two commits' ECO stage on run 019's routed database: the rounds read +0.0296, +0.0316 and +0.0360 ns of setup and -0.0614, -0.0148 and +0.0018 ns of hold on sign-off's extraction of their results, each within a few picoseconds of the round's own view (run 023: 0.134 ns apart). Commit 3d1eb75 came after that run (a probe on its final database only); run 027 ran all three from a clean clone.
- Commit 54dcc7b turns on CLOCK_LEAF_BRANCH with CLOCK_LEAF_SPAN at 200 um: run 026 (record 'Power of the leaf level for the whole branch, on the tree-stage databases') put the partial-load share at 38.74% with it against 38.50% without it on the tree-stage databases with placement estimates; run 024's final database read 39.5% without it, so about 39.7% was expected against the 40% target; run 027 measured 39.6%.
- Commit 9cca12c through `make signoff` from a clean clone (run 027, 269 minutes at 14 threads, 3 h 42 min to the filled GDS): its placed database repeats run 024's timing; the tree stage ended at -0.53 ns (run 024: -0.58 ns) with 1,008 sg13g2_buf_4 of the leaf level, global routing at -0.47 ns without overflow, the routed database at -0.7005 ns and -1.0931 ns of hold on sign-off's extraction; ECO round 1 read -0.0109 ns of setup and -0.0213 ns of hold on sign-off's extraction (its own view +0.003 and +0.013 ns) and round 2 -0.0565 and +0.0168 ns, so round 1's database went to the final stage. Against run 025 (same flow without the leaf level, on run 019's routed database): clock-pin slew 182.0 against 333.6 ps at typical, core_clk skew 0.530 against 0.350 ns at slow, utilization 62.4% against 61.8%, full-load power 121.00 against 115.65 mW, partial-load share 39.6% against 39.4%. A trial third ECO round on round 2's result stopped with GRT-0703 in setup repair (record 027).
- Commits 9db3a6c to d082ec4 change the RTL, the bench, the reference model and the documents, not the flow. Each mend comes with a bench phase that fails on the RTL before it: two windows that close within one pass no longer lose photons at the link, since the window in which a late close's photon lies is frozen (96d096b); a pending set that a photon loads across several boundaries frames every later window with the new set (96d096b); rst_n during a memory BIST run no longer starts a new run when TCK has stopped, and a register-read request that stands at the release is not taken as new (27394e7); the range check and the pacer work modulo 2^56 across the 40-bit time wrap (9db3a6c); the acquisition search accepts a guard position only with a margin of three standard deviations on each side and repeats on the next window otherwise (0ae3bc0); Pq and Racc take no step until the search's grid move lands (aa95a4b); ACQ_RESULT resets to 0, a FIXED window's estimate does not become the latest table (0ae3bc0), and an MBIST start does not add to LATE (82ea237); closes without a pass share entries with repeat counts in the estimator's queue (5143701) and in the event buffer's window queue (9d57bf9), so a photon behind a long gap neither waits for the pass nor is counted late; a set with a new period loads at the first boundary after its reciprocal is ready (f39d210). Run 029 (record 'Make signoff of commit cfe9fe9, stopped after the tree stage') took all of these but the event buffer's repeat entries (9d57bf9) from a clean clone and was stopped after its tree stage read -3.62 ns on paths of the new logic; commit d4bce2a takes them off those paths (on the synthesized netlists without wires, every one of them has more slack than at commit 9cca12c).
- Commits ade308c to 9ae564a mend four more design defects in the RTL, the bench, the reference model and the documents, each with a bench check that fails on commit 61cfb53: the acquisition search locks only when a passing search repeats the guard start of the previous passing search, and a search passes only if the gap's contrast with the rest of the symbol exceeds five standard deviations as well as the neighbour test (3c70f7f, 459d9c1; checks acquire_contrast and acquire_confirm); the pacer waits for an estimate set by a photon or a rollover word since the start (ade308c; exact_pacer_epochs); the crossing photon of a set load and every word behind it fold again under the new set from an eight-entry replay buffer, and no word enters behind a grid move until the move lands (8ecbff7, c1c152c; config_load_behind_photon); a rollover decides 'earlier' modulo 2^44 at the wrap of the 40-bit time (ade308c; exact_pacer_epochs). The bench predicts the lock window over every resolution of the acquisition windows whose verdict is near its bound (b2c4aaa), and the full-load, workload and acquire runs send more signal so that their windows pass or fail clearly. Commit dfe33d0 keeps every buffer in place inside the ECO round's incremental global route (record 030). Run 031 took commit dfe33d0 from a clean clone and failed in global routing (record 031).
- Commits 3a678d6 to 4d58008: the bench reads LLR_WORDS while the full-load stream runs (3a678d6), which catches a fault in the counter's upper bits; the flow places with routability-driven global placement, gives the legalizing after the global-route electrical repair the same wider second search as the repair's own, and no longer times shift-mode hold at the data pins of the link FIFO's read registers (cfg_data, cfg_addr, word_kind) and the register-read hold (reg_hold), which shift mode does not capture (d64db12, 4d58008). Trial 032 (record 032) showed the placement change on run 031's commit. Run 033 took commit 4d58008 from a clean clone through `make signoff` (record 'Make signoff of commit 4d58008 from a clean clone'): no overflow at global routing, 0 router violations, DRC and LVS clean, -2.01 ns of setup in the fold's multiplier (see the top of this file). Every ECO step of the tree is a stage of the flow that each run takes; there is no one-off ECO or metal patch of an earlier layout.
- Commits 0754358 to 9a292be: the fold's multiplier split over stages 2 and 3 (0754358), the lock on the third agreeing passing search with its bench checks (acquire_confirm, acquire_margin), reference model, odds check on PPM-drawn windows and documents (18d99b3 to 01bd3dd), and record 034. Trial 034 (commit 18d99b3) reached global routing only; routing, the ECO stage and sign-off of these commits have not run.

## Targets against measured results

A row's run names its record under runs/. Run 033 ran commit 4d58008, the current RTL and flow, from a clean clone in one piece (record 'Make signoff of commit 4d58008 from a clean clone') and is the latest sign-off; where a row names it first, the figure is its own, and a row that names only earlier runs holds figures of the RTL before the design-defect mends. Run 027 ran commit 9cca12c from a clean clone in one piece (record 'Make signoff of commit 9cca12c from a clean clone') and is the latest sign-off of the RTL before the mends. Run 024 ran commit c9e8eb6 from a clean clone in one piece (record 'Make signoff of commit c9e8eb6 from a clean clone'); its databases up to routing are byte-identical to run 019's (commit c7b4933). Run 025 (record 'ECO rounds with the extraction restored on unchanged nets, on run 019's routed database') is a sign-off: the ECO stage of commits 8e8538f and 53d36a9 on that same routed database, then the final stage and sign-off. Run 017 ran commit bf78ac3, release 1.0, from a clean clone in one piece (record 'Release run: make signoff of commit bf78ac3'); rows that name only run 017 were not read again from a later run's reports, although sign-off's check for each passed again in run 024.

| target (specification) | measured | run |
|---|---|---|
| core clock 115.2 MHz at slow 1.08 V 125 C, placed setup within 5% of the period (WNS >= -0.43 ns) | fails as the flow measures it: -5.06 ns unsized after placement (TNS -4,111.0 ns), since placement repairs only slew and capacitance and leaves setup to the tree stage; -1.09 ns after the tree stage's repair; -0.28 ns after repair at global placement in a separate OpenROAD run on the RTL of commit 5873bd4 (run 005) | run 017; run 005 |
| setup met at slow after the tree and after routing | fails in run 033 by 2.01 ns at 35 endpoints at slow in func and mbist (-17.76 ns in all; u_core.u_tracker.s1_offset[11] to u_core.u_tracker.s2_carry[31], the fold's first stage, a 33 x 34 Booth multiplier in carry-save form); the flow read -2.54 ns after the tree, -1.91 ns on global routes, -2.5837 ns on sign-off's extraction of the routed database and -2.0100 ns after ECO round 2. Run 027, with the RTL before the design-defect mends: -0.0109 ns at one endpoint | signoff slack, run 033; run 027 |
| hold met at slow and fast | fails in run 033 by 0.048 ns at fast in func and mbist at one output, llr_data[15], whose hold the flow leaves to sign-off; every register endpoint meets hold in every mode and corner (shift +0.0305 ns at fast). Run 027: -0.0213 ns at two scan-data endpoints | signoff slack, run 033; run 027 |
| LLR slots per core cycle at full load >= 3.96 (locked goal) | 4.0000 (goals pass) | bench test=workload, signoff of run 033; run 027 |
| photons lost at full load = 0 (locked goal) | 0 | bench test=workload, signoff of run 033; run 027 |
| every bench run passes on the RTL | 17 of 17 items on commit 112a245 (`signoff run --only bench,coverage,mutants`, twelve threads, 300 s for the bench; also in the CI dry run of commit 6e4b37c, `.ci/run` on a clean clone with an empty HOME, 1,281 s in all), with the acquisition's three-search checks, the phases for the design-defect mends and test=idle's phase reach (C past 2^22 LSB); 17 of 17 on commit 362d18b (CI dry run: `.ci/run` on a clean clone with an empty HOME, default threads, 1,829 s) and in run 027 | signoff bench, commit 112a245; CI dry run of 362d18b; run 027 |
| coverage of lines and branches >= 90% | 97.9% of lines, 96.1% of branches, 3 of 3 items, on commit 112a245 and on commit 362d18b; commit d64db12: 97.9% (1,713 of 1,750) and 96.1% (768 of 799); run 027: 97.5% and 95.4% | signoff coverage, commit 112a245; CI dry run of 362d18b; run 027 |
| mutants caught >= 85% (all), >= 70% (control) | 86.7% (all) and 85.0% (control) on commit 112a245 and on commit 362d18b, with the same seven survivors as on commit d64db12 (26 of 30 that can be caught, 2 more proved equivalent; 17 of 20 in control); run 027: 86.7% and 85.0%; the survivors are listed in sign-off's log and discussed in the verification plan. One fault outside the draw, C's sign extension in the fold's offset taken from bit 38 instead of bit 39, passed every run up to commit 8d9c30e; test=idle fails with it since commit 112a245 (the verification plan, Surviving mutants). The same change in the pacer's target passes every run tried: no run turns PACER on with C past 2^22 LSB, and that path is untested | signoff mutants, commit 112a245; CI dry run of 362d18b; run 027 |
| gate-level simulation, memory BIST and TAP on the final netlist | 24 of 24 | signoff gatesim, run 033; run 027 |
| at least 90% of flops behind clock gates | 98.5% (8,798 of 8,935 behind 89 gates; run 027: 98.3%) | check-gating, run 033; run 027 |
| starting utilization 52% | 56.6% at the floorplan with the RTL of commit dfe33d0 (run 031; run 030, commit d082ec4: 54.7%); 53.9% with the post-freeze RTL and the kept carry trees (the outline is fixed at freeze, from 52.0% of the frozen RTL); on run 033's final database 64.1% of the whole core (2,684,888 of 4,188,013 um2, check-clocks), 65.6% by check-floorplan-final's count, over its bound of 62%; run 027's final database: 61.0% of the whole core (2,553,961 of 4,188,013 um2, check-clocks) and 62.4% of the core outside the keep-out (check-floorplan-final, which fails against its own bound of 62%: the leaf level's 1,008 sg13g2_buf_4; run 025: 61.8%) | floorplan logs of runs 031, 030 and 017; check-clocks and check-floorplan-final, run 027 |
| die area at most 8,009,040 um2 (locked goal: the outline at RTL freeze) | 8,009,040 um2 (die 2,652 x 3,020 um, core 1,871.52 x 2,237.76 um, fixed in the settings) | run 027, check-floorplan-final; run 017 |
| about 31,000 cells (locked size limit 62,000, 1.5 times for synthesis) | 63,369 synthesized from the RTL of commit dfe33d0, as sign-off counts them (size passes, 2 of 2 items, run 031); 56,715 in run 027 | signoff size, run 031; run 027; run 017 |
| static IR drop within 2% per rail at 1.25 x full-load power | passes: 0.356% worst of both rails and three workloads; sign-off's ir check passes (0.315%). Run 027: VDD 0.326%, VSS 0.287% | check-ir and signoff ir, run 033; run 027 |
| idle standard-cell power <= 15% of full load | passes: 12.2%, every SRAM deselected (11.33 mW of cells, 9.66 mW of it the clock network; run 027: 12.8%) | check-power, run 033; run 027 |
| partial-load power <= 40% of full load | fails by 0.1 point: 40.1%, one event bank selected (40.39 of 100.80 mW of core; clock network 25.61 mW); sign-off's power check passes (122.6 mW on the workload). Run 027: 39.6% | check-power, run 033; run 027 |
| scan shift through every chain | passes: 24 chains, 8,935 flops, 838 shift cycles on the final netlist (run 027: 8,124 flops) | check-scan, run 033; run 027 |
| no LLR or TAP output unknown after reset (four-state) | passes on the RTL and on the final netlist | check-xreset, run 033; run 027 |
| core_clk skew at most 0.40 ns at slow across every register (own target) | fails in run 033: 0.494 ns at slow on the final database with sign-off's extraction (0.382 ns at typical, 0.340 ns at fast; insertion 3.801 to 4.294 ns at slow). Run 027: 0.530 ns | check-clocks, run 033; run 027 |
| clock-pin slew at most 150 ps at typical | passes: 109 ps at typical (worst u_core.u_tracker.s6_error_reciprocal[23]/CLK; 167 ps at slow); run 027: 182 ps at 12 pins | signoff clocks and check-clocks, run 033; run 027 |
| tag capture branch of at most two levels, insertion under 0.6 ns below the pad | 2 buffers; 0.383 ns below the pad at slow, extracted (run 017: 0.372 ns) | check-clocks, run 027; run 017 |
| TopMetal2 spacing of 5 um beside wide lines (TM2.bR) | passes on the final GDS (256 shapes wider than 5 um) | check-tm2, run 033; run 027 |
| signal and clock wires on Metal1 to Metal5 | passes: no routed segment above Metal5 in the final database (the check rejects a planted TopMetal1 wire) | check-floorplan-final, run 027; run 017 |
| LVS of the final GDS against the final netlist | passes (25 of 25 items; macros, pads and fillers as black boxes); runs 025 and 027: pass, 25 of 25 | signoff lvs, run 033; run 027 |
| DRC of the final GDS | passes (3 of 3 items): the front-end, back-end, well and density decks find nothing but the pads' recommended exit lengths (Pad.fR, 957 markers inside the kit's pad cells), which sign-off does not count; the kit's extra rules are not run, as sign-off leaves them out above 10,000 cells | signoff drc, run 033; run 027 |
| antenna rule on every net | passes: no net over the rule (run 033's diode rounds 59, 7, 1, 0 after routing and 32, 2, 0 in ECO round 1); also in runs 024, 025 and 027 | signoff antenna, run 033; run 027 |
| slew, capacitance and fanout (electrical) | passes in run 033: no pin over its slew, capacitance or fanout limit (sign-off fails the check only on run 027's pending row, which is removed); run 027: 2 slew pins at slow | signoff electrical, run 033; run 027 |
| first locks off the true grid at mu >= 0.8 at most 0.03% (specification, Acquisition search), on PPM-drawn windows | passes with the chip's rule (three agreeing passing searches, neighbour bound 8): at most 0.0047% at the twelve points (point M = 32, 128-symbol windows, 0.05 background photons per slot); the 95% bound is 0.0364% at M = 32, 0.02 background per slot (79 passes), over the limit; the check fails with two agreeing searches (eight points over, up to 0.200%) | `make model-odds` at commit 41920b2, 2 million windows per point |
| first lock at mu = 0.8 (M = 16, 128-symbol windows, 0.129 background photons per slot) within 44,000 windows (interface, Windows, as stated before the third search) | passes: 28,674 windows on average (29,185 at 0.05 and 117,647 at 0.02 background photons per slot, the last on 51 passes); with the neighbour bound of 9 the check fails at 57,678 windows | `make model-odds` at commit 41920b2, 2 million windows per point |
| R x P within 1e-4 over 10^10 updates (model) | 7.123e-5 | `make model` at commit 1687671 |
| event ring at full load, one second, M = 16 (model) | largest fill 1,097 of 6,080 | `make model` at commit 1687671 |

## RTL freeze

The RTL is frozen at commit 5873bd4. From there on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. Since freeze, commits 54a21de and 6dc8c7c add clock gates to the tracker's stage registers and the estimator's register groups, with the own power check's partial-load miss on run 009 (and run 007) as their reason. Commits 9db3a6c to d4bce2a (listed under the release notes below) mend design defects, each with a bench phase that fails on the RTL before the mend as their reason, and take the new logic off the paths that run 029's tree stage reported. The outline at freeze comes from the synthesized and scan-replaced netlist of that commit (floorplan stage, `OUTLINE` line of its log), at the starting utilization of 52% with the 300 x 300 um keep-out left out of the free area:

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
| `make synth floorplan pdn place cts grt route eco final` | the flow stages, each saving a database under `build/flow/`; a stage reruns when the content of its inputs or settings changes |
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

## Open items

Every sign-off miss and every own check that fails stands in `signoff/pending` with its figure from run 033, the latest sign-off, a clean run of commit 4d58008 (see the top of this file). The table gives each class that was open in run 017, the last release, with its figure there, its cause as far as the reports show it, and the attempts made at that cause, each with the run that measured it.

| class | run 017 | cause | attempts, with their runs |
|---|---|---|---|
| setup at slow | -0.257 ns, 4 endpoints (TNS -0.359 ns) | the tracker's pipeline cones lie on both sides of a macro row, so their nets detour through a channel, and placement parasitics take them straight over the macro | kept carry trees in synthesis (run 012: -0.66 ns at the tree); ECO rounds on sign-off's extraction (run 013: -1.745 to -0.677 ns); a second ECO round (run 013's database: -0.548 ns); electrical repair on global-route parasitics (run 017: -1.20 to -0.29 ns at global route, -2.127 to -0.572 ns routed, -0.796 to -0.257 ns at sign-off against run 016). A region or soft blockages for the tracker has not been tried. Run 019 (commit c7b4933, not complete) found a second cause: its ECO round read -0.353 ns where sign-off's extraction of its result read -1.0385 ns, at a hold-repair delay cell on a 139 fF net of the TAP-to-register paths, since the round timed its new cells' nets without wires; placement estimates for the round's changed nets (commit 37257c9; run 022 on run 019's routed database: -0.292 ns after one round, -0.1065 ns after two, on sign-off's extraction), where the estimate still reads long nets up to three times low, as detours round the macro rows would make it; global-route parasitics for those nets stopped on RSZ-0074 in two attempts (run 022); setup repair without pin swaps in the ECO round, which keeps swapped nets on their extraction (run 023: -0.1032 ns after one round, against -0.292 ns with swaps; in the flow since); the extraction read again after each repair for the nets that the repair left as they were, with setup repair in passes on that view (commit 8e8538f; run 025: +0.0296 ns after one round on sign-off's extraction, within 0.006 ns of the round's view). Met at sign-off in runs 024 (+0.0798 ns, two rounds) and 025. Run 027 (with the leaf level for the whole branch): -0.0109 ns at one endpoint, u_core.u_link.cfg_data[10], whose last stretch holds five delay cells that hold repair put there for the tag_clk-to-core_clk crossing into the same register (shift mode, same edge), which the leaf level made about 1.5 ns harder at slow |
| hold | -0.025 ns at llr_data[17] (output hold, fast); -0.0067 ns at one TAP-to-register path (shift, fast) | llr_data[17]: the tree stage's repairs took 27 of the 104 LLR delay cells down to buffers against setup misses that only the flow's two-corner session shows (-2.24 ns there, +6.16 ns or more at sign-off); the shift-mode path: the ECO round repaired hold to +0.050 ns on the parasitics before its own rerouting, and the rerouted nets read -0.0067 ns on sign-off's extraction, with one ECO round in the flow (ECO_ROUNDS = 1 since commit 75487ed) | delay cells where hold repair gives up (run 013); shift-mode tag_clk-to-core_clk hold timed in the flow (commit cf991e7: -2.483 ns in run 013, met in runs 016 and 017); ECO hold repair on sign-off's extraction (runs 013, 016, 017); the LLR outputs' setup left to sign-off in the flow SDC (after run 017, trial only: run 018); a dont-touch mark on the delay cells (run 018: kept them, but stopped placement's repair with RSZ-3006 in a CI dry run, dropped); up to two ECO rounds, the second repairing hold again on the first one's extraction (in the flow since commit a0de791; run 022: -0.132 ns after the first round, -0.130 ns at one endpoint after the second, on sign-off's extraction: tag_data[21] to u_core.u_link.capture_data[21] in shift mode, the one tag capture register without a delay cell, where the second round's hold repair read +0.050 ns but the written database holds no cell in front of that pin; not traced). Cause found since: hold repair tried a cell on the pad net of tag_data[21] and took it back, and the resizer then estimated that net at 0.260 pF against 0.131 pF extracted, so the repair and the mend saw the pin met (record 025). The extraction read again after each repair, hold repair in passes and the mend on that view (commit 8e8538f), and the ECO round's mend at 1.0 ns of setup slack for u_core.u_regs.reg_hold[2] (commit 53d36a9): run 025 +0.0018 ns on sign-off's extraction of its third round, and sign-off's hold met in every mode and corner (+0.0018 ns); run 024 (before these commits) -0.12256 ns at that pin. Run 027: -0.0213 ns at fast at two scan-data pins (u_core.u_estimator.acq_a16[4]/SCD), whose capturing leaf, an sg13g2_buf_4 of the leaf level, arrives 0.397 ns after the launching one; round 2 met hold (+0.0168 ns) but missed setup by 0.0565 ns and was not kept |
| electrical | 6 slew, 1 capacitance pins; fanout 16 at 7 clone roots | the same long tracker nets across a macro row; the tree builder's root buffer of each of seven estimator clones drives 16 buffers | margins at placement and after the tree (runs 010 to 013: 207 to 7 slew pins); repair after setup repair on global routes (run 013); repair on global-route parasitics (run 017: 10 to 6 slew and 3 to 1 capacitance pins against run 016); wide clock nets split after the tree (run 018 trial: 7 to 0 nets over a fanout of 8 at the tree stage; run 022: no fanout item at sign-off); run 022 leaves 4 slew pins at slow on one net, _44005_ (an sg13g2_nor3_2 over 259 fF of extracted wire), which both ECO rounds' electrical repair saw and left (cause not traced). Cause found since: repair_design judges _44005_ on its Steiner estimate, a third of its 0.269 pF of extracted wire; the fourth pin of runs 022 and 024 is u_pad_test_mode/p2c (1.264 ns against the pad's 1.2 ns, 434 fF of wire to loads 1,400 um apart). A buffer beside the driver of each net still over a limit on the restored view (commit 8e8538f; run 025: _44005_ and _12182_ mended, u_pad_test_mode/p2c left, since the mend skipped pad pins); core-side pad pins mended too (commit 3d1eb75; run 027: u_pad_test_mode/p2c and four other nets mended in ECO round 1). Run 027 leaves 2 pins on net _15590_, which ECO round 1's repair_design buffered anew (wire44438 in place of the global-route stage's wire44294) and the round then judged on its estimate, so that its mend did not see it; round 2's repair_design, on round 1's extraction, buffered it again, but round 2 was not kept |
| clock-pin slew at typical | 350 ps at 199 pins | every tree buffer is sg13g2_buf_16, and the tree builder stops dividing a region at eight sinks however large it is and made no leaf buffer, so leaf nets reach registers up to 1,041 um away | clusters of eight at 60 um (run 010); smaller tree buffers (run 015: worse, 772 pins over 150 ps at slow); clone groups held to 300 um (run 015: 542 to 11 pins at slow, but the ungated clock power tripled); leaf nets split at 200 um (run 018: 542 to 314 pins at slow, but skew 0.394 to 0.616 ns, off); copies of the leaf driver on the same level (run 021: 326 to 169 pins at typical on estimates, skew 0.383 to 0.691 ns, off); a new leaf level for every leaf of a branch with a long leaf (run 021: 326 to 7 pins at typical on estimates, skew 0.501 ns on estimates, 2.6 mW more clock-cell power at slow, on since commit 54dcc7b after check-power's recipe on the tree-stage databases put the partial-load share 0.24 points higher, run 026; not yet routed). Runs 024 and 025 (option off): 325 and 333.6 ps at typical. Run 027, the level routed and extracted: 182 ps at 12 pins on two leaf nets of about 500 um left whole, with the skew at 0.530 ns at slow, the utilization at 62.4% and the partial-load share at 39.6% |
| core_clk skew at slow | 0.587 ns extracted (0.365 typical, 0.302 fast) | balancing on placement parasitics; the extracted insertion differs per register by 0.092 ns of spread (run 013) | designed tree with gate clones and balancing chains (run 010: 2.165 ns before balancing, 0.264 ns at the tree); clock wire RC fitted to sign-off's extraction (runs 011 and 012); balancing again after repair (run 013: 0.382 ns at the tree, 0.598 ns extracted); compact clone groups (run 015: 0.254 ns at the tree, not taken for power); balancing on sign-off's extraction in the ECO stage (run 020 on run 017's routed database: 35 stages added and 29 removed, 0.664 to 0.355 ns in the round's own view); the same on run 019's routed database with two rounds (run 022: 0.294 ns at slow on the final database with sign-off's extraction, 0.258 ns at typical, 0.281 ns at fast, within the target); run 024, the clean run: 0.348 ns at slow, within the target. Run 027, with the leaf level for the whole branch: 0.530 ns at slow, since the level's sg13g2_buf_4 leaves spread one branch's registers by up to 0.384 ns (run 024: 0.212 ns at most) and the ECO balance works in front of the gates; stronger leaves do not take that spread out (run 028, the tree stage alone with sg13g2_buf_8 for the level: 0.401 ns inside one branch against 0.424 ns, 39 against 235 clock pins over 0.15 ns at slow, 2.3 mW more clock-cell power below the gates at slow and setup -0.67 against -0.53 ns, on estimates); a balance of the leaf buffers inside each branch has not been tried |
| antenna | 1 net (ratio 297.10 against 200) | a net of the estimator's lag registers (lag[160]; lag[164] in run 016) whose Metal2 piece at a mux input gets none of the diodes that the rounds add | antenna rounds after routing and in the ECO stage (run 013: 42 to 6 to 1 net; run 016: 39, 3, 1, 1; run 017: 33, 3, 3, 1, 1); the net routed again from the start after one more round (run 018: the same piece, ratio 282.51 again); a large-gate buffer (sg13g2_buf_8) in front of the mux input (run 018 trial on run 016's database: no net over the rule); the guard buffer in the route and ECO stages for every net that diodes leave (since commit a0de791; run 020: lag[160] cleared, three other nets over the rule after the route around the guard, with the other cells free to move in that trial; locked since, and two diode rounds after the guards; run 022: diode rounds 18, 3, 0 and 6, 0, no net left and no guard needed); runs 024, 025 and 027: no net over the rule |

Partial-load power, open in run 013 at 40.5%, passes in runs 016 and 017 at 39.4% and idle at 12.5%, after delay cells took the bulk of each balancing chain (commit 7d9f6cd). The shift-mode hold miss at the tag link's synchronizers (-2.483 ns in run 013) is met since the flow's SDC times it (commit cf991e7).

Other open items:

- Run 027 is a clean run of commit 9cca12c (269 minutes at 14 threads, two ECO rounds). Its sign-off failed the record item on figures that the leaf level moved (power 120.19 mW against 115.19 mW recorded); runs/signoff.csv now holds run 027's figures. The RTL has changed since, so the next clean run will read other figures and fail that item once more, after which `signoff --record` takes them.
- The fold's first stage misses setup by up to 2.01 ns at slow in run 033 (35 endpoints, 17.76 ns in all): the 33 x 34 Booth multiplier from s1_offset and s1_reciprocal to the carry-save s2_sum and s2_carry holds about 9.5 ns of data path at slow, its sg13g2_xnor2_1 gates (the kit's only size) drive 100 to 250 fF, and the capturing branch arrives up to 0.76 ns before the launching one. The ECO rounds' own view and sign-off's extraction part on the nets that a round buffers (round 1: -0.909 ns in its view, -2.8315 ns extracted). Commit 0754358 moves the multiplier's last two adder levels into stage 3 without moving the loop latency; trial 034 put stage 2 at -0.89 ns and stage 3 at -0.60 ns at the tree stage on estimates (run 033: -2.54 and +0.20 ns), but the global route's own parasitics still read -6.63 ns at the stage-2 register after repair (run 033: -3.19 ns), since the multiplier's cells spread over about 1 mm (run 033: s2 registers from y = 1,546 to 2,623 um, s1_offset from y = 1,463 to 2,188 um). A compact placement of the fold has not been tried. In trial 034 the worst tree-stage paths are the event buffer's queue table, launched from u_core.u_mbist.step[0] through the memory select, and the loop update's symbol start, both at -1.9 ns with single-drive gates over 0.13 to 0.15 pF; neither is mended. The same run leaves output hold at llr_data[15] 0.048 ns short at fast, the core_clk skew at 0.494 ns, utilization at 65.6% and the partial load at 40.1% (signoff/pending); runs/signoff.csv still holds run 027's figures, since sign-off's --record needs a whole sign-off run on run 033's database.
- The set-load pause of the interface's Configuration registers (up to 15 cycles) was measured before the replay buffer; with the replay, a load with eight words behind the crossing photon paused the link 10 cycles in a directed simulation of the tracker, and a range error among the replayed words would add the restart's 8 cycles (up to about 18), which needs a gap of 2^23 LSB between two words taken within eight cycles. Neither bound is proven.
- ACQUIRE is specified for mu >= 0.8 (specification, Acquisition search). Below it a lock is rare and can land off grid (0.51% of first locks at mu = 0.58 in the model with two agreeing searches, on windows without PPM drawing; not measured with three). On background alone the model's estimate for a lock on two agreeing searches is one in about 12 million windows at M = 16 with 128-symbol windows (about one every 55 s at the smallest slot period), based on 10 passes in 20 million windows; a lock now needs a third agreeing search, so that is an upper bound, and the rate with three has not been measured.
- The ECO stage's rounds stop when a round does not improve on the best: in run 027 round 2 met hold but missed setup by 0.0565 ns, 58 ps below its own view (target 50 ps). A third round, tried on round 2's result, stopped with GRT-0703 in setup repair after repair_design's restored view read -0.947 ns, as run 030's first round did on its rebuffer links; commit dfe33d0 keeps every buffer in place inside the round's incremental route, and the mended round completed on run 030's routed database, reading -0.061 ns of setup in its own view and -0.3002 ns on sign-off's extraction of its result (record 030). That 0.24 ns gap was not traced.
- The process monitor in the northeast keep-out is not placed, because its layout and connection details are not available to the project. The keep-out is held free of cells, routing, grid and fill.
- A CI dry run of commit 362d18b (.ci/run with an empty HOME on a clean clone, default threads, beside a model run and timing reads of up to five threads) passed all 4 steps in 1,829 s (30 minutes), against a goal of about 20. CI took 27 minutes in a dry run of commit 63c3def (.ci/run with an empty HOME on a clean clone, default threads, nothing else running: 1,631 s, all 4 steps passed), against a goal of about 20; commit f27199c's took 1,672 s the same way; commit 93ff78e's took 34 minutes (2,021 s). Dry runs of commits c1da95c and a0de791 passed all 4 steps in 3,908 s and 3,220 s, and one of commit 4824f7a with four threads for the flow and three for the bench (CI_FLOW_THREADS, CI_BENCH_THREADS) in 1,918 s, beside full runs and trials on a shared machine, so those figures say nothing about CI's own time. A dry run of commit d64db12 with two threads each for the bench and the flow, beside a layout run of twelve threads, passed all 4 steps in 1,932 s, which again says nothing about CI's own time. Global placement with its two timing-driven repairs and the electrical repair after it is most of it (about 47 minutes of run 019's placement stage on 14 threads, beside other work).
- The rtl check passes, but 63 of its 27,017 compare points rest on 20,000 random cycles, not on a proof (runs 016 and 017).
- The DRC run leaves out the kit's extra rules, as sign-off does above 10,000 cells.
