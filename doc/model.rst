Bulkhead-PPM reference model
============================

The reference model computes every figure of the specification, section Arithmetic, at the widths of the RTL. It was written from the specification alone, before the RTL, and the testbench compares the chip against it. It lives in ``model/`` and consists of:

- ``bulkhead_model.py``: fold, loop update, pacer, histogram, events, flux estimate and LLR table, acquisition search, window bookkeeping and the LLR stream of every window
- ``test_model.py``: pytest tests of the model and of the two long checks
- ``rp_drift.c``: the R x P drift check
- ``ring_fill.py``: the event ring fill at full load
- ``acquisition_odds.py``: the acquisition search's pass and lock odds on Poisson-drawn windows
- ``model.mk``: the ``model`` target, included by the top Makefile

Using the model
---------------

A ``Tracker`` holds one running set (``Settings``: M, window length, LLR scale, slot period, origin) and the live controls (``Control``: TRACK, ACQUIRE, FREEZE, FIXED, PACER, KP, KI, TABLE, CYCLE). Photons are fed in order as 40-bit tags with the core cycle in which they enter the fold, at most one per cycle. The model then applies each photon's loop update seven cycles later, so a photon sees the updates of every photon that entered eight or more cycles before it. The update forms its steps from the Pq and R that the photon's fold used and adds them to C, Pq and Racc as they stand in its own cycle, as the specification, section Loop update, requires. A range restart takes its Pq the same way. The grid move enters the fold seven cycles before it lands and takes the Pq of its entry cycle, and a photon given that cycle enters one cycle later, as it would wait in the link FIFO. The renewal of Racc, the acquisition's grid move and the pacer's advances are applied in their own cycles. ``run_until`` and ``drain`` let time pass without photons, and ``write`` and ``apply`` change controls and load a set. ``write(cycle=w)`` takes w as the cycle in which the word leaves the link FIFO, and each loop update uses the KP and KI held in the cycle before it, so the update in w + 1 is the last on the old gains (Bulkhead-PPM interface, section Configuration registers); each photon's record keeps the gains that its update used.

Without cycles the tracker runs open loop, with TRACK, ACQUIRE and PACER off, and every photon sees the updates of every earlier one. That matches the RTL when photons enter at least eight cycles apart, since an update reaches the photons that enter eight or more cycles after its own photon (the specification, section Loop update). Otherwise a photon can fold against an older reference, so the model marks as ``uncertain`` any photon whose symbol, slot or bin would differ against the reference as it stood before each of the last seven updates.

Each photon record gives its fold (offset, symbol, slot, bin, error) and its fate (folded, late or range). Each closed window gives its histogram, events, estimate, acquisition result, table and whether it is expanded. ``llr_stream`` gives the LLRs of every expanded window as symbols by data slots, and ``llr_words`` packs them as the link sends them.

Decisions beyond the specification
----------------------------------

The model follows the rules of the specification, section Arithmetic, for the offset, late photons, the rate clamp (0x0D90_4000 to 2^32 - 1, taken by neither Pq nor Racc), the renewal that keeps the steps taken during the divide, the range restart, the pacer's advance, set loads and the latest table. Where the specification leaves a detail open, the model settles it as follows. The RTL must do the same, or the specification must say otherwise.

- At a window close the tracker latches Pq and Racc after that cycle's update.
- The grid move arrives 333 cycles after the close of the acquisition window (3 cycles to the pass, 330 for the pass), so it enters the fold 326 cycles after the close.
- An acquisition window without photons, or whose search fails or passes without locking, is followed by another acquisition window. A search in a window that a range restart closes, or that a set load restarting or ending the search closes, neither locks nor becomes the candidate, because the tracker drops that result. The RTL learns of the failure when the pass ends and makes the window then open an acquisition window, which is the same window whenever that window takes a pass.
- A set that a photon's crossing loads takes effect in that photon's update. The photon keeps its close and its move of N and B, drops its C step, and enters the fold again 3 cycles later under the new set, followed in consecutive cycles by every photon that entered after it and then by a grid move that entered behind them. A photon given a cycle taken by this replay enters after it, as it would wait in the link FIFO.
- The pacer's estimate exists once a photon or rollover word has been given since the start or the last range restart. A rollover moves it to the epoch start when there is none or when the estimate lies behind, modulo 2^44 in units of 1/16 LSB.
- The pacer advances in cycle X when no photon entered the fold in cycles X - 6 to X and ``(tag * 16 + CYCLE * (X - c)) * 2^12 - (B + C + ((S * Pq) >> 4) + 2^30)``, taken modulo 2^56 as a signed number, is above 0, where tag and c belong to the newest photon. It advances one symbol per cycle at most.
- Acquisition windows with signal count for the latest table.
- A set that loads after the start cancels a running divide.

The model does not cover the link receiver, the event ring's admission and drop counters, the window queue limit, MBIST, or the cycle timing of the estimator beyond the grid move. It refuses a period outside 0x0D90_4000 to 2^32 - 1 only in the first set of a ``Tracker``. A set given to ``apply`` is loaded without that check, so a refused APPLY is not modelled. ``apply`` takes no cycle, and the set loads at the next window close. The replay starts 3 cycles after the update as in the RTL with the folder idle, and later while the histogram pipeline is busy. The RTL loads it only once its reciprocal is ready, up to 100 cycles after the APPLY word (Bulkhead-PPM interface, section Configuration registers), so an APPLY closer than that to a boundary loads one window later in the RTL than in the model.

Running it
----------

We run everything with ``make model`` from the top of the checkout. It builds ``build/model/rp_drift`` with ``gcc -O2`` and runs the tests and both long checks, with their logs in ``build/model/``. The tests need Python 3.11 with NumPy and pytest. The drift check uses two threads. The times and figures in this note are ``make model`` output as measured when each section was written, on a shared machine, and no run record holds them. The whole target took 3 min 14 s then.

======================================== ===============
step                                     time
======================================== ===============
pytest, 78 tests                         5 s
R x P drift, five runs                   2 min 14 s
ring fill, three one-second runs         51 s
======================================== ===============

Every test that builds a ``Tracker`` or takes a loop step runs at a period that a set may load, mostly the smallest one (217.015625 LSB). The tests of the fold, the reciprocal, the pacer step, the grid move and the ring's fill levels stay at 217.0 LSB, because that arithmetic holds for any period. Two more tests keep 217.0 LSB on purpose: a set at that period is refused, and its data slots arrive 64 ppm above the link rate, against 8 ppm below it at 217.015625 LSB.

R x P drift
-----------

``rp_drift`` runs the loop update of the specification at the RTL's widths: Pq 32 bits, Racc 50 bits, ``R = (Racc + 2^15) >> 16``, ``Pq += (e * Pq0) >> (16 + KI)`` and ``Racc -= (e * R0) >> KI``. With one update per cycle, Pq0 and R0 are the values from before the seventh update back, the ones that the photon read when it entered the fold. It renews Racc at every window close with the divide latency of 50 updates. The error e is uniform over its 16 bits, the worst case of a background photon. A weak pull toward the nominal period, 1/16 of the relative period error, stands in for the loop's feedback so that Pq does not wander off over 10^10 steps. At the smallest period the pull holds Pq against the lower limit, and 0.2% of the steps (19.6 million of 10^10) are held there. Each thread runs four independent streams. The check computes ``|R * Pq / 2^60 - 1|`` after every update and fails when any window exceeds 1e-4.

A window is the longest one at its period (512 symbols at M = 64) with one update in every core cycle. That is 8,192 updates at 217.015625 LSB, 37,768 at 1000.5 LSB and 151,000 at 4000 LSB.

=============== ============= ======= ===== ============ ============= ========
renewal         P (LSB)       window  KI    updates      worst error   result
=============== ============= ======= ===== ============ ============= ========
model's         217.015625    8,192   12    10^10        7.12e-5       pass
model's         1000.5        37,768  14    2.5 x 10^9   3.12e-5       pass
model's         4000.0        151,000 15    2.5 x 10^9   3.05e-5       pass
none            217.015625    8,192   12    10^8         8.49e-2       fails, as required
quotient late   217.015625    8,192   15    10^8         2.43e-4       fails, as required
=============== ============= ======= ===== ============ ============= ========

The run of 10^10 updates took 87 s at two threads. The steps from entry values raise its worst figure from 6.07e-5, which the same run gave while each update stepped from the current Pq and R, because the seven updates in flight add a term of either sign to every step. The figures are ``make model`` output, as measured when this section was written, and its drift runs are::

    build/model/rp_drift --updates 1e10 --ki 12 --period 217.015625 --window 8192
    build/model/rp_drift --updates 2.5e9 --ki 14 --period 1000.5 --window 37768
    build/model/rp_drift --updates 2.5e9 --ki 15 --period 4000.0 --window 151000
    build/model/rp_drift --updates 1e8 --ki 12 --period 217.015625 --renewal none
    build/model/rp_drift --updates 1e8 --ki 15 --period 217.015625 --renewal late

Every run names its period, because the program's default is 217.0 LSB. There Pq starts below the clamp range, and at KI 15 no step can reach the range, so the late quotient would pass unseen.

Within a window R x P falls by the sum of the squared relative steps, about ``N * 2^(-2 KI) / 12`` for N updates, so the gain sets a floor on KI. KI 11 at 8,192 updates reaches 2.20e-4, and KI 12 is the smallest gain that holds the bound for the longest window at 217.015625 LSB. At KI 15 the largest part is the floor of the Pq step, which lowers Pq by half a unit per update, 1.9e-5 over 8,192 updates (runs outside the target: ``--updates 1e8 --ki 11`` and ``--ki 15`` at 217.015625 LSB).

Event ring fill
---------------

``ring_fill.py`` runs one second of full load (96 M photons/s, 0.8 of them in data slots, as the specification assumes) at M = 16, symbol by symbol, with Poisson event counts. A window closes at its first photon after its end plus 7 cycles, and its table is ready 3.4 us later. The expander then sends the window's symbols, one 8-slot word every two core cycles, and a symbol's events leave the ring with its last word. Freeing at the link, not at the count stage, puts the figure slightly above the real fill. The check fails at 6,080 events (6,144 less the 64-event admission margin) or at more than four closed windows waiting.

=============== ======= ============= =========== ============== ========
P (LSB)         window  largest fill  growth      windows queued result
=============== ======= ============= =========== ============== ========
217.0           128     5,753         4,915 /s    17             fails
217.0           256     6,103         4,915 /s    9              fails
217.0139        128     750           none        2              pass
217.0139        256     1,104         none        2              pass
217.015625      128     743           none        2              pass
217.015625      256     1,097         none        2              pass
1% above link   128     761,795       760,000 /s  2,252          fails, as required
=============== ======= ============= =========== ============== ========

The last five rows are ``make model`` output, as measured when this section was written, and the target runs::

    python3 model/ring_fill.py --rate-excess 0.01
    python3 model/ring_fill.py --rate-excess 0
    python3 model/ring_fill.py --period 217.015625

The rows at 217.0 LSB come from ``python3 model/ring_fill.py --period 217.0``, which is not part of the target.

At 217.0 LSB the data slots arrive at 460.83 M slots/s, 64 ppm above the link's 460.8 M, so the expander falls behind by 64 us every second and the ring never settles. The window queue passes four windows after about 0.15 s and the ring passes the admission margin after about one second. The link rate is matched at 217.0139 LSB (``--rate-excess 0``), the reference run. The specification therefore sets 0x0D90_4000 (217.015625 LSB) as the smallest period that a set may load. There the data slots arrive 8 ppm below the link rate, and the fill stays near one window plus the estimate time. ``RING_PERIOD`` in ``model.mk`` is that period, and the run at 217.0 LSB is kept in the table only as the case that led to it.

Acquisition odds
----------------

``acquisition_odds.py`` draws the slot sums of whole windows the way a PPM transmitter sends them. Every symbol carries one pulse in a random data slot, so the pulses per data slot are a multinomial draw of W symbols over M slots, and each pulse adds a Poisson count of mean ``pulse`` to its slot. Every slot adds a Poisson background count of mean ``W * b``, and the transmitter's slot 0 lies at a random slot of the grid. The sums run through the model's own ``guard_start``, ``guard_margin`` and ``guard_contrast``, and the script counts the passing searches at each offset o from the true gap.

With q_o the share of passing searches at offset o and passes drawn independently, a rule of k agreeing passing searches in a row first locks at o in proportion to ``q_o^k / (1 + q_o + ... + q_o^(k-1))``, after ``1 / sum(q_o^k / (1 + q_o + ... + q_o^(k-1)))`` passing searches. The chip uses k = 3. The 95% bound redraws the pass count of every offset as a Poisson count 2,000 times and takes the 95th percentile of the off-grid share. An offset with no pass in the run adds nothing to the bound.

``make model-odds`` runs the specification's points at mu >= 0.8 and fails when one has over 0.03% of first locks off grid, or when a first lock at M = 16, 128-symbol windows, mu = 0.8 and 0.129 background photons per slot (point s16-0.8) takes over 44,000 windows on average. It runs the check with ``--confirm 2``, which must fail on the off-grid share, then with ``--bound 9`` at point s16-0.8 alone, which must fail on the windows to lock, and then with the chip's rule (three agreeing searches, the neighbour bound of 8), which decides. The three runs take about 8 minutes at one thread. The table is the output of::

    python3 model/acquisition_odds.py --check --windows 2000000

Pulse is signal photons per pulse and b background photons per slot, and passes count windows that pass both tests. The off-grid shares are in percent. N is the neighbour test alone with a lock on every pass, and columns 1, 2 and 3 take both tests with that many agreeing passing searches. The lock columns give the mean windows to the first lock. The l rows hold mu = 0.8 at lower background.

============ == === ====== ===== ==== ============= ====== ===== ==== ===== ====== ======= ======= ====== ====== =======
point        M  W   pulse  b     mu   passes/window passes N     1    2     3      bound 2 bound 3 lock N lock 2 lock 3
============ == === ====== ===== ==== ============= ====== ===== ==== ===== ====== ======= ======= ====== ====== =======
b            64 128 2.59   0.129 0.84 8.47e-04      1695   11.72 8.61 0.184 0.0034 0.257   0.0061  685    2,699  4,250
d            16 128 0.645  0.129 0.84 1.54e-04      309    13.11 1.94 0.038 0.0007 0.130   0.0046  1,542  13,327 20,197
e            64 512 2.59   0.129 1.68 2.30e-02      46038  0.07  0.07 0.000 0.0000 0.000   0.0000  43     87     131
i            32 128 1.3    0.129 0.84 2.93e-04      586    13.45 3.24 0.038 0.0004 0.095   0.0021  1,039  7,170  10,941
j            64 128 1.6    0.05  0.80 5.03e-04      1006   14.54 8.65 0.191 0.0037 0.302   0.0080  1,132  4,550  7,166
s16-0.8      16 128 0.6161 0.129 0.80 1.13e-04      227    17.42 3.96 0.078 0.0012 0.260   0.0090  1,833  18,713 28,674
s64-0.8      64 512 1.19   0.129 0.80 3.51e-04      702    6.76  4.56 0.054 0.0005 0.109   0.0019  1,519  6,109  9,390
s16-1.0      16 128 0.7835 0.129 1.00 4.69e-04      939    6.41  0.75 0.003 0.0000 0.012   0.0001  704    4,308  6,486
l16-128-0.05 16 128 0.4    0.05  0.80 1.16e-04      233    16.74 6.01 0.167 0.0043 0.452   0.0219  2,342  18,817 29,185
l16-128-0.02 16 128 0.2698 0.02  0.80 2.55e-05      51     17.22 0.00 0.000 0.0000 0.000   0.0000  13,245 78,431 117,647
l32-128-0.05 32 128 0.8    0.05  0.80 1.64e-04      329    16.96 7.29 0.200 0.0047 0.446   0.0174  1,854  13,604 21,260
l32-128-0.02 32 128 0.5396 0.02  0.80 3.95e-05      79     10.04 3.80 0.101 0.0019 0.574   0.0364  8,734  53,616 82,103
============ == === ====== ===== ==== ============= ====== ===== ==== ===== ====== ======= ======= ====== ====== =======

With two agreeing searches eight of the twelve points exceed 0.03% (up to 0.200% at l32-128-0.05), and the check fails. With three, the largest share is 0.0047% (l32-128-0.05) and s16-0.8 locks after 28,674 windows; with the neighbour bound of 9 the same point takes 57,678 windows, and the check fails. The three-search shares rest on the few passes off the gap, 0 to 146 per point. Two 95% bounds are wide: l32-128-0.02 reaches 0.0364%, over the limit, on 79 passes, and l16-128-0.02 rests on 51 passes, none off the gap, so its share of 0 and its 117,647 windows to lock are rough figures.

Without ``--check`` the script runs every point of its list, or those named with ``--points``, and prints the same columns. Points a to h are full-load points with a tenth or a fifth of the photons as signal, and the s rows sweep mu at 0.129 background photons per slot. On background alone (points z16 and z64) every pass is off grid, and the script gives the locks per window. The neighbour test alone passed 6.2e-5 of the windows at M = 16 and 1.15e-4 at M = 64; with the contrast test no window of 2 million passed at either, so a lock on background alone, which needs three such passes at the same g, was not seen. The default of 100,000 windows per point runs in about 10 s for the points of the check.

Window sizes
------------

We recomputed the sizes of the specification, section Window sizes, in ``test_window_sizes``:

- A pass and its table take 390 cycles, 3.39 us. With the 3 cycles before the pass it still ends before 7/8 of the shortest window, 128 symbols at M = 16 and 217.015625 LSB, which lasts 3.89 us. That is the least time between two closes that take a pass, since a photon that closes a window with a pass W/8 or more symbols into its own window freezes that window.
- The fill estimate 96 M/s x 0.8 x (W_time + 3.4 us) reaches 6,144 events at W_time = 76.6 us, or 75.8 us against the admission margin.
- The longest window at M = 16 lasts 17.8 us. At M = 64 the 512-symbol window lasts 71.1 us and needs about 5,722 events, 358 below the margin.

These hold only while the expander keeps up with the slot rate, which it does at every period that a set may load (see above).
