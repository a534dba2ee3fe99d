Closure history after release 1.0
=================================

This record keeps what the README said of each step of closure after release 1.0 (commit bf78ac3, run 017) up to run 033, so that the README can state what is true of the latest run alone. Each figure names its run and each run has its own record; nothing here was measured again.

Commits after release 1.0, up to trial 034
------------------------------------------

The commits after the release change the flow. Commit 9cca12c, which holds all of them, has been through a complete run (run 027, the last bullet):

- Commits 0223eef to c1da95c: the flow SDC leaves the LLR outputs' setup to sign-off, which removes the false setup misses that made the tree stage's repairs take 27 of the LLR delay cells down to buffers (the cause of the output-hold miss at llr_data[17]), and clock nets over a fanout of eight are split after the tree. Run 019 (commit c7b4933, record 'Run after release 1.0: make signoff of commit c7b4933, to the ECO stage') took them from a clean clone through the ECO round and the final database; it was stopped while sign-off ran, so it gives no sign-off figure. Its tree stage ended at -0.58 ns (run 017: -1.09 ns), with all seven wide clock nets split; check-clocks on its final database read a core_clk skew of 0.592 ns at slow and 335 ps of clock-pin slew at typical (run 017: 0.587 ns and 350 ps); its ECO round's result read -1.0385 ns on sign-off's extraction (run 017: -0.257 ns), because the round's hold repair put a delay cell on a 139 fF net of the TAP-to-register paths under their set_max_delay, and the round times its new cells' nets without wires (1.462 ns where it saw a fraction of that). Timing the round's new nets with estimated wires is the fix at that cause, not yet in the flow.

- Commit a0de791 and after: the ECO stage balances the core_clk branches again on sign-off's extraction, puts a guard buffer in front of each gate pin that the diode rounds leave over the antenna rule, stops diode rounds that no longer take the count down, and runs up to two rounds. Run 020 tried it on run 017's routed database (record 'ECO trials on run 017's routed database'): the balance added 35 stages and removed 29 over 53 of the 149 branches and took the skew in the round's own view from 0.664 to 0.355 ns; setup repair then reached -0.225 ns in that view (run 017's round: -0.309 ns) with 419 hold buffers (run 017: 559); the diode rounds went from 28 nets to 1, and the guard in front of the pin of run 017's antenna miss (lag[160] at _84379_/A0) cleared that net, but the route around it left three other nets over the rule, since the trial legalized the guard with the other cells free to move; the flow now locks them and runs two more diode rounds after the guards, which no run has measured. The trial's result on sign-off's extraction and its skew on the extracted tree were not reached when this was written.

- Commits f471f45 to 4824f7a: the ECO stage times the nets that a round makes or reconnects on placement estimates and every other net on sign-off's extraction (37257c9), routes any net that detailed routing leaves without a wire and stops on one still open, and stops its rounds when sign-off's parasitics check fails on a round's extraction (4824f7a); two tree-stage options for the long leaf nets stay off (f471f45, d0072a0). Run 022 (record 'ECO stage of commit 37257c9 on run 019's routed database, and sign-off of its result') ran the ECO stage on run 019's routed database, the new open-net step on its result as a scripted stage, and the final stage, GDS, sign-off and our own checks of the commits after it: the two rounds read -0.292 and -0.1065 ns of setup and -0.132 and -0.130 ns of hold on sign-off's extraction of their results (run 019's round: -1.0385 and -0.0417 ns), and check-clocks on the final database read a core_clk skew of 0.294 ns at slow, 0.258 ns at typical and 0.281 ns at fast (target 0.40 ns; run 017: 0.587 ns), with the clock-pin slew still 334 ps at typical. Sign-off on that database: SIGNOFF FAIL, 25 passed (LVS and DRC among them); failed: antenna, only because signoff/pending still held run 017's antenna row with no net over the rule, and record, on run 017's figures; open: slack, clocks and electrical (4 slew pins on one net at slow). It is not a run of one commit from a clean checkout: its stages up to routing are run 019's (commit c7b4933). Since then the ECO round's setup repair swaps no pins, because a swap makes the round estimate an extracted net again: run 023 (record 'ECO round without pin swaps on run 019's routed database'), one round so on run 019's routed database, read -0.1032 ns of setup and -0.1319 ns of hold on sign-off's extraction, against run 022's first round's -0.292 and -0.1319 ns; its second round, sign-off and check-clocks were not run. Run 021 (record 'Tree-stage trials: long leaf nets, by copies of their driver and by a level for the whole branch') tried two changes for the clock-pin slew on run 019's placement: copies of the leaf driver took the pins over 150 ps at typical from 326 to 169 on estimates but the skew from 0.383 to 0.691 ns; a new leaf level for every leaf of a branch that has a long leaf (CLOCK_LEAF_BRANCH) took them to 7, with the skew at 0.501 ns on estimates and 2.6 mW more clock-cell power at slow, and the global-route stage as before; it is on since commit 54dcc7b (below). Run 022's "4 slew pins on one net" were three pins on _44005_ and u_pad_test_mode/p2c: run 024's sign-off report lists those four, and the ECO view of run 022's result read u_pad_test_mode/p2c at 1.26 ns.

- Commit c9e8eb6 through ``make signoff`` from a clean clone (run 024, 252 minutes at 14 threads beside trials): its databases up to routing are byte-identical to run 019's; the ECO stage's two rounds read -0.1032 ns and +0.0798 ns of setup and -0.1319 and -0.1226 ns of hold on sign-off's extraction of their results, and sign-off of the final database read setup met, hold -0.12256 ns at one shift-mode endpoint, four slew pins and 325 ps of clock-pin slew (figures in the targets table).

- Commits 8e8538f, 53d36a9 and 3d1eb75: after each repair the ECO round reads sign-off's SPEF again for the nets whose pins and cells it left as they were and estimates the others again (a repair that tried a change and took it back had left the net estimated: the pad net of tag_data[21] read 0.260 pF against 0.131 pF extracted, so hold repair saw capture_data[21] met); setup and hold repair run in up to three passes each on that view; nets still over a slew or capacitance limit get a buffer beside the driver, core-side pad pins included; the round's hold mend asks 1.0 ns of setup slack instead of 1.5 ns; up to three rounds. Run 025 ran the first two commits' ECO stage on run 019's routed database: the rounds read +0.0296, +0.0316 and +0.0360 ns of setup and -0.0614, -0.0148 and +0.0018 ns of hold on sign-off's extraction of their results, each within a few picoseconds of the round's own view (run 023: 0.134 ns apart). Commit 3d1eb75 came after that run (a probe on its final database only); run 027 ran all three from a clean clone.

- Commit 54dcc7b turns on CLOCK_LEAF_BRANCH with CLOCK_LEAF_SPAN at 200 um: run 026 (record 'Power of the leaf level for the whole branch, on the tree-stage databases') put the partial-load share at 38.74% with it against 38.50% without it on the tree-stage databases with placement estimates; run 024's final database read 39.5% without it, so about 39.7% was expected against the 40% target; run 027 measured 39.6%.

- Commit 9cca12c through ``make signoff`` from a clean clone (run 027, 269 minutes at 14 threads, 3 h 42 min to the filled GDS): its placed database repeats run 024's timing; the tree stage ended at -0.53 ns (run 024: -0.58 ns) with 1,008 sg13g2_buf_4 of the leaf level, global routing at -0.47 ns without overflow, the routed database at -0.7005 ns and -1.0931 ns of hold on sign-off's extraction; ECO round 1 read -0.0109 ns of setup and -0.0213 ns of hold on sign-off's extraction (its own view +0.003 and +0.013 ns) and round 2 -0.0565 and +0.0168 ns, so round 1's database went to the final stage. Against run 025 (same flow without the leaf level, on run 019's routed database): clock-pin slew 182.0 against 333.6 ps at typical, core_clk skew 0.530 against 0.350 ns at slow, utilization 62.4% against 61.8%, full-load power 121.00 against 115.65 mW, partial-load share 39.6% against 39.4%. A trial third ECO round on round 2's result stopped with GRT-0703 in setup repair (record 027).

- Commits 9db3a6c to d082ec4 change the RTL, the bench, the reference model and the documents, not the flow. Each mend comes with a bench phase that fails on the RTL before it: two windows that close within one pass no longer lose photons at the link, since the window in which a late close's photon lies is frozen (96d096b); a pending set that a photon loads across several boundaries frames every later window with the new set (96d096b); rst_n during a memory BIST run no longer starts a new run when TCK has stopped, and a register-read request that stands at the release is not taken as new (27394e7); the range check and the pacer work modulo 2^56 across the 40-bit time wrap (9db3a6c); the acquisition search accepts a guard position only with a margin of three standard deviations on each side and repeats on the next window otherwise (0ae3bc0); Pq and Racc take no step until the search's grid move lands (aa95a4b); ACQ_RESULT resets to 0, a FIXED window's estimate does not become the latest table (0ae3bc0), and an MBIST start does not add to LATE (82ea237); closes without a pass share entries with repeat counts in the estimator's queue (5143701) and in the event buffer's window queue (9d57bf9), so a photon behind a long gap neither waits for the pass nor is counted late; a set with a new period loads at the first boundary after its reciprocal is ready (f39d210). Run 029 (record 'Make signoff of commit cfe9fe9, stopped after the tree stage') took all of these but the event buffer's repeat entries (9d57bf9) from a clean clone and was stopped after its tree stage read -3.62 ns on paths of the new logic; commit d4bce2a takes them off those paths (on the synthesized netlists without wires, every one of them has more slack than at commit 9cca12c).

- Commits ade308c to 9ae564a mend four more design defects in the RTL, the bench, the reference model and the documents, each with a bench check that fails on commit 61cfb53: the acquisition search locks only when a passing search repeats the guard start of the previous passing search, and a search passes only if the gap's contrast with the rest of the symbol exceeds five standard deviations as well as the neighbour test (3c70f7f, 459d9c1; checks acquire_contrast and acquire_confirm); the pacer waits for an estimate set by a photon or a rollover word since the start (ade308c; exact_pacer_epochs); the crossing photon of a set load and every word behind it fold again under the new set from an eight-entry replay buffer, and no word enters behind a grid move until the move lands (8ecbff7, c1c152c; config_load_behind_photon); a rollover decides 'earlier' modulo 2^44 at the wrap of the 40-bit time (ade308c; exact_pacer_epochs). The bench predicts the lock window over every resolution of the acquisition windows whose verdict is near its bound (b2c4aaa), and the full-load, workload and acquire runs send more signal so that their windows pass or fail clearly. Commit dfe33d0 keeps every buffer in place inside the ECO round's incremental global route (record 030). Run 031 took commit dfe33d0 from a clean clone and failed in global routing (record 031).

- Commits 3a678d6 to 4d58008: the bench reads LLR_WORDS while the full-load stream runs (3a678d6), which catches a fault in the counter's upper bits; the flow places with routability-driven global placement, gives the legalizing after the global-route electrical repair the same wider second search as the repair's own, and no longer times shift-mode hold at the data pins of the link FIFO's read registers (cfg_data, cfg_addr, word_kind) and the register-read hold (reg_hold), which shift mode does not capture (d64db12, 4d58008). Trial 032 (record 032) showed the placement change on run 031's commit. Run 033 took commit 4d58008 from a clean clone through ``make signoff`` (record 'Make signoff of commit 4d58008 from a clean clone'): no overflow at global routing, 0 router violations, DRC and LVS clean, -2.01 ns of setup in the fold's multiplier (record 'Make signoff of commit 4d58008 from a clean clone'). Every ECO step of the tree is a stage of the flow that each run takes; there is no one-off ECO or metal patch of an earlier layout.

- Commits 0754358 to 9a292be: the fold's multiplier split over stages 2 and 3 (0754358), the lock on the third agreeing passing search with its bench checks (acquire_confirm, acquire_margin), reference model, odds check on PPM-drawn windows and documents (18d99b3 to 01bd3dd), and record 034. Trial 034 (commit 18d99b3) reached global routing only; routing, the ECO stage and sign-off of these commits have not run.

Open classes of run 017 and the attempts at each, up to run 033
---------------------------------------------------------------

Setup at slow
~~~~~~~~~~~~~

- Run 017: -0.257 ns, 4 endpoints (TNS -0.359 ns)
- Cause: the tracker's pipeline cones lie on both sides of a macro row, so their nets detour through a channel, and placement parasitics take them straight over the macro
- Attempts, with their runs: kept carry trees in synthesis (run 012: -0.66 ns at the tree); ECO rounds on sign-off's extraction (run 013: -1.745 to -0.677 ns); a second ECO round (run 013's database: -0.548 ns); electrical repair on global-route parasitics (run 017: -1.20 to -0.29 ns at global route, -2.127 to -0.572 ns routed, -0.796 to -0.257 ns at sign-off against run 016). A region or soft blockages for the tracker has not been tried. Run 019 (commit c7b4933, not complete) found a second cause: its ECO round read -0.353 ns where sign-off's extraction of its result read -1.0385 ns, at a hold-repair delay cell on a 139 fF net of the TAP-to-register paths, since the round timed its new cells' nets without wires; placement estimates for the round's changed nets (commit 37257c9; run 022 on run 019's routed database: -0.292 ns after one round, -0.1065 ns after two, on sign-off's extraction), where the estimate still reads long nets up to three times low, as detours round the macro rows would make it; global-route parasitics for those nets stopped on RSZ-0074 in two attempts (run 022); setup repair without pin swaps in the ECO round, which keeps swapped nets on their extraction (run 023: -0.1032 ns after one round, against -0.292 ns with swaps; in the flow since); the extraction read again after each repair for the nets that the repair left as they were, with setup repair in passes on that view (commit 8e8538f; run 025: +0.0296 ns after one round on sign-off's extraction, within 0.006 ns of the round's view). Met at sign-off in runs 024 (+0.0798 ns, two rounds) and 025. Run 027 (with the leaf level for the whole branch): -0.0109 ns at one endpoint, u_core.u_link.cfg_data[10], whose last stretch holds five delay cells that hold repair put there for the tag_clk-to-core_clk crossing into the same register (shift mode, same edge), which the leaf level made about 1.5 ns harder at slow

Hold
~~~~

- Run 017: -0.025 ns at llr_data[17] (output hold, fast); -0.0067 ns at one TAP-to-register path (shift, fast)
- Cause: llr_data[17]: the tree stage's repairs took 27 of the 104 LLR delay cells down to buffers against setup misses that only the flow's two-corner session shows (-2.24 ns there, +6.16 ns or more at sign-off); the shift-mode path: the ECO round repaired hold to +0.050 ns on the parasitics before its own rerouting, and the rerouted nets read -0.0067 ns on sign-off's extraction, with one ECO round in the flow (ECO_ROUNDS = 1 since commit 75487ed)
- Attempts, with their runs: delay cells where hold repair gives up (run 013); shift-mode tag_clk-to-core_clk hold timed in the flow (commit cf991e7: -2.483 ns in run 013, met in runs 016 and 017); ECO hold repair on sign-off's extraction (runs 013, 016, 017); the LLR outputs' setup left to sign-off in the flow SDC (after run 017, trial only: run 018); a dont-touch mark on the delay cells (run 018: kept them, but stopped placement's repair with RSZ-3006 in a CI dry run, dropped); up to two ECO rounds, the second repairing hold again on the first one's extraction (in the flow since commit a0de791; run 022: -0.132 ns after the first round, -0.130 ns at one endpoint after the second, on sign-off's extraction: tag_data[21] to u_core.u_link.capture_data[21] in shift mode, the one tag capture register without a delay cell, where the second round's hold repair read +0.050 ns but the written database holds no cell in front of that pin; not traced). Cause found since: hold repair tried a cell on the pad net of tag_data[21] and took it back, and the resizer then estimated that net at 0.260 pF against 0.131 pF extracted, so the repair and the mend saw the pin met (record 025). The extraction read again after each repair, hold repair in passes and the mend on that view (commit 8e8538f), and the ECO round's mend at 1.0 ns of setup slack for u_core.u_regs.reg_hold[2] (commit 53d36a9): run 025 +0.0018 ns on sign-off's extraction of its third round, and sign-off's hold met in every mode and corner (+0.0018 ns); run 024 (before these commits) -0.12256 ns at that pin. Run 027: -0.0213 ns at fast at two scan-data pins (u_core.u_estimator.acq_a16[4]/SCD), whose capturing leaf, an sg13g2_buf_4 of the leaf level, arrives 0.397 ns after the launching one; round 2 met hold (+0.0168 ns) but missed setup by 0.0565 ns and was not kept

Electrical
~~~~~~~~~~

- Run 017: 6 slew, 1 capacitance pins; fanout 16 at 7 clone roots
- Cause: the same long tracker nets across a macro row; the tree builder's root buffer of each of seven estimator clones drives 16 buffers
- Attempts, with their runs: margins at placement and after the tree (runs 010 to 013: 207 to 7 slew pins); repair after setup repair on global routes (run 013); repair on global-route parasitics (run 017: 10 to 6 slew and 3 to 1 capacitance pins against run 016); wide clock nets split after the tree (run 018 trial: 7 to 0 nets over a fanout of 8 at the tree stage; run 022: no fanout item at sign-off); run 022 leaves 4 slew pins at slow on one net, _44005_ (an sg13g2_nor3_2 over 259 fF of extracted wire), which both ECO rounds' electrical repair saw and left (cause not traced). Cause found since: repair_design judges _44005_ on its Steiner estimate, a third of its 0.269 pF of extracted wire; the fourth pin of runs 022 and 024 is u_pad_test_mode/p2c (1.264 ns against the pad's 1.2 ns, 434 fF of wire to loads 1,400 um apart). A buffer beside the driver of each net still over a limit on the restored view (commit 8e8538f; run 025: _44005_ and _12182_ mended, u_pad_test_mode/p2c left, since the mend skipped pad pins); core-side pad pins mended too (commit 3d1eb75; run 027: u_pad_test_mode/p2c and four other nets mended in ECO round 1). Run 027 leaves 2 pins on net _15590_, which ECO round 1's repair_design buffered anew (wire44438 in place of the global-route stage's wire44294) and the round then judged on its estimate, so that its mend did not see it; round 2's repair_design, on round 1's extraction, buffered it again, but round 2 was not kept

Clock-pin slew at typical
~~~~~~~~~~~~~~~~~~~~~~~~~

- Run 017: 350 ps at 199 pins
- Cause: every tree buffer is sg13g2_buf_16, and the tree builder stops dividing a region at eight sinks however large it is and made no leaf buffer, so leaf nets reach registers up to 1,041 um away
- Attempts, with their runs: clusters of eight at 60 um (run 010); smaller tree buffers (run 015: worse, 772 pins over 150 ps at slow); clone groups held to 300 um (run 015: 542 to 11 pins at slow, but the ungated clock power tripled); leaf nets split at 200 um (run 018: 542 to 314 pins at slow, but skew 0.394 to 0.616 ns, off); copies of the leaf driver on the same level (run 021: 326 to 169 pins at typical on estimates, skew 0.383 to 0.691 ns, off); a new leaf level for every leaf of a branch with a long leaf (run 021: 326 to 7 pins at typical on estimates, skew 0.501 ns on estimates, 2.6 mW more clock-cell power at slow, on since commit 54dcc7b after check-power's recipe on the tree-stage databases put the partial-load share 0.24 points higher, run 026; not yet routed). Runs 024 and 025 (option off): 325 and 333.6 ps at typical. Run 027, the level routed and extracted: 182 ps at 12 pins on two leaf nets of about 500 um left whole, with the skew at 0.530 ns at slow, the utilization at 62.4% and the partial-load share at 39.6%

Skew of core_clk at slow
~~~~~~~~~~~~~~~~~~~~~~~~

- Run 017: 0.587 ns extracted (0.365 typical, 0.302 fast)
- Cause: balancing on placement parasitics; the extracted insertion differs per register by 0.092 ns of spread (run 013)
- Attempts, with their runs: designed tree with gate clones and balancing chains (run 010: 2.165 ns before balancing, 0.264 ns at the tree); clock wire RC fitted to sign-off's extraction (runs 011 and 012); balancing again after repair (run 013: 0.382 ns at the tree, 0.598 ns extracted); compact clone groups (run 015: 0.254 ns at the tree, not taken for power); balancing on sign-off's extraction in the ECO stage (run 020 on run 017's routed database: 35 stages added and 29 removed, 0.664 to 0.355 ns in the round's own view); the same on run 019's routed database with two rounds (run 022: 0.294 ns at slow on the final database with sign-off's extraction, 0.258 ns at typical, 0.281 ns at fast, within the target); run 024, the clean run: 0.348 ns at slow, within the target. Run 027, with the leaf level for the whole branch: 0.530 ns at slow, since the level's sg13g2_buf_4 leaves spread one branch's registers by up to 0.384 ns (run 024: 0.212 ns at most) and the ECO balance works in front of the gates; stronger leaves do not take that spread out (run 028, the tree stage alone with sg13g2_buf_8 for the level: 0.401 ns inside one branch against 0.424 ns, 39 against 235 clock pins over 0.15 ns at slow, 2.3 mW more clock-cell power below the gates at slow and setup -0.67 against -0.53 ns, on estimates); a balance of the leaf buffers inside each branch has not been tried

Antenna
~~~~~~~

- Run 017: 1 net (ratio 297.10 against 200)
- Cause: a net of the estimator's lag registers (lag[160]; lag[164] in run 016) whose Metal2 piece at a mux input gets none of the diodes that the rounds add
- Attempts, with their runs: antenna rounds after routing and in the ECO stage (run 013: 42 to 6 to 1 net; run 016: 39, 3, 1, 1; run 017: 33, 3, 3, 1, 1); the net routed again from the start after one more round (run 018: the same piece, ratio 282.51 again); a large-gate buffer (sg13g2_buf_8) in front of the mux input (run 018 trial on run 016's database: no net over the rule); the guard buffer in the route and ECO stages for every net that diodes leave (since commit a0de791; run 020: lag[160] cleared, three other nets over the rule after the route around the guard, with the other cells free to move in that trial; locked since, and two diode rounds after the guards; run 022: diode rounds 18, 3, 0 and 6, 0, no net left and no guard needed); runs 024, 025 and 027: no net over the rule

Partial-load power, open in run 013 at 40.5%, passes in runs 016 and 017 at 39.4% and idle at 12.5%, after delay cells took the bulk of each balancing chain (commit 7d9f6cd). The shift-mode hold miss at the tag link's synchronizers (-2.483 ns in run 013) is met since the flow's SDC times it (commit cf991e7).

Other open items after run 033
------------------------------

The README listed these beside the table above after run 033; the items still open are in the README's Open items.

- Run 027 is a clean run of commit 9cca12c (269 minutes at 14 threads, two ECO rounds). Its sign-off failed the record item on figures that the leaf level moved (power 120.19 mW against 115.19 mW recorded); runs/signoff.csv now holds run 027's figures. The RTL has changed since, so the next clean run will read other figures and fail that item once more, after which ``signoff --record`` takes them.

- The fold's first stage misses setup by up to 2.01 ns at slow in run 033 (35 endpoints, 17.76 ns in all): the 33 x 34 Booth multiplier from s1_offset and s1_reciprocal to the carry-save s2_sum and s2_carry holds about 9.5 ns of data path at slow, its sg13g2_xnor2_1 gates (the kit's only size) drive 100 to 250 fF, and the capturing branch arrives up to 0.76 ns before the launching one. The ECO rounds' own view and sign-off's extraction part on the nets that a round buffers (round 1: -0.909 ns in its view, -2.8315 ns extracted). Commit 0754358 moves the multiplier's last two adder levels into stage 3 without moving the loop latency; trial 034 put stage 2 at -0.89 ns and stage 3 at -0.60 ns at the tree stage on estimates (run 033: -2.54 and +0.20 ns), but the global route's own parasitics still read -6.63 ns at the stage-2 register after repair (run 033: -3.19 ns), since the multiplier's cells spread over about 1 mm (run 033: s2 registers from y = 1,546 to 2,623 um, s1_offset from y = 1,463 to 2,188 um). A compact placement of the fold has not been tried. In trial 034 the worst tree-stage paths are the event buffer's queue table, launched from u_core.u_mbist.step[0] through the memory select, and the loop update's symbol start, both at -1.9 ns with single-drive gates over 0.13 to 0.15 pF; neither is mended. The same run leaves output hold at llr_data[15] 0.048 ns short at fast, the core_clk skew at 0.494 ns, utilization at 65.6% and the partial load at 40.1% (signoff/pending); runs/signoff.csv still holds run 027's figures, since sign-off's --record needs a whole sign-off run on run 033's database.

- The ECO stage's rounds stop when a round does not improve on the best: in run 027 round 2 met hold but missed setup by 0.0565 ns, 58 ps below its own view (target 50 ps). A third round, tried on round 2's result, stopped with GRT-0703 in setup repair after repair_design's restored view read -0.947 ns, as run 030's first round did on its rebuffer links; commit dfe33d0 keeps every buffer in place inside the round's incremental route, and the mended round completed on run 030's routed database, reading -0.061 ns of setup in its own view and -0.3002 ns on sign-off's extraction of its result (record 030). That 0.24 ns gap was not traced.

- A CI dry run of commit 362d18b (.ci/run with an empty HOME on a clean clone, default threads, beside a model run and timing reads of up to five threads) passed all 4 steps in 1,829 s (30 minutes), against a goal of about 20. CI took 27 minutes in a dry run of commit 63c3def (.ci/run with an empty HOME on a clean clone, default threads, nothing else running: 1,631 s, all 4 steps passed), against a goal of about 20; commit f27199c's took 1,672 s the same way; commit 93ff78e's took 34 minutes (2,021 s). Dry runs of commits c1da95c and a0de791 passed all 4 steps in 3,908 s and 3,220 s, and one of commit 4824f7a with four threads for the flow and three for the bench (CI_FLOW_THREADS, CI_BENCH_THREADS) in 1,918 s, beside full runs and trials on a shared machine, so those figures say nothing about CI's own time. A dry run of commit d64db12 with two threads each for the bench and the flow, beside a layout run of twelve threads, passed all 4 steps in 1,932 s, which again says nothing about CI's own time. Global placement with its two timing-driven repairs and the electrical repair after it is most of it (about 47 minutes of run 019's placement stage on 14 threads, beside other work).
