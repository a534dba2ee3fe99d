Bulkhead-PPM specification
==========================

Bulkhead-PPM is the photon time-tag slot synchronizer and PPM demapper of a deep-space optical ground receiver. An external time-to-digital converter streams photon time tags (24 bits, 8 ps LSB) over a source-synchronous link. The chip folds each tag onto a slot grid that a photon-driven delay-locked loop keeps locked to the received pulses, accumulates the tags of a window of symbols into a histogram, estimates the signal and background flux from the histogram, and writes one 3-bit log-likelihood ratio (LLR) for every data slot to the decoder link. It is one flat chip in IHP SG13G2, timed at 115.2 MHz, with 81 pads, about 31,000 cells and eight RM_IHPSG13_2P_512x32_c2_bm_bist macros.

The pins, registers, link formats, resets and the outcome of colliding requests are specified in the interface note (Bulkhead-PPM interface), and the floorplan, clocking and power plan in the floorplan note (Bulkhead-PPM floorplan and clocking).

Symbol format
-------------

A symbol has S = 1.25 M slots: M data slots (16, 32 or 64) followed by G = M/4 guard slots. The transmitter sends one pulse per symbol, in one of the data slots, and nothing in the guard slots. Slot s of a symbol is a data slot for s < M and a guard slot for M <= s < S. Each slot is divided into eight bins for the histogram.

The LLR link carries 460.8 M slots/s, which the data slots reach at P = 217.0139 LSB (1.7361 ns), since 0.8 / (217.0139 x 8 ps) = 460.8 M/s. The smallest slot period that a set may load is therefore 217.015625 LSB (0x0D90_4000), 8 ppm slower than the link; at 217.0 LSB the data slots would arrive 64 ppm faster than the link sends them, and the event ring would overflow within about a second. The full-load workload is 96 M photons/s.

Units
-----

Data flows from the west pads to the east pads through these units.

================= ========================= =====================================================================
unit              module                    function
================= ========================= =====================================================================
link receiver     link_rx                   captures tag words on tag_clk, crosses them in an asynchronous FIFO, extends tags with the epoch count, separates configuration words
control registers ctrl_regs                 configuration and status registers, the TAP's register read
slot tracker      slot_tracker              fold onto the slot grid, early-late detector, loop filter, phase and rate accumulators, window boundaries, pacer
symbol folder     symbol_folder             histogram read-modify-write in the active copy, event stream
flux estimator    flux_estimator            reads and clears the closed copy, rates, LLR table, acquisition search
event buffer      event_buffer              six banks in a ring, admission, fill level, window queue
LLR expander      llr_expander              counts events per slot, looks up LLRs in LANES lanes, packs link words
LLR transmitter   llr_tx                    llr_clk divider, output registers
memory BIST       mbist_seq, mbist_collar   March C- sequencer and one collar at each macro
test access port  jtag_tap                  IEEE 1149.1 TAP
================= ========================= =====================================================================

Arithmetic
----------

This section defines every figure that the LLR stream depends on, at the widths of the RTL. The reference model computes exactly these values. Integers are unbounded here unless a width is given. ``>>`` is an arithmetic shift (floor), and ``round(x)`` is ``floor(x + 1/2)``.

Formats
~~~~~~~

============== =========================== ========================================================================
quantity       format                      meaning
============== =========================== ========================================================================
tag time t     unsigned 40 bits            {epoch[15:0], tag[23:0]}, in LSB (8 ps)
P              unsigned, 12.20 (32 bits)   slot period in LSB; Pq = P * 2^20 is the register value
R              unsigned 34 bits            reciprocal operand, R = round(2^60 / Pq), about 2^40 / P
Racc           unsigned 50 bits            reciprocal accumulator, Racc = round(2^76 / Pq); R = (Racc + 2^15) >> 16
B              unsigned, 40.16 (56 bits)   start time of the reference symbol N, without phase correction
C              signed, 24.16 (40 bits)     phase correction in LSB, saturating at +-(2^39 - 1) units of 2^-16
N              unsigned 24 bits            reference symbol number (wraps; compares are modulo 2^24)
e              signed 16 bits              early-late error, in units of 2^-16 slot
============== =========================== ========================================================================

Fold
~~~~

For a photon with tag time t that enters the fold while the tracker holds N, B, C, R and Pq:

1. ``off = t * 2^16 - B - C`` (signed). If ``off < -2^39`` or ``off >= 2^40`` (outside -2^23 to 2^24 LSB) the photon is a range error.
2. ``off8 = off >> 8`` (signed, 8 fraction bits).
3. ``pos = (off8 * R) >> 32``: the position in slots with 16 fraction bits.
4. ``sa = pos >> 16`` (integer slot, may be negative), ``f = pos mod 2^16`` (fraction).
5. ``k = floor(sa / S)``, ``s = sa - k * S`` (slot in symbol, 0 to S - 1), ``n = (N + k) mod 2^24`` (the photon's symbol).
6. ``bin = f >> 13`` (0 to 7), ``e = f - 2^15``.
7. The photon's symbol start is ``Bs = B + ((k * S * Pq) >> 4)``.

The photon is late, and dropped, if n lies before the start of the window that is open in its update cycle (modulo 2^24, a difference of up to 2^23 symbols counts as before). The offset is formed modulo 2^56 as a signed number before the range check.

Loop update
~~~~~~~~~~~

Every photon that is not dropped updates the tracker once, in one cycle. Its steps are formed from Pq0 and R0, the Pq and R that its fold used, which are the values held in the cycle in which it entered the fold. The compare with N and the sums take N, C, Pq and Racc as they stand in the update cycle. With ``d = n - N`` modulo 2^24 taken as signed:

- if ``d > 0``: ``N = n`` and ``B = Bs``
- if TRACK is set and s < M with the M of the photon's fold (a data slot), with ``u = e * Pq0``:

  - ``C = sat(C + (u >> (20 + KP)))`` when KP is not 0
  - ``Pq = Pq + (u >> (16 + KI))`` and ``Racc = Racc - ((e * R0) >> KI)`` when KI is not 0 and no acquisition search runs, unless the new Pq would leave the range 0x0D90_4000 to 2^32 - 1, in which case neither takes the step

Pq and Racc thus take the same relative step against their entry values, and their product drifts from 2^76 by the square of the step. The updates that land while a photon is in flight add a term of the same order, which averages out when the errors are uncorrelated. At every window close the tracker starts a serial divide outside the loop (as soon as the divider is free), latches Pq and Racc when it starts, and computes ``round(2^76 / Pq)`` from the latched Pq. When the divide ends (50 cycles later) it adds the difference between the quotient and the latched Racc to Racc, together with that cycle's step, so that the steps taken during the divide are kept. The drift within a window grows as the number of updates times 2^(-2 KI), so KI must be at least 12 for the longest windows at full load (8,192 updates).

The acquisition search runs from the start, from a range restart or from a set load that restarts acquisition (each with ACQUIRE set) until the update cycle of its grid move, and LOCKED is clear while it runs. A photon that updates in that time steps C alone, because the rate steps of photons folded on a grid that is not yet known add up and can slide the grid by whole slots before the search reads its window. Pq and Racc step again from the grid move on.

A photon whose fold starts in cycle c sees the updates of every photon whose update was in cycle c - 1 or earlier. The update of a photon that entered in cycle c is in cycle c + 7, so it reaches every photon entering at c + 8 or later, exactly at the 8-cycle requirement. Its steps leave out the updates of cycles c to c + 6, which belong to the photons that entered in cycles c - 7 to c - 1. At full load (0.83 photons per cycle, 0.8 of them in data slots) about five of those updates step Pq and Racc. The error products are formed from cycle c + 3 on, and the gain shifts take the cycle before the update, which leaves the update cycle with only the select and the add of each sum.

The pacer's advance (interface note, section Windows) is ``N = N + 1``, ``B = B + ((S * Pq) >> 4)``, taken in a cycle in which no photon is in the fold pipeline. The pacer's estimate is 44 bits (40.4 LSB) and is compared with the next symbol's start modulo 2\ :sup:`56` in the units of B. It exists only once a photon or a rollover word has been taken since the tracker started, and a range restart counts as a start. Until then the pacer takes no advance. A rollover word moves the estimate to its epoch's start when there is no estimate yet, or when the estimate plus CYCLE minus the epoch start, taken modulo 2\ :sup:`44`, is negative.

The acquisition's grid move (below) passes the fold pipeline as an entry of its own, in a cycle in which no photon enters, and adds its step to C under the same saturation 7 cycles later. Its step is formed from the Pq of its entry cycle, as a photon's is. The tracker takes no word from the link between the move's entry and its update, so the photons behind it fold on the moved grid. A range error restarts the grid in the photon's update cycle with ``B = t * 2^16 - (Pq0 >> 5)`` (half a slot before the photon) and ``C = 0``. The tracker takes no photon from the link between a range error's entry and its restart, so the photons behind it fold on the restarted grid.

A set loaded after the start keeps N, B and C, sets Pq and Racc from the set and ignores ORIGIN. It loads in the update of the photon that crosses the boundary. That update closes the window and moves N and B as above, but takes no C step and adds no count. The tracker then empties its pipeline, takes no word from the link, and loads the set once the histogram pipeline is empty. The crossing photon and every word taken after it, at most eight, are kept in a replay buffer and enter the fold again under the new set before the next word is taken from the link. A word that enters in the cycle of another close that starts a load (the pacer's or one with the pipeline empty) folds again in the same way. Each is then folded and updated as a photon entering in its replay cycle, so the crossing photon and every later photon fold with the new Pq, R and M.

Histogram
~~~~~~~~~

Every photon that is not dropped, in a data or guard slot, adds one to the 16-bit count of (s, bin) in the active copy, saturating at 65,535, unless the window is frozen. Count (s, bin) is in word ``s * 4 + (bin >> 1)``, bits 15:0 for an even bin and bits 31:16 for an odd bin. M = 64 uses words 0 to 319, and every pass clears words 0 to 319.

Events
~~~~~~

A photon in a data slot (s < M) gives the 16-bit event ``{n[8:0], s[6:0]}``. Events are packed two per 32-bit word, the first in bits 15:0. When a window closes with one half of a word filled, the other half is written as 0xFFFF, which no event can equal (slot 127).

Flux estimate and LLR table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a closed window of W = 2^w symbols, with count[s][b] read from its copy:

- ``D`` = sum of counts over s < M, ``Gs`` = sum over M <= s < S, ``Gp = max(Gs, 1)``
- ``Ds = D - 4 * Gp``. If ``Ds <= 0`` the window has no signal and takes the latest table.
- ``rho = min((G * Ds * 256) div Gp, 2^24 - 1)`` (signal per pulse over background per slot, 8 fraction bits; ``div`` truncates)
- ``x = rho + 256``; ``p`` = position of the leading one of x (8 to 24); ``m = (x >> (p - 4)) mod 16``
- ``lg = (p - 8) * 256 + LOG2[m]``, with LOG2 = 0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244 (``round(256 * log2(1 + m/16))``)
- ``A = (lg * 177) >> 8`` (the natural logarithm of 1 + rho, 8 fraction bits; 177/256 approximates ln 2)
- ``Ns = (Ds * 256) >> w`` (signal photons per symbol, 8 fraction bits)
- for k = 0 to 7: ``L = k * A - Ns`` and ``llr[k] = clamp((L * 2^scale + 128) >> 8, -4, 3)``

The latest table is that of the last window whose estimate had signal; FIXED windows do not change it. The table is ``{llr[7], ..., llr[0]}``, 3 bits each, entry k in bits 3k+2:3k. With FIXED set the window takes the TABLE register instead. The LLR of a data slot with c photons in the symbol is ``llr[min(c, 7)]`` of its window's table.

Acquisition search
~~~~~~~~~~~~~~~~~~

The same pass forms ``Q[s]`` (the sum of the eight bins of slot s) and ``Z[b]`` (the sum of bin b over all S slots). The guard start g is the s from 0 to S - 1 that gives the smallest ``Q[s] + Q[s+1] + ... + Q[s+G-1]`` (indices modulo S), the smallest such s on a tie, and Gs is that smallest sum. The peak bin h is the b with the largest Z[b], the smallest on a tie. A search passes when g passes both tests below. The search locks when it passes, its g and M equal those of the previous passing search (the candidate), and the candidate is confirmed, that is, the passing search before the candidate had the same g and M as well. The first lock therefore needs three agreeing passing searches in a row. The grid then moves so that the slot after the guard gap becomes slot 0 and the peak bin's centre becomes the slot's centre:

- ``a16 = ((g + G) mod S) * 16 + 2 * h - 7`` (sixteenths of a slot, signed)
- ``C = sat(C + ((a16 * Pq) >> 8))``

The neighbour test asks that the guard sum one slot earlier and one slot later each exceed the smallest by more than sqrt(8), about 2.83, standard deviations of their difference. With indices modulo S,

- ``L = Q[g-1] - Q[g+G-1]`` and ``R = Q[g+G] - Q[g]``
- the test passes when ``L > 0``, ``R > 0``, ``L^2 > 8 * (Q[g-1] + Q[g+G-1])`` and ``R^2 > 8 * (Q[g+G] + Q[g])``

The contrast test asks that the mean count of the M slots outside the gap exceed that of the G slots in it by more than five standard deviations. With T the sum of all S slot sums (D + Gs of the flux estimate), ``X = T - 5 * Gs`` is M times that difference and ``V = T + 15 * Gs`` its variance, and the test passes when ``X > 0`` and ``X^2 > 25 * V``.

A search that passes without locking updates the candidate. If its g and M equal the candidate's, the candidate stays and becomes confirmed. Otherwise its g and M become the candidate, not confirmed. It leaves the grid, LOCKED and ACQ_RESULT as they are, nothing of its window is expanded, and the search repeats on the next window that takes a pass, as after a failed search. A failed search leaves the candidate and its confirmation as they are. Only passing searches that the tracker takes as results count. The candidate and its confirmation are cleared by rst_n and whenever the search starts afresh: the tracker's start and a range restart, each with ACQUIRE set, and a set load that changes M. A set load that changes P alone restarts the search and keeps the candidate and its confirmation.

A difference of 2\ :sup:`12` or more passes the neighbour test and an X of 2\ :sup:`17` or more passes the contrast test, whatever the bound. The estimator therefore squares only the low 12 bits of L and R and the low 17 bits of X, one bit per cycle while the table forms, so the tests add no time to the pass.

The contrast test removes the misplaced gaps far from the true one and nearly every pass on background alone, and the confirmation raises the odds of a gap a few slots off to the third power. We specify ACQUIRE for mu >= 0.8, with ``mu = s / sqrt(2 * b + s)``, where s and b are the expected signal and background photons per slot over one window. A Monte Carlo of 2 million PPM windows per point through the model's search functions gives these figures. Every symbol carries one pulse in a random data slot, so some data slots of a window get no pulse, and the transmitter's slot 0 lies at a random slot of the grid (Bulkhead-PPM reference model, section Acquisition odds, holds the full table and the command). One test is the neighbour test alone with a lock on every pass, and confirmed is the rule of three agreeing passing searches:

=================================== ===== ================== ============================ ================
point (M, W, photons/pulse, b/slot)  mu   passes per window  first locks off grid, one    windows to lock
                                          (both tests)       test / both tests, confirmed  (confirmed)
=================================== ===== ================== ============================ ================
16, 128, 0.616, 0.129                0.80  1.1e-4             17.4% / 0.0012%              28,700
16, 128, 0.400, 0.05                 0.80  1.2e-4             16.7% / 0.0043%              29,200
16, 128, 0.270, 0.02                 0.80  2.6e-5             17.2% / 0.0000%              118,000
32, 128, 0.800, 0.05                 0.80  1.6e-4             17.0% / 0.0047%              21,300
32, 128, 0.540, 0.02                 0.80  4.0e-5             10.0% / 0.0019%              82,100
64, 512, 1.19, 0.129                 0.80  3.5e-4             6.76% / 0.0005%              9,390
64, 128, 1.6, 0.05                   0.80  5.0e-4             14.5% / 0.0037%              7,170
16, 128, 0.645, 0.129                0.84  1.5e-4             13.1% / 0.0007%              20,200
32, 128, 1.3, 0.129                  0.84  2.9e-4             13.5% / 0.0004%              10,900
64, 128, 2.59, 0.129                 0.84  8.5e-4             11.7% / 0.0034%              4,250
16, 128, 0.784, 0.129                1.00  4.7e-4             6.41% / 0.0000%              6,490
64, 512, 2.59, 0.129                 1.68  2.3e-2             0.07% / 0.0000%              131
=================================== ===== ================== ============================ ================

At mu >= 0.8 at most 0.03% of first locks land off the true grid. A data slot with no pulse beside the gap looks like a guard slot, so up to 9% of the passing searches lie a few slots off the gap at these points, and with only two agreeing searches up to 0.2% of first locks would land off grid. Below mu = 0.8 a lock is rare and can be off grid. At mu = 0.8 with M = 16 and 128-symbol windows a lock takes about 29,000 windows at 0.129 and at 0.05 background photons per slot, and more at lower background, about 118,000 at 0.02, since fewer windows pass both tests there. A lock takes three passing searches, and the contrast test passes fewer windows than the neighbour test alone at low signal, so acquisition takes 3 to 16 times as many windows as a lock on the first pass of the neighbour test would. On background alone the neighbour test would lock about once in 16,000 windows at M = 16 and once in 8,700 at M = 64. With the contrast test no window of 2 million passed at M = 16 or at M = 64, so no lock on background alone, which needs three such passes at the same g, was seen.

Window sizes
------------

A pass reads and clears 320 words and takes 330 cycles, and the table takes a further 60 cycles, so a pass and its table need 3.4 us. When a photon closes a window that takes a pass and lies W/8 or more symbols into its own window (W under that window's set), its own window is frozen as under FREEZE. The next close that takes a pass therefore comes at least 7/8 of a window later, and 7/8 of the shortest window (128 symbols at M = 16 and P = 217.016 LSB) lasts 3.9 us (447 cycles), so a pass always ends before the copy that it reads becomes active again and the tracker never waits for the estimator.

Closes that take no pass wait in the estimator's output queue behind a running pass, because tables leave in close order. A photon can close up to 16 windows at once (a gap of more than 2^23 LSB is a range error, and the shortest window spans about 555,000 LSB), and the late close above adds one frozen window. The queue therefore holds four entries, each with a repeat count of up to 31 windows, and consecutive closes that take the same table share an entry. A window that is not FIXED takes the latest table at its turn, so all such closes are alike, and a FIXED window takes the TABLE value of its close. A close waits for the queue only when its four entries are taken, which needs FIXED or TABLE to change three times within one pass.

A pending set with a new P needs its reciprocal, a divide of 48 cycles that may wait behind a running renewal divide of the same length. The set is loaded at the first window boundary that a photon crosses once the reciprocal is ready, at most 100 cycles after the tracker takes the APPLY word, so the set load never waits for the divider. The load stops the link while the crossing photon and the words behind it fold again (Loop update). With the folder idle and eight words behind the crossing photon, the tracker takes no word for 10 cycles, which the 16-entry link FIFO holds at one photon per tag word.

With the link free, the first LLR word of a window leaves 383 to 392 core cycles after the cycle of its close when the window takes a pass (the upper figure with a dozen events in its first symbol), and 10 to 14 cycles after it when the window takes none.

At full load the event ring holds a window's events until its table is ready while the next window fills, and the expander sends a window at the rate at which it was received. The expander lags by a window plus the estimate time, so the ring holds about 96 M/s x f x (W_time + 3.4 us) events, where f is the share of photons in data slots: 0.8 for background alone and more with signal, since every signal photon lies in a data slot. With f = 0.8, the 6,080 entries below the admission margin allow W_time up to about 76 us, so every window length at M = 16 fits at full load. At M = 64 the 512-symbol window lasts 71 us and fits only while fewer than about a quarter of the photons are signal; the 256-symbol window (35.5 us) fits for any signal share up to f = 1.
