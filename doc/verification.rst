Bulkhead-PPM verification plan
==============================

Bulkhead-PPM is verified against the interface note (Bulkhead-PPM interface) and the specification. A reference model computes every figure of the specification at the RTL's widths, and a self-checking top-level testbench drives the chip's pins and checks what comes out. Both are written from the specification, not from the RTL. Sign-off runs the testbench on the RTL and on both netlists, and the layout is held to the floorplan note (Bulkhead-PPM floorplan and clocking) by sign-off and by our own checks.

This note is the plan. The run records, listed in the run table (Runs), say what was run, with which result, and what was not run.

Reference model
---------------

The reference model (Bulkhead-PPM reference model) computes the specification's section Arithmetic at the RTL's widths: the fold, every loop update, the pacer, the histogram, the events, the flux estimate and LLR table, the acquisition search, the window bookkeeping and the LLR stream of every window. Photons enter it with the core cycle at which they enter the fold, because with TRACK set the updates that a photon sees depend on that cycle. Without cycles it runs open loop and marks the photons whose fold could differ. Where the specification left a choice open, the model's note lists how it settles it, and the RTL must follow. The model does not cover the link receiver, the event ring's admission and drop counters, the window queue limit, MBIST or the estimator's cycle timing. The testbench checks those against the interface note itself.

Testbench
---------

The testbench (tb/) builds each session from the specification: it plants photons in known symbols, slots and bins with a known grid offset, keeps the settings of every window, and computes the LLR that every data slot must carry. It compares every received symbol with that, reads the status registers through the TAP after the photons stop, and checks the counters. A run is selected by ``test=NAME`` and ends with ``BENCH PASS`` only if it made checks and none failed.

The bench's window bookkeeping follows the specification's rules on closes and acquisition:

- With PACER clear, a photon that closes a window with a pass and lies W/8 or more symbols into its own window freezes its own window, which is then sent with the latest table (or the TABLE register with FIXED).
- With ACQUIRE set, the search is repeated on every window with a pass. On the bench's own histogram each search is a clear pass, a clear fail, or near, where the margin or the contrast lies within five photons of its bar, because the bench cannot tell how the chip's grid splits the photons near a slot edge. A near search is taken as either outcome, with the guard that the bench finds. Over every such resolution the bench follows the candidate guard and its confirmation as the specification gives them (cleared at the start of the search, kept by a failed search, confirmed by a second agreeing pass, replaced unconfirmed by a pass with another guard) and lists the windows in which a search can pass with the confirmed candidate's guard, which is the sent one. The stream starts two windows after the locking one. The lock window that the chip shows by its first symbol must be in that list, and every symbol after it is checked against that window. The acquisition runs send one more window for each window after which a lock is not yet certain.
- The inputs of the acquisition runs make nearly every search a clear pass, so the list normally holds window 1 alone.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - stimulus and checks
   * - test=workload
     - Full load at M = 16, 128-symbol windows and the fastest slot rate: 96 M photons/s with a random grid offset, acquisition and tracking on, the LLR link saturated, long enough for the ring's fill level to settle. Every symbol of the stream is checked. The run prints ``FIGURE llr_slots_per_cycle`` (at least 3.96, the specification's goal) and ``FIGURE photons_lost`` (0), and checks DROP_SYMBOLS and LINK_DROP at 0, LLR_WORDS against the words seen, and that the data slot holds the largest LLR in at least 95% of the symbols with signal. It gives the full-load activity for power and IR. Of the photons, 94.5% are signal, with the data slots dealt from a shuffled deck of all 16, so every acquisition window clearly passes the margin test.
   * - test=full_m64
     - The same at M = 64 and 256-symbol windows with 90% signal, where about six photons are in the fold during each symbol advance (96 M/s x 7 cycles x 8.68 ns), nearly all of them in data slots. The running set is applied again two symbols before a window boundary, and no photon may be lost at that load.
   * - test=partial
     - 10 M photons/s at M = 16 with tracking and the pacer, FREEZE from symbol 192 on, and photon gaps of 0.5, 1, 2 and 60 symbols and of 200 us. Frozen windows still close and are sent with the latest table. It gives the partial-load activity for power.
   * - test=idle
     - A configured session with clocks running and no photons for 25 us. No window closes, every counter and FILL stay at 0, no LLR word is sent, and CYCLE, FORMAT and the tracked period read back as configured. It gives the idle activity for power. After rst_n a short tracking session follows at P = 1000.3525 LSB, KP = 0 and KI = 12, with its photons well over 8 cycles apart. The bench folds and steps every photon by the specification's loop update and expects TRACK_P, TRACK_R, SYMBOL and PHOTONS to match bit for bit. Most of the photons are placed where e x R0 ends in 2^12 - 2 or 2^12 - 1, and the last two bring Racc to 0x8000 modulo 2^16, so a Racc step one unit off changes TRACK_R. A GAIN word then arrives among photons that enter the fold in consecutive cycles, and the bench replays the loop for every count of photons ahead of the word on the new gains: only the interface note's count (five on KP, five on KI) may give the read-back TRACK_P and TRACK_R. With the count one higher (the gains read in the update's own cycle) the run fails. A last session after rst_n takes the phase correction C past 2^22 LSB, where its two top bits first differ: at P = 4,095 LSB, KP = 1 and KI = 0, the bench places each of about 4,650 photons, 13 words apart, in a data slot where its own fold gives e of at least 0.45 slot, chasing the slot as the grid moves and going on to the next every 16 photons, so that C passes 2^22 LSB at about the 4,550th photon and ends near 4.29 x 10^6 LSB, within its saturation at 2^23 LSB. No photon may be late, PHOTONS must equal the words sent and SYMBOL the bench's N. With the fold's offset taking C's sign extension from bit 38 instead of bit 39, the last 99 photons fold about 2^24 LSB away and are late, and the run fails.
   * - test=exact
     - M = 32 at P = 230.765625 LSB with random idle words and the pacer. FIXED with a counting table makes every slot's LLR show its photon count, so every photon's symbol, slot and bin is checked, across a table change. A 100-symbol photon gap is followed by twelve photons placed 1/64 LSB after a slot boundary, which land in the right slot only if every pacer step is (S x Pq) >> 4. Then Poisson photons with estimated windows, WINDOWS, and TABLE of the last window against the specification's flux estimate. A FIXED window between an estimated window and an empty one must leave the latest table (LLRs of the empty window and TABLE) at the estimated window's. Last, 65,535 rollover words bring the epoch to 0xFFFF with symbol 0 at 0xFF_FFFF_D7FF, and the photons across the wrap of the 40-bit time must fold normally with RANGE clear.
   * - test=config
     - FORMAT and APPLY inside a window followed by a shadow write that must not count, two APPLYs with the second a few photons before the swap, refused sets (M code 3, window code 3, P below the smallest period) with REFUSED, live writes of CONTROL (FIXED), TABLE, GAIN and CYCLE, and a change of M, P and ORIGIN behind a photon gap that the pacer closes. Every window is checked under its own settings, and LATE stays at 0. Then, with PACER clear, a set of M = 64 and 256-symbol windows is applied in window 0 of an M = 32 session, and the next photon crosses two boundaries of the old length: window 1 must hold symbols 128 to 383 at eight words a symbol.
   * - test=overflow
     - 512-symbol windows at P = 880 LSB with full-rate events, then a set at the fastest slot rate, so the event ring overflows. DROP_SYMBOLS and DROP_EVENTS match the symbols that arrive without their events, OVERFLOW is set, FILL returns to 0, and the stream keeps every symbol in place, empty or dropped.
   * - test=resets
     - rst_n alone in mid-traffic with words before READY discarded, trst_n alone in mid-traffic followed at once by a TAP access, tag_clk stopped, rst_n alone at its minimum length at a random point, trst_n at its minimum length inside a register read, both together at their minimum length, and rst_n swept across a link FIFO write against both clocks. A short session after each is checked slot by slot.
   * - test=mbist
     - The TAP (IDCODE after Test-Logic-Reset, BYPASS and unlisted codes, tdo released outside Shift-IR and Shift-DR) and MBIST through it: the configuration kept over a run, a run with tag_clk stopped, trst_n and a second MBIST_START during the March, traffic after the run, rst_n alone after MBIST followed by traffic, rst_n during a run, which leaves MBIST_DONE at 0, and MBIST_START in mid-traffic. The last word with llr_sof must leave within 20 core cycles of that MBIST_START's Update-DR. From 2 us after it to the end of the run the LLR link must carry no word and must not stop inside a symbol, and the session after the run is checked slot by slot. Then one read bit of a random macro and port is held at a random value for a whole run, which must set MBIST_FAIL and that macro's bit alone in MBIST_MAP, and a clean run after it must clear both. rst_n during a run with TCK stopped since MBIST_START must start no new run: READY within 560 cycles, a configuration word sent then is taken, MBIST_DONE stays 0, and the TAP reads a register once TCK runs again. Last, MBIST_START lands while the expander sends a window, in the core cycle at which the run cuts an event bank read, and LATE must stay 0.
   * - test=acquire
     - M = 32 and 256-symbol windows at P = 230 LSB and 60 M photons/s, 4.2 signal photons per pulse, with the data slots dealt from a shuffled deck of all 32, a random grid offset and a drift of 4 ppm per 768 symbols. ACQ_RESULT reads 0 after rst_n, before any acquisition, and again after an rst_n that follows one. ACQ_RESULT gives the slot after the guard gap and the peak bin, LOCKED is set, the stream starts with the window two after the locking one, and the tracked period follows the drift. A window without pulses in the last data slot, whose smallest guard sum starts one slot early, must fail the margin test (LOCKED clear, ACQ_RESULT kept, nothing expanded), and the two clean windows after it must lock on the sent grid. Then twenty photons at 0.95 of a slot with TRACK and ACQUIRE set, while the search runs: TRACK_P must still read the set's period. Last, full load at M = 16 with TRACK, ACQUIRE and the start-up gains (GAIN 0x00C6), 90% signal and the pulses first at 0.95 of a slot of the chip's grid, must give the output on the sent slot grid.
   * - test=gap
     - M = 16, 256-symbol windows at the fastest slot rate, tracking and the pacer at 50 M photons/s, with a 40 us photon gap. All 2,304 symbols are checked, those of the gap included. Then, with PACER clear, a photon in the last symbol of a window closes the window before it, a photon 1, 120 or 300 words later closes its own, and 24 photons follow in consecutive words: LINK_DROP stays 0 and every photon's symbol is checked. Last, one photon closes a window with a pass and the eight empty windows after it, 40 photons follow in consecutive words and TABLE changes inside the photon's window: LINK_DROP and LATE stay 0 and every window leaves with its own table.
   * - test=histogram
     - Windows planned so that each holds D = 4 Gs + Ds photons, at LLR scale 7, where one count more or less anywhere changes llr[0] of every empty slot. Bursts on one word at the end of a window, a photon held past its window's close (LATE = 1), and rst_n during the estimator's pass, followed by a new session whose windows must give the expected estimates. Then 64 short sessions sweep rst_n, one core cycle apart, across the table of a window that the sweep cuts. Each session's first window is planned at scale 0, where llr[1] and llr[2] depend on A, and must estimate exactly, so a state that one cut leaves behind shows in the next session.

Directed checks
~~~~~~~~~~~~~~~

Some phases of the runs above each pin one rule with a planned input and a failing line of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 36 26 20

   * - check
     - drive
     - expect
     - rule
   * - acquire contrast (test=acquire)
     - M = 16, P = 1200 LSB, ACQUIRE alone. Two windows with slot sums 12 at slots 3 and 8, 1 at slot 5 and 1 at every odd slot from 9 to 1, so the smallest guard sum (1) lies at slots 4 to 7 of the data and the true gap sums to 2. The margin test passes there, the contrast test does not (X = 27, V = 47).
     - LOCKED and LLR_ON clear and ACQ_RESULT 0 after each search
     - specification, Acquisition search (contrast test)
   * - acquire confirm (test=acquire)
     - The same settings. Clean windows with 12 photons in every data slot at bin 3 and the gap at slots 16 to 19 (g = 16) or 1 to 4 (g = 1), in the order 16, 1, 1, 16, 1, 1, then a window with the slot sums of acquire contrast, then 1.
     - LOCKED clear and ACQ_RESULT 0 after windows 0 to 6, LOCKED set and ACQ_RESULT 0x0301 after window 7. The first pass, a second agreeing pass and a pass that differs never lock, and the failed search in window 6 keeps the confirmation of windows 4 and 5.
     - specification, Acquisition search (lock on three passing searches that agree on g)
   * - acquire bound (test=acquire)
     - The same settings. Three clean windows with the gap at slots 16 to 19 (no photon), 9 photons at bin 3 in slots 15 and 0 beside it and 12 in every other data slot, so L = R = 9 over a variance of 9 (81 lies between 8 x 9 and 9 x 9).
     - LOCKED clear and ACQ_RESULT 0 after windows 0 and 1, LOCKED set and ACQ_RESULT 0x0310 after window 2
     - specification, Acquisition search (neighbour test at 8 times the variance)
   * - photons behind a set load (test=config)
     - M = 32, 128-symbol windows, P = 0x1F4E_99EC, FIXED with a counting table. FORMAT 0x0002, PERIOD 0x146E_A400 and APPLY about 105 words before a photon in slot 1 of symbol 128, then 40 photons in consecutive words in slot 2 and the odd slots 3 to 79 of the new grid.
     - every slot of symbol 128 shows its count under the new set, all symbols checked, LATE and LINK_DROP 0
     - interface, Windows (a set loads at the first boundary that a photon crosses)
   * - pacer start (test=exact)
     - 65,535 rollover words after rst_n, so the 40-bit time lies above 2^39 LSB. M = 16, P = 880 LSB, ENABLE, FIXED and PACER, ORIGIN about 22 us after APPLY, Poisson photons from ORIGIN on.
     - SYMBOL and WINDOWS 0 before the first photon, LATE 0, every symbol with its photons
     - interface, Windows (the pacer's estimate starts with a photon or rollover word)
   * - rollover at the 40-bit wrap (test=exact)
     - The same session. CYCLE 0 from symbol 380, a gap to the end of epoch 0xFFFF, then the rollover word to epoch 0.
     - SYMBOL within one of the new epoch's start less 16,384 LSB, WINDOWS up to it, the windows of the gap expanded
     - interface, Windows (a rollover word moves an earlier estimate, modulo 2^44)

test=mbist also closes three empty windows of 256 symbols at M = 64 at once behind a photon gap and starts MBIST while the expander sends them. The expander needs no event reads for empty windows, and before the fix it kept sending LLR words through the whole run (about 5,000 words after the first 2 us), and the clear at the end of the run could stop the link inside a symbol. The run now checks that the last word with llr_sof leaves within 20 core cycles of the Update-DR that starts MBIST, that no word follows, and that rollover words discarded during the run are left out of the epoch. The same case also stands alone as test=mbist_expand, outside the sign-off list. Two more runs outside the list serve the placement of phases of test=mbist and test=acquire: test=mbist_late sweeps MBIST_START over 240 core cycles around the first reads of a window, and test=acquire_tracking runs the full-load acquisition with TRACK alone (plusargs track_case and track_window).

Macro model
~~~~~~~~~~~

The testbench brings its own model of the SRAM macro (tb/sram_macro_model.sv), which signoff/bulkhead.toml names under ``[[macro]]``, so that sign-off uses it in place of the kit's in every simulation of the bench: RTL, coverage, mutants and both netlists. It wraps the kit's functional array model and adds the two checks that the design review (Bulkhead-PPM design review) asks for in DR-6.

- Hand-over. Each port of every macro is sampled in the middle of each clock cycle. Where BIST_EN differs between two samples, MEN and BIST_MEN must be low in both, which is the idle cycle on each side that the kit's datasheet of the macro requires (RM_IHPSG13_2P_512x32_c2_bm_bist datasheet, section Operation Tables). Every run fails on a violation. A change across an rst_n fall is not judged, because rst_n clears BIST_EN and BIST_MEN together. test=mbist expects 32 changes in its first run (eight macros, two ports, entry and exit).
- Stuck bit. While test=mbist asks for it through a variable of the bench's package, one bit of one port's read data is held at 0 or 1. All other runs see the kit's array unchanged.

A model finds its MBIST_MAP bit from its instance name (u_hist0 to u_event5), which the netlists keep as a flat name, and test=mbist requires all eight bits to be claimed. Each check was seen to fail once, in bench runs on planted faults when the model was added (commit 7d0e1af, outside the numbered runs). With BIST_EN set one cycle later in a copy of the sequencer, so that it rises with BIST_MEN, test=mbist flags port A of every macro in each of its seven runs (56 changes). With BIST_EN cleared together with the last read, it flags port B in the six runs that end normally (48). Without the stuck bit, the stuck-bit run reads MBIST_STATUS 0x001 and fails its three checks.

Model checks
------------

``make model`` runs two long checks of the reference model outside CI.

- R x P drift. The loop update of Pq and Racc at the RTL's widths, with the renewal at every window close, runs for 10\ :sup:`10` updates with the early-late error uniform over its 16 bits (the worst case, a background photon) at KI = 12 and the fastest slot rate, and \|R x Pq / 2\ :sup:`60` - 1\| must stay below 1e-4 in every window.
- Ring fill. One second of the full-load workload at M = 16, symbol by symbol with Poisson event counts, runs through the expander's link rate. The check fails when the fill passes 6,080 events (6,144 less the 64 kept free by the admission rule) or more than four closed windows wait.

The model note gives the run times and the figures of the last run, and it also holds the model's own tests, which ``make model`` runs first.

Gate-level simulation, coverage and mutants
-------------------------------------------

Sign-off's gatesim check runs the bench on the synthesized and on the final netlist, from three random start states and from all ones, with the bench's SRAM model and the kit's pad models. test=mbist on the final netlist is the simulation in which MBIST and the test access port must pass.

Coverage must reach 90% of the RTL's lines and branches, or 85% of the toggles of emitted Verilog. The mutant check plants 30 mutants over all modules, of which 85% must be caught, and 20 more in control logic, of which 70% must be caught. CI runs ``signoff run --only lock,design,bench`` on every landing, with mutants from the first landing whose bench passes and coverage from RTL freeze on. A surviving mutant gets a better test.

Surviving mutants
-----------------

An earlier draw of the mutant check, before run 006 and in no run record, left seven survivors over all modules and five in control logic. The stronger runs in the table catch four of them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - place and change
     - behaviour it breaks
     - run that catches it
   * - slot_tracker.sv, period5: bit 4 of Pq stuck at 1 in ``5 x Pq``
     - the pacer's step ``B = B + ((S x Pq) >> 4)``, too large by 2^-12 LSB at M = 16
     - test=exact, photons 1/64 LSB after a slot boundary behind a pacer gap
   * - flux_estimator.sv, table_step: ``dividing`` stuck at 1 in ``dividing & (div_count == 37)``
     - after rst_n in the last cycle of a divide, the next table is sent before its divide ends
     - test=histogram, rst_n swept across the table
   * - slot_tracker.sv, period_kept: ``started`` inverted
     - a set with the running period waits for a new divide at the boundary, and the link FIFO overflows at full load
     - test=full_m64, the running set applied again before a boundary
   * - slot_tracker.sv, ``s4_error_reciprocal_carry[1]`` stuck at 1
     - 2 is added to e x R0 before the shift by KI, so Racc steps one unit too far after a photon whose e x R0 ends in 2^KI - 2 or 2^KI - 1
     - test=idle, the loop read-back with Racc brought to 0x8000 modulo 2^16

One more fault, outside the check's draws, passed every run up to commit 8d9c30e: slot_tracker.sv, the fold's offset with C sign-extended from bit 38 instead of bit 39 (``{{18{phase[38]}}, phase}``). The two bits differ only when C is at least 2^22 LSB in size, which no run reached. test=idle's phase reach takes C past 2^22 LSB and catches it: the bench built with that line changed fails with 99 photons late, PHOTONS 4,552 against 4,651 words sent and SYMBOL 19 against 20, and passes on the RTL (commit 112a245, the bench built as sign-off builds it and run by hand with +test=idle). Two probes of the same kind, built and run the same way: C's sign extension from bit 38 in the range check (``range_sum``) fails test=idle too (RANGE set, SYMBOL 128 against 20, one window closed), but C's sign extension from bit 38 in the pacer's target (``phase_wide``) passes test=idle, exact, workload, gap and config. No run turns PACER on while C is past 2^22 LSB, so the pacer's target with so large a C is untested.

With the last of the four in the table, the Racc step carry, the draw over all modules reached its bar in run 007's sign-off (26 of 30 caught, 1 more proved equivalent), with 16 of 20 caught in control logic. Run 009's sign-off gave the same (86.7% and 80%). Runs 013, 016 and 017 passed the mutant check; the draw of runs 016 and 017 caught 26 of the 30 mutants that can be caught (86.7%, 1 more equivalent) and 17 of 20 in control logic (85.0%). The draw on the RTL of commit 3a678d6 (``signoff run --only mutants`` on a clone of it, eight threads) caught 26 of the 30 that can be caught (86.7%, 2 more proved equivalent) and 17 of 20 in control logic (85%). The same draw on commit 112a245 (``signoff run --only bench,coverage,mutants``, twelve threads) caught 26 of 30 (86.7%, 2 more proved equivalent) and 17 of 20 in control logic (85.0%), with the same seven survivors; it holds no mutant of the offset's sign extension. Its survivors are the expander's late events (in both draws), the clock request of histogram copy 1, the link's running synchronizer, the load step of the contrast flag, the close count above 256 and the expander's push after the BIST clear. The others below come from earlier draws. They change nothing that the pins show within a short run, or nothing that the specification fixes, and each is given with its reason.

Ring queue flag without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

event_buffer.sv, ``queue_has_table`` is never reset. Every push writes the flag of the entry that it fills, and the flag is read only for entries below the queue count, which were all filled by a push after the reset. The flag's reset value is therefore never read.

Expander late events
~~~~~~~~~~~~~~~~~~~~

bulkhead_core.sv, ``expander_late`` stuck at 0 in ``expander_late | queue_late``, and in control logic llr_expander.sv, the ``late_now`` set after ``used[j] = 1'b1`` stuck at 0. Both lose only the LATE count of an event whose symbol lies behind the expander's. With legal traffic the ring holds every window's events in symbol order. Tags do not decrease, B moves forward in exact steps, and within the loop latency of 8 cycles at most 8 photons move C, each by at most a quarter slot (KP of 1 or more, error of at most half a slot), which is less than the G guard slots between the data slots of two symbols. Guard-slot photons do not move C, and the acquisition's grid move falls in a window that is not expanded. No stimulus within the interface note reaches this path.

Histogram copy 1 clock request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

symbol_folder.sv, ``est_busy`` stuck at 1 in ``est_busy & ~active`` of ``hist1_clk_en``. Copy 1 is then clocked in every cycle in which copy 0 takes photons. Its valid flags stay 0 in those cycles, its data registers are loaded again before they are used, and the macro sees MEN low. Only power changes.

Link running synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~

sync_2ff.sv in link_rx, ``u_running_sync.stage1`` stuck at 1. The link FIFO's write pointers are then not cleared during a link reset, and the write side becomes alive one tag_clk edge after the link domain leaves reset instead of three. The read side follows the write pointer while it is closed, so no word is lost or repeated. READY can rise two tag_clk periods earlier, and only when tag_clk restarts after the histogram clear has finished. After such a restart the interface note (section Resets) fixes only the earliest point, the second tag_clk edge, before which the link accepts no word. Its bound of 560 core cycles holds for rst_n with both clocks running, where the clear ends last and READY is the same in both versions. The note gives no exact time for the first word after a restart, so we add no check that would need one.

Contrast flag load step
~~~~~~~~~~~~~~~~~~~~~~~

flux_estimator.sv, the load of ``contrast_positive`` at step 1 of the contrast test inverted, so that the flag is loaded at every other step of a running test instead. The flag is the sign test of X = T - 5 Gs, whose operands ``contrast_total`` and ``contrast_five`` are registered at step 0 and held to step 19, and it is read only at step 19. Loaded at steps 2 to 18, it holds the same value at step 19 as when loaded at step 1, so the verdict ``contrast_pass`` is the same in every search. The mutant check did not decide it equivalent within its proof budget; by this reasoning no stimulus tells the two apart.

Close count above 256
~~~~~~~~~~~~~~~~~~~~~

In control logic, slot_tracker.sv, bit 8 of ``close_count - 24'd1`` stuck at 0. This matters only when one photon closes more than 256 windows. The range check limits a photon to 2^24 LSB after the reference, which is at most 31 windows of 128 symbols at M = 16 and the smallest period.

March port of element 1
~~~~~~~~~~~~~~~~~~~~~~~

In control logic, mbist_seq.sv, ``element == 3'd1`` stuck at 0 in ``bist_port``. The writes of March element 1 then use port A instead of port B. Both ports reach the same array in the macro model, so a run on fault-free macros still passes. A fault of one port, such as the stuck read bit that test=mbist plants, fails the macro in both versions, because each port still takes the writes of other elements, so MBIST_MAP does not tell them apart.

Guard search compare registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In an earlier draw in control logic, flux_estimator.sv, ``push`` stuck at 1 as the condition that loads ``check_first`` and ``check_start``. The two registers are then loaded in every cycle, but they are read only in the cycle after a push, when both versions hold the values of that push.

Expander push after the BIST clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In control logic, llr_expander.sv, ``u_link.clear`` stuck at 0 as the condition of ``push_valid <= 1'b0``. The post-BIST clear then leaves the last push of the expander pending. That push could exist at the clear only if the expander were still sending at the end of a run. The expander stops at MBIST_START and every run lasts 10,246 cycles, so push_valid is 0 at every clear.

Timing and layout
-----------------

- Sign-off timing in every mode (func, shift, mbist, jtag) at the slow and fast corners, with extracted parasitics and 5% OCV: setup, hold, port budgets, skew at the port registers, slew, capacitance and fanout.
- ``signoff run --early`` in CI on the placed database, for the constraints and taps of every mode.
- The floorplan check (``make check-floorplan``) in CI holds the placed design and the flow's settings to the floorplan note: utilization, the keep-out's blockages, pin sides, macro orientation and pin edges, channel widths, scan chains and their ports, and the routing layers.
- The CI flow through global placement fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.

Our own checks
--------------

Sign-off does not measure the following, so short scripts of the project do. Until one passes on the final database it stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - check
     - what it measures
     - bar
   * - scan shift
     - A simulation of the final netlist with test_mode and scan_en at 1 that shifts a pattern through every chain, from tag_data[k] to llr_data[k], at 20 MHz.
     - every chain returns the pattern after its own length
   * - four-state reset
     - A short Icarus simulation of the final netlist from an unknown state through rst_n and trst_n. No control output (llr_valid, llr_sof, llr_clk, the tdo enable, and each macro's MEN, BIST_EN and clock gate enable) may be unknown after reset.
     - no X
   * - clock gating share
     - Flops behind an sg13g2_slgcp_1 over all flops of the final netlist.
     - at least 90%
   * - workload power
     - Power of the final netlist with its parasitics on the activity of test=workload, test=partial and test=idle, with the SRAM deselects checked in each. Every net's activity comes from the bench run on the final netlist (Verilator, standard-cell models generated from the Liberty, SAIF over the workload's window). At least 99% of pins must be annotated.
     - idle standard-cell power at most 15% of full load's, partial at most 40% of full load
   * - IR at 1.25 times
     - Static drop per rail for each of the three workloads, scaled by 1.25.
     - at most 2%
   * - TM2.bR spacing
     - TopMetal2 lines wider than 5 um that run beside another for over 50 um, in straps and rings too, measured on the final layout.
     - at least 5 um apart
   * - utilization
     - Standard cells and macros over the core less the keep-out, at the floorplan.
     - 52% at the start
   * - clock skew and insertion
     - Insertion delay and skew of each clock and branch at each corner and mode: the tag_clk capture branch, the slot-loop branch, each histogram branch and the LLR branch.
     - core_clk skew at most 0.40 ns across every register at slow on the extracted final database, and tag_clk capture insertion within the hold window of the floorplan note (0.6 ns)
   * - clock-path slew
     - If the SDC sets a maximum transition on clock paths, the slew at every pin of every clock tree (buffers, gates, muxes and clock pins) at each corner and mode.
     - at most the SDC's limit, and clock-pin slew at most 150 ps at typical
   * - floorplan check
     - As above, on the final database as well as in CI.
     - as the floorplan note gives

Run 017's final database, the release 1.0 database, fails two of these targets:

=================== ============================ ======================================================
target              bar                          run 017
=================== ============================ ======================================================
core_clk skew       0.40 ns at slow              0.587 ns with sign-off's extraction (check-clocks);
                                                 0.365 ns at typical, 0.302 ns at fast
clock-pin slew      150 ps at typical            350 ps at 199 of 8,124 pins (sign-off's clocks check)
=================== ============================ ======================================================

The others pass on run 017's final database: the scan shift (24 chains, 8,124 flops, 756 cycles), the four-state reset, clock gating (98.3%), the idle power (12.5% against 15%), the partial-load power (39.4% against 40%, which run 013 missed at 40.5%), the IR drop (VDD 0.319%, VSS 0.266% at 1.25 times full load), TM2.bR (256 TopMetal2 shapes wider than 5 um), the tag capture branch (0.372 ns below the pad) and the floorplan check (utilization 60.4%).

Flat timing across a hierarchy does not apply, because the chip is one level.

The design review (Bulkhead-PPM design review) names, for each of its findings, the run above that covers it.
