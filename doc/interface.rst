Bulkhead-PPM interface
======================

Bulkhead-PPM takes photon time tags from an external time-to-digital converter (TDC), locks a slot grid to them and writes a 3-bit log-likelihood ratio (LLR) for every data slot to the decoder link. This note gives what is seen at the pins and in the registers, with enough detail to verify the chip from it. The arithmetic behind the slot grid, the histograms and the LLR tables is in the specification (section Arithmetic).

Pins
----

All signal pins are 3.3 V pad cells of the IHP SG13G2 I/O library. Inputs are sampled on rising edges unless the table says otherwise.

============== ===== ===== ===========================================================
pin            dir   edge  function
============== ===== ===== ===========================================================
tag_clk        in    west  link clock, 96 MHz, forwarded by the TDC with the tag words
tag_kind[1:0]  in    west  word kind, sampled on the rising edge of tag_clk
tag_data[23:0] in    west  word data, sampled with tag_kind; scan input k on tag_data[k]
llr_clk        out   east  core_clk / 2 (57.6 MHz), forwarded with the LLR words, held high while rst_n is low
llr_valid      out   east  the LLR word on llr_data is valid
llr_sof        out   east  the word holds slots 0 to 7 of a symbol
llr_data[23:0] out   east  eight 3-bit LLRs; scan output k on llr_data[k]
core_clk       in    south core clock, 115.2 MHz
rst_n          in    south chip reset, active low, asynchronous assertion
test_mode      in    south 0 in operation; 1 selects scan test
scan_en        in    south scan shift enable (only with test_mode 1)
tck            in    south JTAG test clock, up to 10 MHz
tms            in    south JTAG mode select
tdi            in    south JTAG data in
trst_n         in    south JTAG reset, active low, asynchronous
tdo            out   south JTAG data out, changes on the falling edge of tck, high impedance outside Shift-IR and Shift-DR
============== ===== ===== ===========================================================

The supply pads are five VDD and five VSS core pads (one pair each on the west, east and south edges, two pairs on the north edge) and four IOVDD and four IOVSS pads on the north edge.

Tag link
--------

The TDC sends one 26-bit word on every rising edge of tag_clk. The tag is the photon's arrival time in units of 8 ps (one LSB), modulo 2\ :sup:`24`.

==== ============= =====================================================================
kind name          tag_data
==== ============= =====================================================================
0    idle          ignored
1    photon        arrival time, bits 23:0
2    rollover      ignored; the TDC's 24-bit time counter has wrapped
3    configuration bits 23:16 register address, bits 15:0 register data
==== ============= =====================================================================

The chip counts rollover words in a 16-bit epoch counter and extends every photon tag to 40 bits as {epoch, tag}. A photon word that follows a rollover word belongs to the new epoch. Photon tags must not decrease within an epoch.

The link receiver discards every word until the chip is ready (see Resets). Configuration words are applied in link order, after every earlier photon word has entered the slot tracker.

LLR link
--------

llr_clk is core_clk divided by two. llr_valid, llr_sof and llr_data change only at the core_clk edge at which llr_clk rises, so the decoder samples them with the next rising edge of llr_clk, one llr_clk period later. Each valid word carries eight slots of one symbol: slot 8j + i of the symbol is in llr_data[3i+2:3i] of the symbol's word j, for j = 0 to M/8 - 1. llr_sof is 1 in word 0 of every symbol. The words of a symbol follow each other in order, but llr_valid can be low between any two words. llr_data and llr_sof are 0 while llr_valid is 0.

An LLR is a two's complement value from -4 to +3. Every symbol number from the first expanded window onwards is sent, in order, except those of windows that start while LOCKED is clear (acquisition windows and windows in which the grid moves), including symbols without photons and symbols whose events were dropped. The link carries at most 460.8 M slots/s (eight slots per llr_clk period).

Configuration registers
-----------------------

Configuration words write 16-bit registers. Addresses that the table does not list are ignored. The shadow registers take effect together, at a window boundary, after a write to APPLY. The other registers take effect in the cycle after the word leaves the link FIFO.

======= ========== ====== ======== =====================================================================
address name       reset  kind     fields
======= ========== ====== ======== =====================================================================
0x00    CONTROL    0x0000 live     bit 0 ENABLE (fold photons, and when it is cleared after the start, photon words are discarded uncounted and the grid and windows are kept), bit 1 TRACK (loop filter on, phase term only while LOCKED is clear), bit 2 ACQUIRE (search the symbol grid before expanding), bit 3 FREEZE (histograms frozen), bit 4 FIXED (use the TABLE register as the LLR table), bit 5 PACER (close symbols during photon gaps)
0x01    FORMAT     0x0000 shadow   bits 1:0 M (0: 16, 1: 32, 2: 64 data slots; 3 is refused), bits 5:4 window length (0: 128, 1: 256, 2: 512 symbols; 3 is refused), bits 10:8 LLR scale s (0 to 7)
0x02    PERIOD_LO  0x0000 shadow   slot period P, bits 15:0 (P in LSB, unsigned, 12 integer and 20 fraction bits)
0x03    PERIOD_HI  0x0000 shadow   slot period P, bits 31:16; a set with P below 217.015625 LSB (0x0D90_4000) is refused
0x04    GAIN       0x0000 live     bits 3:0 KP, bits 7:4 KI: loop gains 2^-KP and 2^-KI; 0 turns the term off; KI must be 12 or more (specification, section Loop update)
0x05    ORIGIN_LO  0x0000 shadow   start time of symbol 0 in LSB, bits 15:0
0x06    ORIGIN_MID 0x0000 shadow   bits 31:16
0x07    ORIGIN_HI  0x0000 shadow   bits 39:32 in bits 7:0
0x08    TABLE_LO   0x0000 live     fixed LLR table, bits 15:0 (entry k, for a count of k photons, in bits 3k+2:3k)
0x09    TABLE_HI   0x0000 live     fixed LLR table, bits 23:16 in bits 7:0
0x0A    CYCLE      0x43D1 live     core clock period in LSB, 12 integer and 4 fraction bits (reset value 1085.06 LSB)
0x0F    APPLY      --     command  any data: copy the shadow registers into the pending set
======= ========== ====== ======== =====================================================================

A GAIN word that leaves the link FIFO in cycle w is held in the register from cycle w + 1, as for every live register. A photon's loop update comes 7 cycles after the photon enters the fold, and its gain shifts are formed in the cycle before the update from the KP and KI held in that cycle. Therefore:

- every loop update in cycle w + 2 or later uses the new KP and KI, and every update in cycle w + 1 or earlier uses the old ones
- the photons that entered the fold in cycles w - 5 to w - 1, ahead of the word on the link, update with the new gains, and the photon of cycle w - 6 is the last one with the old gains
- the tracker takes no word from the link FIFO in cycle w + 1, so the first photon behind the word enters the fold in cycle w + 2 at the earliest

The free cycle follows every configuration word. Apart from it, the tracker takes a word from the link FIFO in every cycle in which the FIFO holds one, except around a window close (1 core cycle for each window closed), a set load (up to 15 cycles), a range restart (8 cycles) or a grid move (8 cycles). None of these waits for the flux estimator or the reciprocal divider.

Before the tracker has started, APPLY with ENABLE set loads the pending set as soon as its reciprocal is computed (at most 64 core cycles) and starts symbol 0 at ORIGIN. ENABLE set while a set is pending before the start starts the tracker, as APPLY with ENABLE set does. Photon words that reach the tracker before it has started are taken from the link FIFO and discarded without being counted, so ORIGIN should lie at least 1 us after the APPLY word. Afterwards a pending set is loaded at the first window boundary that a photon crosses once its reciprocal is ready, at most 100 core cycles after the tracker takes the APPLY word (see Windows). A refused set is not loaded, sets REFUSED in STATUS, and leaves the running set as it is. A second APPLY before the load replaces the pending set, which then loads once its own reciprocal is ready, and a refused APPLY leaves a pending set as it is. Writes to the shadow registers after an APPLY do not change the pending set.

Status registers
----------------

Status registers are read through the TAP (instructions REG_SELECT and REG_READ). Counters saturate at their largest value and are cleared by rst_n only. Sticky bits are cleared by rst_n only. STATUS, SYMBOL, FILL, TABLE, LLR_WORDS and MBIST_MAP read 0 after rst_n, and TRACK_P reads 0x0D90_4000 and TRACK_R 0 until the first set loads.

======= ============ =====================================================================
address name         fields
======= ============ =====================================================================
0x10    STATUS       bit 0 READY (link accepts words), bit 1 STARTED, bit 2 LOCKED (grid known: the grid move of an acquisition search that locked has landed, or ACQUIRE off), bit 3 LLR_ON (LLR output has started), bit 4 REFUSED (sticky), bit 5 OVERFLOW (sticky: set when a symbol is refused), bit 6 RANGE (sticky: a photon beyond the offset range), bit 7 MBIST_BUSY, bit 8 MBIST_DONE, bit 9 MBIST_FAIL
0x11    SYMBOL_LO    reference symbol number, bits 15:0
0x12    SYMBOL_HI    reference symbol number, bits 23:16 in bits 7:0
0x13    WINDOWS      windows closed
0x14    PHOTONS_LO   photons folded and not dropped (late and range photons are not counted), bits 15:0
0x15    PHOTONS_HI   photons folded, bits 31:16
0x16    LATE         photons dropped because their symbol was already closed
0x17    DROP_EVENTS  events dropped because the event ring was full
0x18    DROP_SYMBOLS symbols refused at their first event because fewer than 64 entries were free
0x19    LINK_DROP    words discarded by the link receiver after READY (FIFO full)
0x1A    FILL         events held in the ring
0x1B    TABLE_LO     the latest table (specification, Flux estimate and LLR table), bits 15:0
0x1C    TABLE_HI     bits 23:16 in bits 7:0
0x1D    TRACK_P_LO   tracked slot period, bits 15:0
0x1E    TRACK_P_HI   tracked slot period, bits 31:16
0x1F    TRACK_R_0    reciprocal operand R, bits 15:0
0x20    TRACK_R_1    bits 31:16
0x21    TRACK_R_2    bits 33:32 in bits 1:0
0x22    ACQ_RESULT   result of the last acquisition search that locked: bits 6:0 guard start slot g, bits 10:8 peak bin (0 after rst_n)
0x23    LLR_WORDS    LLR words sent, bits 15:0 (wraps)
0x24    MBIST_MAP    failing macro map: bit 0 hist0, bit 1 hist1, bits 7:2 event0 to event5
======= ============ =====================================================================

TRACK_P, TRACK_R and TABLE are each read as a coherent value only while the tracker is idle or between windows; the bench reads them after the photons stop.

Test access port
----------------

The TAP follows IEEE 1149.1 in its state machine, instruction register, IDCODE and BYPASS. The chip has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not implemented; their codes select BYPASS. The instruction register has four bits and captures 0b0001. Test-Logic-Reset selects IDCODE.

==== ============ ======== ===================================================================
code instruction  DR bits  function
==== ============ ======== ===================================================================
0x1  IDCODE       32       0x1B4D_5001 (version 1, part 0xB4D5, manufacturer field 0, bit 0 set)
0x2  REG_SELECT   8        Update-DR selects the status or configuration register to read
0x3  REG_READ     16       Capture-DR loads the selected register
0x4  MBIST_START  1        Update-DR with 1 starts a memory BIST run of all eight macros
0x5  MBIST_STATUS 10       Capture-DR loads {MBIST_MAP[7:0], MBIST_FAIL, MBIST_DONE}, MBIST_DONE in bit 0
0xF  BYPASS       1        bypass; every code that this table does not list also selects BYPASS
==== ============ ======== ===================================================================

A register read needs at least four TCK cycles between Update-DR of REG_SELECT and Capture-DR of REG_READ, because the core copies the register into a holding register through a request and acknowledge across the clocks. The value read is the register's value in one core cycle of that interval. Configuration registers (0x00 to 0x0A) read their live or shadow contents. Bits that the tables do not define read 0, and so does an address that neither table lists.

Memory BIST
-----------

A run tests all eight macros in parallel with a March C- sequence (10 N operations) twice, with a solid and then a checkerboard data background, alternating the write and read ports between elements: 10,240 operation cycles at 512 words, and MBIST_BUSY high for 10,246 cycles with the entry and exit sequence. It runs on core_clk, through the macros' BIST ports, with tag_clk stopped or running. While the run lasts the link receiver discards every word and the functional units are held idle. The expander drops the event read that the start of the run cuts off and walks no further until the clear after the run, so a run adds nothing to LATE. The LLR link finishes the symbol that it is sending when the run starts and then stays invalid, so it never stops inside a symbol. No word with llr_sof set leaves the chip later than 20 core cycles after the rising TCK edge that ends Update-DR of MBIST_START, and symbols that were counted but not started are discarded by the clear after the run. Rollover words are discarded with the rest, so the epoch counter misses those that arrive during the run and its clear. MBIST_BUSY is 1 during the run. At its end MBIST_DONE is set and MBIST_FAIL and MBIST_MAP give the result. After the run both histogram copies are cleared, and the event ring, window queue and tables are reset, as after rst_n. The configuration registers keep their values, and the tracker returns to the not-started state. LLR_ON, the counters and the sticky bits keep their values. A new MBIST_START during a run is ignored. rst_n during a run ends it at once, clears BIST_EN through the macros' idle cycle, and leaves MBIST_DONE at 0. No run starts after the release, whether or not TCK runs (section Resets). trst_n does not affect a run.

Resets
------

===================== ========== ======================================================================================
reset                 min length what it does alone
===================== ========== ======================================================================================
rst_n low             100 ns     resets the core and the link domains (each through its own synchronizer), all registers, counters and sticky bits, ends an MBIST run; the TAP keeps its state
trst_n low            100 ns     resets the TAP to Test-Logic-Reset (IDCODE); the core, the link and an MBIST run are not affected
tag_clk stopped       --         the link domain cannot leave reset; the core runs and the link accepts no word until the link domain is out of reset too
===================== ========== ======================================================================================

rst_n needs core_clk and tag_clk running during its low time to reach its minimum length of 100 ns; a link domain reset whose tag_clk is stopped completes on the second tag_clk edge after the clock restarts. After rst_n rises, the core clears both histogram copies in 512 cycles. READY rises, and the link accepts its first word, when both domains are out of reset and the clear has finished: at most 560 core cycles (4.9 us) after rst_n rises with both clocks running. A word that arrives before READY is discarded and not counted, configuration words too. The LLR link is invalid from rst_n low until the first expanded window.

A TAP request that stands when rst_n rises is taken by the core as already seen. This covers MBIST_START, which the TAP holds until the core acknowledges it and so keeps across rst_n while TCK is stopped, and a REG_SELECT whose toggle the core has not yet acknowledged. Such a request starts no run and no read of its own, and the TAP completes its handshake once TCK runs. A request made more than four core_clk cycles after rst_n rises is served as usual.

Windows
-------

Symbols are numbered from 0 at ORIGIN. A window is W consecutive symbols (W from FORMAT). The first window starts at symbol 0, and each later window starts where the previous one ended. A window closes when the tracker's reference symbol reaches or passes its end (greater-or-equal compare). A window that received photons then swaps the histogram copies, and its closed copy is read and cleared by the flux estimator, starting three cycles after the swap. A window that received no photons does not swap the copies. Each closed window is queued with its own M, length, event end pointer and LLR table, and the LLR expander uses these stored values, so a new set never changes a window that is already closed.

A pending set is loaded at the first window boundary that a photon crosses once its reciprocal is ready (see Configuration registers), and the window that starts there is under the new set. A boundary crossed before that starts a window under the running set. When one photon passes several boundaries, every boundary after the first, the skipped empty windows included, follows the new set's length and M. The tracker then takes no words from the link FIFO until the histogram pipeline is empty, loads the set, and folds the crossing photon and every photon taken after it under the new set (new period, reciprocal, rate accumulator, M and window length), so none of them is folded on the old grid or dropped. With ACQUIRE set, a change of M or of P restarts acquisition.

With FREEZE set at a window's start, that window's histogram is not written, the copies do not swap at its close, no copy is read, and the window is released to the expander with the latest table. A window is frozen in the same way when the photon that closes the window before it lies W/8 or more symbols into it and that close swaps the copies. With ACQUIRE's search running, such a window is not the acquisition window, and the search moves to the next window that takes a pass. A window whose estimate has no signal (see the specification, section Arithmetic) also takes the latest table. The latest table after rst_n is all zeros.

With ACQUIRE set, the first window of a set is an acquisition window. Its pass finds the guard gap and the peak bin and applies the neighbour and contrast tests of the specification (section Acquisition search). The grid moves only after three passing searches in a row that agree: a search locks when it passes with the same guard start g and M as the two previous passing searches. Otherwise the grid does not move, LOCKED stays clear, ACQ_RESULT keeps its value, and the next window that takes a pass is searched again. A passing search with another g or M starts the count again from itself, and a failed search leaves the count as it is. The start and a range restart with ACQUIRE set, a set load that changes M, and rst_n begin the search afresh, with no passing search to agree with. A set load that changes P alone keeps the count. The acquisition windows and the window in which the grid moves are not expanded. LOCKED is set when the grid moves, and expansion starts with the first window that starts after that. With ACQUIRE clear, LOCKED is set when the set loads, and window 0 is the first one expanded.

ACQUIRE is specified for mu >= 0.8, where ``mu = s / sqrt(2 * b + s)`` with s and b the expected signal and background photons per slot over one window. There at most 0.03% of locks land off the sent grid. At mu = 0.8 with M = 16 and 128-symbol windows a lock takes about 29,000 windows at 0.129 background photons per slot and about as many at 0.05, and more at lower background: about 118,000 windows at 0.02 per slot (specification, section Acquisition search, gives other points). Below that range a lock is rare and can be off grid. On background alone (M = 16, 128-symbol windows, and M = 64, 512-symbol windows, 0.16 photons per slot) no search of 2 million windows passed both tests, so no lock on background alone, which needs three such passes, was seen; its rate has not been measured beyond that.

With TRACK set, a photon steps only the phase correction while acquisition searches, that is until the grid moves, and the tracked period (TRACK_P) and the reciprocal (TRACK_R) keep their values. This holds from the start, after a range restart and after a set change that restarts acquisition. The full loop runs from the grid move on.

With PACER set, the tracker keeps an estimate of the present time, which is the newest photon's tag plus CYCLE for every core cycle since. When that estimate passes the start of the symbol after the reference symbol by more than 16,384 LSB and no photon is in the fold pipeline, the reference advances by one symbol without a photon. Windows therefore close during photon gaps, and their symbols are expanded with the latest table. A rollover word moves the estimate to the start of the new epoch if the estimate is earlier, modulo 2\ :sup:`40` LSB, so at the wrap of the 40-bit time a rollover to epoch 0 moves an estimate in epoch 0xFFFF.

The estimate exists only after a photon or a rollover word has been taken since the start (the start with ENABLE, and every range restart), and the reference does not advance until then, whatever the TDC's time. A rollover word taken before any photon sets the estimate to its epoch's start.

A photon whose offset from the reference is outside -2\ :sup:`23` to 2\ :sup:`24` - 1 LSB is dropped and sets RANGE. The tracker then closes the current window, starts the next window with the photon's tag minus half a slot as the start of its first symbol, clears the phase correction and, with ACQUIRE set, restarts acquisition. With PACER set this happens only after a gap of more than 2\ :sup:`23` LSB that no rollover word covers.

Requests that meet
------------------

===================================================== ==================================================================================
case                                                  outcome
===================================================== ==================================================================================
photons on one histogram word 1, 2 or 3 cycles apart  every photon adds one to its count (forwarding for 1 and 2, a fresh read for 3)
a count at 65,535                                     stays at 65,535
estimator clear against the old copy's last writes    the pass starts three cycles after the swap, after the last write; the copy reads 0 afterwards
a photon whose symbol lies in a closed window         dropped from histogram and events, counted in LATE
an event whose symbol precedes the expander's         dropped by the expander, counted in LATE
configuration word against the loop's own update      GAIN sets the gains of the updates from the second cycle after its word (section Configuration registers); PERIOD changes only through APPLY, and the loaded P replaces the tracked one
TABLE written while FIXED is set                      each window uses the TABLE value present when the window closes
event ring full                                       a symbol's events are stored only if, at its first event, 64 entries are free; otherwise all its events are dropped (DROP_SYMBOLS, DROP_EVENTS, OVERFLOW); events beyond a full ring inside an admitted symbol are dropped (DROP_EVENTS)
window queue full (four entries)                      events that arrive while four entries wait are dropped and counted in LATE; a window that closes then is merged into the newest entry, whose M and table its symbols use. The empty windows that one photon closes after its first share one entry, so the closes of one photon take at most two entries
memory BIST against functional access                 the functional units are idle during a run; a run ends with the clear after rst_n
register read against a register update               the value of one core cycle, never a mix of two
two configuration words in one link word period       impossible: one word per tag_clk edge
===================================================== ==================================================================================
