Bulkhead-PPM design review
==========================

Bulkhead-PPM folds photon time tags onto a tracked slot grid, counts them into ping-pong histograms, estimates the flux and writes a 3-bit LLR for every data slot to the decoder link. Before design work started, the plan was reviewed by reading only. Concrete cases were worked through it, its budgets were recomputed, and only faults that could be shown with a failing case were kept. The plan was then fixed. The interface note (Bulkhead-PPM interface) and the specification give the design as fixed, and they take precedence over this table wherever a detail has moved since.

The last column names the run that covers each finding: a bench run (``test=NAME``), the model checks (``make model``), sign-off timing in a named mode, ``signoff run --early``, or the floorplan check (``make check-floorplan``). The verification plan (Bulkhead-PPM verification plan) says what each of them checks.

Plan review
-----------

DR-1 to DR-10 are serious and DR-11 to DR-15 are minor.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At M = 64 and full load about six photons are in the fold while a symbol advance is in flight (96 M/s x 7 cycles x 8.68 ns), about five of them in data slots, and each sees an offset of 80 to 115 slots. At M = 16 and 10 M photons/s the mean gap of 100 ns is 2.9 symbols of 34.7 ns, so most photons land two or more symbols past the reference. A gap over 8.4 us (2\ :sup:`20` LSB) wrapped the planned 20-bit offset and put the photon into the wrong symbol.
     - serious
     - The fold computes each photon's absolute symbol number, and the reference advances only by a positive difference, so photons in flight never advance it twice. The offset covers -2\ :sup:`23` to 2\ :sup:`24` LSB. A photon beyond it is dropped, sets RANGE and restarts the grid on its own tag (the interface note, section Windows).
     - test=partial, test=full_m64
   * - DR-2
     - At full load the data-slot rate equals the link's 4 slots per core cycle. At M = 16 one lost cycle at each symbol change gives 16 slots in 5 cycles, 3.2 slots per cycle. Poisson bursts of nine or more events in a symbol add 0.1 to 0.2 M lost cycles a second. Either way the event ring overflows within tens of milliseconds.
     - serious
     - Counting is decoupled from emission by a queue of counted symbols. The count stage prefetches the next window's first event words, and a FIFO of a few link words sits before the transmitter, so no cycle is lost at a symbol, bank or window change. LANES goes above 4 where the cell count allows.
     - test=workload, test=full_m64
   * - DR-3
     - With one LLR table, the table of window k+1 was written at (k+2)W + Te while the expander was still emitting the end of window k, so the last symbols of every window took the next window's table.
     - serious
     - Every closed window is queued with its own table, and the expander uses the table of the window that it emits (see also DR-18).
     - test=histogram
   * - DR-4
     - From an all-ones state after rst_n, every histogram count read 0xFFFF and saturated, so the first two windows gave flat estimates and a random acquisition result. An rst_n during the estimator's pass left old counts in half of a copy.
     - serious
     - After rst_n and after every MBIST run both copies are cleared through port B in 512 cycles, and the event ring, window queue and tables are reset before READY rises. LLR output stays invalid until the first expanded window.
     - test=histogram (rst_n during a pass), gate-level runs from all ones
   * - DR-5
     - M changed from 64 to 16 at symbol 100 of a window left words 80 to 319 uncleared, put data slots into the words of the old guard slots and moved the reference by 80-slot symbols. At M = 64 a window shortened from 512 to 128 symbols at symbol 200 waited for its counter to wrap and closed at symbol 640 (89 us), longer than the ring holds at full load.
     - serious
     - P, M and the window length load as one set from shadow registers after APPLY, at a window boundary, once the histogram pipeline is empty. The crossing photon and the words behind it then fold again under the new set from a replay buffer. A change of M or P restarts acquisition. Every pass clears words 0 to 319 whatever M is, and a window closes on a greater-or-equal compare.
     - test=config
   * - DR-6
     - On a tester the tag link is idle, and with BIST_CLK behind the unit clock gates the macros saw no clock edge during MBIST. BIST_EN held in the TAP stayed set after rst_n alone, which made every functional access a no-operation. trst_n during a March changed BIST_EN while BIST_MEN was high.
     - serious
     - BIST_EN is a core_clk register of the sequencer, set from a synchronized TAP request and cleared by rst_n. It changes only with MEN and BIST_MEN low for one cycle on each side, as the kit's datasheet of the macro requires (RM_IHPSG13_2P_512x32_c2_bm_bist datasheet, section Operation Tables), and every macro clock gate is enabled while MBIST is active. trst_n does not affect a run.
     - test=mbist with a stuck read bit, and the hand-over check of the bench's SRAM model in every run, both also under signoff gatesim on the synthesized and final netlists
   * - DR-7
     - P and R take the same relative step in the loop, which leaves R x P off by the square of the step plus rounding, and nothing pulls it back. With R truncated to 24 bits the error reached half a bin at slot 79 (7.9e-4 relative) after about 0.3 ms of tracking.
     - serious
     - R is held in a 50-bit accumulator, 16 bits beyond the 34-bit operand, and rounded. At every window close a serial divide outside the loop recomputes it from P and adds the correction, so that the steps taken during the divide are kept, and KI must be 12 or more (the specification, section Loop update).
     - make model (\|R x P - 1\| below 1e-4 over 10\ :sup:`10` updates)
   * - DR-8
     - Tag data is valid from 4.7 to 11.2 ns after the tag_clk edge at the pads. One balanced tag_clk tree for the 26 capture registers and the FIFO write side needs about four levels and 1.2 ns of insertion, which fails hold by about 0.3 ns at the slow corner. Timing the ports against the mean clock arrival would have hidden the miss.
     - serious
     - The capture registers sit at their pads on a branch of at most two levels and are timed against the tag_clk pin. A fixed delay on the data inputs centres the window if needed. The FIFO write side has its own branch.
     - signoff timing, func hold at slow and fast on the tag ports: met on run 017's final database, whose func hold miss is at one LLR output only. The capture branch is 0.372 ns below the pad against 0.6 ns (check-clocks, run 017). Run 007's tag_data[5] setup miss (-1.318 ns, through delay cells of its first ECO round) is no longer in the pending list.
   * - DR-9
     - A launch at the middle of the llr_clk period leaves 8.68 - 7.0 - 0.52 = 1.16 ns for the difference between data and clock delay. The output pads into 10 pF alone differ by 0.4 ns (30 mA) to 0.9 ns (4 mA) with OCV, before register spread and the route from the middle of the core.
     - serious
     - The output registers and the llr_clk divider sit beside the east pads on one short core_clk branch. Data launch on the edge at which llr_clk rises, with a fixed delay sized for hold at the fast corner, which leaves 17.36 - 7.0 - 0.52 = 9.84 ns less that delay for setup. All LLR pads, llr_clk included, are sg13g2_IOPadOut16mA (Bulkhead-PPM pinout), and their outside pins are listed under ``[[timing.macro_pin]]`` for the 10 pF load. The fixed delay was sized for a 30 mA pad and not recomputed for the 16 mA pad (the floorplan note, section llr_clk).
     - signoff timing, func setup and hold on the LLR ports at slow and fast, and port skew. Open: run 017's final database misses output hold by -0.025 ns at fast at llr_data[17] in the func and mbist modes (run 016: -0.027 ns), and its record does not give port skew. The cause is found: the tree stage's repairs took the delay chains of bits 12 to 23 down to buffers against setup misses that only the flow's two-corner session shows; sign-off's way, run 016's LLR outputs keep +6.16 to +7.25 ns of setup at slow (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and the antenna net'). The flow's SDC leaves that setup to sign-off after run 017, which no full run has used yet. Run 009's final database: setup +4.582 ns, hold +0.470 ns (the integration notes, section Port timing).
   * - DR-10
     - TDO is launched on the falling edge of tck. With its 50 ns output delay taken against the rising edge, the budget was 100 - 50 - 50 - 3.0 ns less the path delay, about -6.9 ns of slack in jtag mode.
     - serious
     - The half-period output delay is given against the falling launch edge, with its reason in the SDC, which leaves 47 ns less the path delay.
     - signoff timing, jtag setup at slow on tdo: met on run 017's final database, whose setup misses are in the func and mbist modes only. The tdo slack is not in run 017's record. Run 009's final database: +38.992 ns (the integration notes, section Port timing).
   * - DR-11
     - In the mbist and jtag modes the registers of a stopped clock had neither a clock nor a held value, so the constrained and crossings checks failed.
     - minor
     - Case analysis of 0 on the stopped clock ports (tag_clk in mbist, core_clk and tag_clk in jtag), each with a comment that gives its reason.
     - signoff --early, every mode
   * - DR-12
     - The old copy's last two read-modify-writes land at the ends of the swap cycle and the cycle after it, on top of the estimator's first reads and clears. A 16-symbol window at M = 64 lasts 2.2 us at the fastest slot rate, less than the 320-word pass and its table (3.4 us).
     - minor
     - The pass starts three cycles after the swap, after the last write. FORMAT offers only 128, 256 and 512 symbols and a set with P below 217.016 LSB is refused, so no window is shorter than 4.44 us.
     - test=histogram
   * - DR-13
     - The SRAM data inputs need 1.03 to 1.09 ns of hold at the slow corner. That is about one delay cell for each of some 1,170 driven macro pins, and no line of the cell budget held them.
     - minor
     - A budget line of about 1,200 delay cells, and room for them at the pin edges (the floorplan note, section Macro rows).
     - signoff timing, hold at slow and fast on every SRAM input: met on run 017's final database, whose hold misses are at one LLR output and one TAP-to-register path in the shift mode. Run 013's final database had missed by -0.026, -0.036 and -0.044 ns at slow, typical and fast at one or two SRAM data inputs (u_core.u_events.bank_a_din[13] to u_core.u_event2.u_macro/A_DIN[13]), and run 007's had met it (+0.042 ns at slow).
   * - DR-14
     - An expander that walks events skips a symbol that has none (no photon, or all its events dropped by a full ring), so every later symbol reaches the decoder one place early.
     - minor
     - The expander walks every symbol number of a window, with or without events.
     - test=overflow
   * - DR-15
     - Two macro strips of 685.49 um and three channels of 40, 100 and 40 um need 1,550.98 um against a planned core width of 1,550 um. Row 4 must also stay clear of the 300 um keep-out in the east column.
     - minor
     - The macro rows set the core width (1,552.8 um on the site grid, with a middle channel of 101 um), and 52% utilization sets its height. Band D is at least the keep-out plus a 40 um halo, so row 4 ends at least 40 um below the keep-out, and the floorplan script stops if it would not (the floorplan note, sections Core outline and Macro rows).
     - floorplan check

Second reading
--------------

A second reading of the fixed plan worked six more cases through it. Each is settled by the interface note or the specification as written, except DR-19, which stays open. DR-21's fix stands in the specification, but its timing is open in run 017.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - ID
     - Failing case
     - Severity
     - How it is settled
     - Covered by
   * - DR-16
     - At M = 16 and the full slot rate a symbol lasts 34.7 ns and a 256-symbol window 8.9 us. During a 40 us photon gap the reference does not move, so no window closes for 4.5 window times, the LLR stream stops, and the next photon carries the reference across four window ends at once.
     - serious
     - With PACER set the tracker advances the reference by one symbol without a photon once its estimate of the present time passes the next symbol's start by 16,384 LSB (131 ns). Windows close during the gap and are expanded with the latest table (the interface note, section Windows). The pacer can advance one symbol per cycle, and the fastest symbol lasts four cycles. It waits for an estimate set by a photon or a rollover word since the start.
     - test=gap
   * - DR-17
     - After APPLY changes M from 64 to 16 at a window boundary, the window before it may still be in the estimator's pass or waiting in the ring. Read with the new M, it would be estimated with 20-slot symbols and expanded as 2 link words per symbol instead of 8.
     - serious
     - Each closed window is queued with its own M, length, event end pointer and LLR table. The estimator and the expander use only these stored values, so a new set never changes a closed window (the interface note, section Windows).
     - test=config
   * - DR-18
     - With two tables chosen by window parity, the estimator waits while the expander still reads the table that it would write. At full load the expander lags by a window plus 3.4 us, so the wait can run past the next swap, and the folder then writes into a copy that the pass has not cleared.
     - serious
     - There is one table per queued window, so the estimator never waits. The copies swap only after a window that received photons. A photon that closes a window with a pass, W/8 or more symbols into its own window, freezes that window, so two passes start at least 7/8 of a window apart. 7/8 of the shortest window (128 symbols at M = 16 and P = 217.016 LSB, 447 cycles) is longer than a pass and its table (390 cycles, 3.4 us), so every pass ends before its copy becomes active again (the specification, section Window sizes).
     - test=histogram, test=config
   * - DR-19
     - The 300 x 300 um keep-out at the core's northeast corner is reserved for the process monitor that wafer test reads on every part, but the monitor is never placed or connected, and metal fill could cover its area.
     - serious
     - The keep-out is blocked for cells, signal routing, the power grid and fill on every layer. The monitor's layout, its probing and its supply details are not available to the project, so it is not placed. The item stays open, because wafer test needs the monitor.
     - floorplan check (keep-out only); open
   * - DR-20
     - With the histograms frozen at partial load no estimate forms, so the events of every window wait for a table that never comes. At 10 M photons/s about 8 M events a second fill the 6,144-entry ring in under 1 ms.
     - serious
     - FREEZE is defined. It takes effect at a window's start, windows still close, and each frozen window is released to the expander with the latest table (the interface note, section Windows).
     - test=partial
   * - DR-21
     - The one-cycle loop update advanced the reference by (n - N) whole symbols. That is a multiply of a signed symbol count of up to 13 bits (3,866 symbols of 4,340 LSB in the 2\ :sup:`24` LSB range at M = 16) by a symbol period of up to 39 bits, and an add into the 56-bit B, in the same 8.68 ns cycle as the phase step. No stage was budgeted for it.
     - serious
     - The photon's symbol start Bs is computed in stages 5 and 6 of the fold, and the update only selects Bs and adds the phase step (the specification, sections Fold and Loop update).
     - test=exact, which passes in run 017. Signoff timing of the slot loop is open: run 017's final database misses func setup by -0.257 ns at slow on u_core.u_tracker.symbol[1] to ref_start[37] (4 endpoints, TNS -0.359 ns), in the tracker, whose cones the placer put on both sides of a macro row (run 016: -0.796 ns at the s2 adder, before the electrical repair on global-route parasitics).

Post-freeze clock structure
---------------------------

The core_clk tree was changed after RTL freeze, and that change has not had a review of its own yet. The row below records it as open.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - The plan puts one clock gate per unit near the root (the floorplan note, section core_clk). After RTL freeze, every gate with more than 96 sinks is cloned toward its registers (87 gates and 76 clones in run 013), and each gated branch is raised to the latest one by a chain of sg13g2_buf_2 in front of its gate (1,495 stages in run 013's tree stage and 84 more after setup repair, 1,579 in all). Where hold repair gives up, delay cells go on the data pin (``mend_hold`` in flow/load.tcl, 5 cells in run 013). The chain stages run ungated in front of the gates, so they toggle at idle and partial load. The branches are balanced on placement parasitics, and the extracted insertion differs from that estimate by 0.092 ns per register (spread, run 013).
     - serious
     - Delay cells for the bulk of each chain (commit 7d9f6cd, runs 016 and 017: 118 delay cells and 832 sg13g2_buf_2 stages). Leaf nets split at 200 um took the slow clock pins over 150 ps from 542 to 314 in a trial but raised the skew to 0.616 ns, since only the split leaves gain a level (record 'Trials after run 016: LLR delay cells, wide clock nets, long leaf nets and the antenna net'). Balancing at the leaf nets and again on the extracted tree in the ECO stage are the next steps. Neither is in the flow.
     - open. Run 017: core_clk skew 0.587 ns at slow against 0.40 ns (check-clocks, extracted), clock-pin slew 350 ps at typical at 199 of 8,124 pins against 150 ps; partial-load power 39.4% against 40% and idle 12.5% against 15% pass (clock network 21.80 of 34.59 mW and 8.51 of 10.20 mW of cells), where run 013 had 40.5% and 14.1%

Acquisition with PPM signals
----------------------------

The acquisition search was changed after RTL freeze. The rows below record the failing cases and the changes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - PPM windows at M = 64, 128-symbol windows, 2.59 photons per pulse and 0.129 background photons per slot (mu 0.84). With two symbols per data slot, about one data slot in seven gets no pulse in a window, and beside the gap it looks like a guard slot. About 6% of the passing searches then lie 1 to 8 slots off the gap, and with two agreeing passing searches 0.08% to 0.14% of first locks land off grid, against 0.03% in the specification, section Acquisition search.
     - serious
     - A search locks only on the third agreeing passing search in a row. The candidate keeps a confirmation bit, which a failed search leaves as it is and the search's fresh start clears.
     - ``make model-odds`` (fails with two searches, passes with three), test=acquire (acquire confirm)
   * - DR-24
     - The same PPM windows at M = 16, 128-symbol windows, 0.616 photons per pulse and 0.129 background photons per slot (mu 0.80). A search passes both tests in about one window of 19,000 there, so the third agreeing search of DR-23 takes a first lock from about 38,000 to about 58,000 to 62,000 windows, and at 0.05 background photons per slot to about 88,000 to 101,000.
     - serious
     - The neighbour test passes at a squared difference over 8 times its variance (was 9). About twice as many windows pass both tests, a first lock at that point takes about 29,000 windows (about 29,000 at 0.05 and 118,000 at 0.02 background photons per slot), and at most 0.005% of first locks land off grid at the points of the check.
     - ``make model-odds`` (fails with two searches and with the bound of 9, passes with the chip's rule), test=acquire (acquire bound)

Open items
----------

- DR-19: the process monitor is not placed. Its keep-out is reserved and blocked, and wafer test cannot read the monitor until its layout, probe access and supply connection are supplied and placed in the keep-out.
- DR-22: the post-freeze clock structure has had no review, and its skew and clock-pin slew miss their targets in run 017 (above).

Run 017's final database, the release 1.0 database, leaves these misses open, with the figures of the pending list:

- Setup: func and mbist -0.257 ns at slow (4 of 17,524 endpoints, TNS -0.359 ns), u_core.u_tracker.symbol[1] to ref_start[37] (DR-21).
- Hold: func and mbist output hold -0.025 ns at fast at llr_data[17] (DR-9); shift hold -0.0067 ns at fast at u_core.u_regs.reg_hold[5] from u_core.u_tap.reg_addr[2] (2 endpoints). The SRAM data inputs (DR-13) and the shift-mode tag synchronizers meet hold in run 017.
- Electrical: 6 slew pins at slow (worst u_core.u_tracker.next_start[41]/D, 3.222 ns against 2.507 ns), 1 capacitance pin (304.1 fF against 300 fF), fanout 16 against 8 at 7 clock-tree root buffers of gate clones.
- Clock-pin slew: 350 ps at typical at 199 of 8,124 pins, against 150 ps (DR-22).
- core_clk skew: 0.587 ns at slow with sign-off's extraction, against 0.40 ns; 0.365 ns at typical, 0.302 ns at fast (DR-22).
- Antenna: one net, u_core.u_estimator.lag[160] on Metal2 at _84379_/A0, ratio 297.10 against 200.

Partial-load power (39.4%) and idle power (12.5%) meet their targets in run 017.
