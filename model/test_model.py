import math
import os
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bulkhead_model as bm
import ring_fill

ROOT = Path(__file__).resolve().parent.parent
RP_DRIFT = Path(os.environ.get("RP_DRIFT", ROOT / "build" / "model" / "rp_drift"))
PQ_217 = 217 << 20
PQ_1000 = 1049100288
P_SMALLEST = 217.015625
PQ_SMALLEST = 13889 << 14     # 0x0D90_4000
CYCLE_LSB = 0x43D1 / 16


# RECIPROCAL

def test_reciprocal_at_217():
    assert PQ_217 == 227540992
    assert bm.racc_of(PQ_217) == 332062645336073
    assert bm.r_of(332062645336073) == 5066873861
    assert bm.r_of(bm.racc_of(PQ_217)) == round(2 ** 60 / PQ_217)


def test_reciprocal_at_1000_5():
    assert bm.period_to_pq(1000.5) == PQ_1000
    assert bm.racc_of(PQ_1000) == 72021583246305
    assert bm.r_of(72021583246305) == 1098962147


def test_reciprocal_at_smallest_period():
    # Pq = 13889 * 2^14, so Racc = round(2^62 / 13889) and R = round(2^46 / 13889)
    assert PQ_SMALLEST == 0x0D904000 == bm.PQ_MIN
    assert bm.period_to_pq(P_SMALLEST) == PQ_SMALLEST
    assert bm.racc_of(PQ_SMALLEST) == ((1 << 63) + 13889) // (2 * 13889) == 332038737016876
    assert bm.r_of(332038737016876) == 5066509049
    assert round(2 ** 46 / 13889) == 5066509049


def test_reciprocal_widths():
    assert bm.racc_of(bm.PQ_MIN) < 2 ** 50
    assert bm.r_of(bm.racc_of(bm.PQ_MIN)) < 2 ** 34
    assert bm.r_of(bm.racc_of(bm.PQ_MAX)) >= 2 ** 28


# FOLD

def test_fold_at_217():
    # 3 symbols, 5 slots and 100 LSB past B
    result = bm.fold(14205, 1000, 0, 0, bm.racc_of(PQ_217), PQ_217, 16)
    assert result.in_range
    assert result.offset == 14205 << 16
    assert ((result.offset >> 8) * 5066873861) >> 32 == 4290040
    assert (result.slot_absolute, result.fraction) == (65, 30200)
    assert (result.k, result.slot, result.symbol) == (3, 5, 1003)
    assert (result.bin, result.error) == (3, -2568)
    assert result.symbol_start == (3 * 20 * PQ_217) >> 4


def test_fold_at_1000_5_guard_slot():
    # M = 32: 2 symbols and 37 slots (a guard slot) past B, plus 0.6 slot
    b = 5_000_000 << 16
    result = bm.fold(5117659, 7, b, 0, bm.racc_of(PQ_1000), PQ_1000, 32)
    assert result.offset == 7710900224
    assert (result.slot_absolute, result.fraction) == (117, 39334)
    assert (result.k, result.slot, result.symbol) == (2, 37, 9)
    assert (result.bin, result.error) == (4, 6566)
    assert result.symbol_start == 332925501440


def test_fold_negative_offset():
    b = 100000 << 16
    result = bm.fold(100000 - 300, 0, b, 0, bm.racc_of(PQ_217), PQ_217, 16)
    assert result.offset == -300 << 16
    assert (result.slot_absolute, result.fraction) == (-2, 40469)
    assert (result.k, result.slot) == (-1, 18)
    assert result.symbol == 2 ** 24 - 1
    assert (result.bin, result.error) == (4, 7701)
    assert result.symbol_start == b - 20 * 217 * 2 ** 16 == 6269173760


def test_fold_phase_correction():
    racc = bm.racc_of(PQ_217)
    plain = bm.fold(14205, 0, 0, 0, racc, PQ_217, 16)
    shifted = bm.fold(14205, 0, 0, 100 << 16, racc, PQ_217, 16)
    assert shifted.offset == plain.offset - (100 << 16)
    assert (shifted.slot, shifted.bin) == (5, 0)


@pytest.mark.parametrize("tag,b,in_range", [
    (0, 2 ** 39, True),          # offset -2^39
    (0, 2 ** 39 + 1, False),
    (2 ** 24, 1, True),          # offset 2^40 - 1
    (2 ** 24, 0, False),
    (2 ** 24 + 5, 0, False),
])
def test_fold_range_limits(tag, b, in_range):
    result = bm.fold(tag, 0, b, 0, bm.racc_of(PQ_217), PQ_217, 16)
    assert result.in_range == in_range


def test_fold_offset_wraps_at_56_bits():
    b = (1 << 56) - (10 << 16)
    result = bm.fold(0, 0, b, 0, bm.racc_of(PQ_217), PQ_217, 16)
    assert result.offset == 10 << 16


@pytest.mark.parametrize("m", [16, 32, 64])
def test_slot_split(m):
    s_total = bm.symbol_slots(m)
    assert s_total == {16: 20, 32: 40, 64: 80}[m]
    racc = bm.racc_of(PQ_217)
    b = 10 ** 6 << 16
    cases = [(-1, -1, s_total - 1), (0, 0, 0), (s_total - 1, 0, s_total - 1), (s_total, 1, 0),
             (3 * s_total + m, 3, m), (-s_total - 1, -2, s_total - 1)]
    for slot_absolute, k, slot in cases:
        tag = 10 ** 6 + round((slot_absolute + 0.5) * 217)
        result = bm.fold(tag, 100, b, 0, racc, PQ_217, m)
        assert (result.slot_absolute, result.k, result.slot) == (slot_absolute, k, slot)
        assert result.symbol == 100 + k


def test_bin_and_error():
    racc = bm.racc_of(PQ_217)
    expected = {0: (0, -32768), 13: (0, -28842), 27: (0, -24614), 28: (1, -24312),
                108: (3, -152), 109: (4, 151), 216: (7, 32465)}
    for lsb, (bin_index, error) in expected.items():
        result = bm.fold(lsb, 0, 0, 0, racc, PQ_217, 16)
        assert (result.bin, result.error) == (bin_index, error)
        assert result.fraction == (((lsb << 8) * 5066873861) >> 32)


# LOOP UPDATE

def step_now(c, pq, racc, error, kp, ki):
    """A loop step whose photon entered with the present Pq and R."""
    return bm.loop_step(c, pq, racc, error, kp, ki, pq, bm.r_of(racc))


def test_loop_step_hand_worked():
    racc = bm.racc_of(PQ_SMALLEST)
    c, pq, racc_next = step_now(0, PQ_SMALLEST, racc, 1000, 4, 10)
    assert c == 13563                    # 1000 * 13889 / 1024 = 13563.48
    assert pq == PQ_SMALLEST + 3390      # 1000 * 13889 / 4096 = 3390.87
    assert racc_next == racc - 4947762743   # 1000 * 5066509049 / 1024


def test_loop_step_floors_negative_steps():
    racc = bm.racc_of(PQ_SMALLEST)
    c, pq, racc_next = step_now(0, PQ_SMALLEST + 1000, racc, -1, 4, 10)
    assert c == -14                      # -227558376 / 2^24 = -13.56
    assert pq == PQ_SMALLEST + 996       # -227558376 / 2^26 = -3.39
    assert racc_next == racc + 4947763   # 5066509049 / 1024 = 4947762.74


def test_loop_step_gains_off():
    racc = bm.racc_of(PQ_SMALLEST)
    assert step_now(5, PQ_SMALLEST, racc, 30000, 0, 0) == (5, PQ_SMALLEST, racc)
    c, pq, racc_next = step_now(5, PQ_SMALLEST, racc, 30000, 3, 0)
    assert (pq, racc_next) == (PQ_SMALLEST, racc) and c != 5


def test_loop_step_saturates_c():
    racc = bm.racc_of(PQ_SMALLEST)
    c, _, _ = step_now(bm.C_LIMIT - 10, PQ_SMALLEST, racc, 32767, 1, 0)
    assert c == bm.C_LIMIT
    c, _, _ = step_now(-bm.C_LIMIT + 10, PQ_SMALLEST, racc, -32768, 1, 0)
    assert c == -bm.C_LIMIT


def test_loop_step_holds_at_period_limits():
    racc = bm.racc_of(PQ_SMALLEST)
    assert step_now(0, PQ_SMALLEST, racc, -100, 0, 8) == (0, PQ_SMALLEST, racc)
    racc = bm.racc_of(bm.PQ_MAX - 10)
    assert step_now(0, bm.PQ_MAX - 10, racc, 1000, 0, 8) == (0, bm.PQ_MAX - 10, racc)

    # at KI 8 and e = -1 the step is floor(-Pq / 2^24) = -14 near the limit
    racc = bm.racc_of(PQ_SMALLEST + 14)
    _, pq, racc_next = step_now(0, PQ_SMALLEST + 14, racc, -1, 0, 8)
    assert pq == PQ_SMALLEST and racc_next != racc
    racc = bm.racc_of(PQ_SMALLEST + 13)
    assert step_now(0, PQ_SMALLEST + 13, racc, -1, 0, 8) == (0, PQ_SMALLEST + 13, racc)


def test_loop_relative_steps_match():
    racc = bm.racc_of(PQ_SMALLEST)
    _, pq, racc_next = step_now(0, PQ_SMALLEST, racc, 20000, 0, 6)
    product = bm.r_of(racc_next) * pq / 2 ** 60
    step = 20000 / 2 ** 22
    assert product == pytest.approx(1 - step * step, abs=2e-9)


def test_pacer_step():
    assert bm.pacer_step(2 ** 24 - 1, 1000, PQ_217, 16) == (0, 1000 + 20 * 217 * 2 ** 16)
    assert bm.pacer_step(5, 0, PQ_1000, 32)[1] == (40 * PQ_1000) >> 4


def test_grid_move():
    assert bm.grid_move(0, 51, PQ_217) == (51 * PQ_217) >> 8 == 45330432
    assert bm.grid_move(0, -7, PQ_217) == -6221824
    assert bm.grid_move(bm.C_LIMIT, 1271, PQ_217) == bm.C_LIMIT


# HISTOGRAM AND EVENTS

def test_histogram_word_layout():
    counts = np.zeros((80, 8), dtype=np.int64)
    counts[0, 0] = 1
    counts[0, 1] = 2
    counts[79, 7] = 65535
    counts[5, 4] = 7
    words = bm.histogram_words(counts)
    assert len(words) == 320
    assert words[0] == 0x0002_0001
    assert words[319] == 0xFFFF_0000
    assert words[22] == 7
    assert bm.histogram_word_index(79, 6) == 319


def test_event_packing():
    assert bm.event_value(0x1234, 5) == ((0x1234 & 0x1FF) << 7) | 5 == 0x1A05
    assert bm.event_words([0x0001, 0x0002, 0x0003]) == [0x0002_0001, 0xFFFF_0003]
    assert bm.event_words([]) == []
    assert max(bm.event_value(n, s) for n in (0, 511) for s in range(64)) < 0xFFFF


# FLUX ESTIMATE AND LLR TABLE

def test_log2_table():
    assert bm.LOG2 == tuple(math.floor(256 * math.log2(1 + m / 16) + 0.5) for m in range(16))


def test_leading_one_and_log():
    assert bm.log2_fixed(256) == 0
    assert bm.log2_fixed(512) == 256
    assert bm.log2_fixed(20736) == 6 * 256 + 82
    assert bm.log2_fixed((1 << 24) - 1 + 256) == 16 * 256


def test_table_from_known_histogram():
    # guard 32 counts, data 256 flat plus 512 in one bin
    counts = np.zeros((20, 8), dtype=np.int64)
    counts[16:20, :] = 1
    counts[:16, :] = 2
    counts[0, 3] += 512
    result = bm.estimate(counts, 16, 7, 0)
    assert (result.data, result.guard, result.signal) == (768, 32, 640)
    assert result.rho == 20480
    assert result.log2_value == 1618
    assert result.ln_value == 1118
    assert result.per_symbol == 1280
    assert result.llr == (-4, -1, 3, 3, 3, 3, 3, 3)
    assert result.table == 0b011_011_011_011_011_011_111_100 == 0x6DB6FC
    assert bm.estimate(counts, 16, 7, 2).llr == (-4, -3, 3, 3, 3, 3, 3, 3)


def test_table_scale_and_clamp():
    counts = np.zeros((40, 8), dtype=np.int64)
    counts[32:, :] = 10           # Gs = 640
    counts[:32, :] = 10           # D = 2560 flat
    counts[7, 4] += 1000
    result = bm.estimate(counts, 32, 9, 0)
    assert result.signal == 2560 + 1000 - 4 * 640
    assert result.rho == (8 * 1000 * 256) // 640 == 3200
    assert result.ln_value == ((bm.log2_fixed(3456) * 177) >> 8)
    assert result.per_symbol == (1000 * 256) >> 9 == 500
    for k, value in enumerate(result.llr):
        assert value == max(-4, min(3, (k * result.ln_value - 500 + 128) >> 8))


def test_table_no_signal_and_saturated_rho():
    counts = np.zeros((20, 8), dtype=np.int64)
    counts[:, :] = 3
    assert not bm.estimate(counts, 16, 7, 0).has_signal
    counts = np.zeros((20, 8), dtype=np.int64)
    counts[2, 2] = 65535
    result = bm.estimate(counts, 16, 7, 0)
    assert result.guard == 0 and result.signal == 65531
    assert result.rho == 2 ** 24 - 1


def test_table_packing_round_trip():
    llr = (-4, -3, -2, -1, 0, 1, 2, 3)
    assert bm.unpack_table(bm.pack_table(llr)) == llr
    assert bm.pack_table(llr) == 0o32107654


# ACQUISITION SEARCH

def test_acquisition_gap_and_peak():
    counts = np.full((20, 8), 10, dtype=np.int64)
    counts[7:11, :] = 0
    counts[:, 5] += 3
    result = bm.acquisition_search(counts, 16)
    assert (result.guard_start, result.peak_bin) == (7, 5)
    assert result.a16 == 11 * 16 + 10 - 7 == 179
    assert result.passed


def test_acquisition_gap_wraps():
    counts = np.full((20, 8), 10, dtype=np.int64)
    counts[[18, 19, 0, 1], :] = 1
    counts[:, 0] += 1
    result = bm.acquisition_search(counts, 16)
    assert (result.guard_start, result.peak_bin) == (18, 0)
    assert result.a16 == 2 * 16 + 0 - 7 == 25
    assert result.passed


def test_acquisition_ties_take_smallest():
    counts = np.zeros((40, 8), dtype=np.int64)
    assert bm.acquisition_search(counts, 32).guard_start == 0
    assert bm.acquisition_search(counts, 32).peak_bin == 0
    assert bm.acquisition_search(counts, 32).a16 == 8 * 16 - 7
    assert not bm.acquisition_search(counts, 32).passed
    counts[:, :] = 5
    counts[3:11, :] = 0
    counts[20:28, :] = 0
    counts[:, 2] += 1
    counts[:, 6] += 1
    result = bm.acquisition_search(counts, 32)
    assert (result.guard_start, result.peak_bin) == (3, 2)
    assert result.passed


def margin_counts(data, guard, first_guard=16):
    """M = 16 slot sums in bin 0, with the four guard slots from first_guard on."""
    counts = np.zeros((20, 8), dtype=np.int64)
    counts[:, 0] = data
    counts[[(first_guard + i) % 20 for i in range(4)], 0] = guard
    return counts


@pytest.mark.parametrize("data,guard,found", [
    (10, 0, True),       # L = R = 10, 100 > 8 * 10
    (9, 0, True),        # 81 > 8 * 9, which a bound of 9 would refuse
    (8, 0, False),       # 64 = 8 * 8 is not enough
    (25, 5, True),       # 400 > 8 * 30
    (14, 5, False),      # 81 < 8 * 19
])
def test_acquisition_margin(data, guard, found):
    for first_guard in (16, 18, 0, 1):
        result = bm.acquisition_search(margin_counts(data, guard, first_guard), 16)
        assert result.guard_start == first_guard
        assert result.margin == found


def test_acquisition_margin_each_side():
    counts = margin_counts(10, 0)
    counts[15, 0] = 8                      # before the guard: L = 8, 64 = 8 * 8
    assert not bm.acquisition_search(counts, 16).margin
    counts = margin_counts(10, 0)
    counts[0, 0] = 8                       # after the guard: R = 8
    assert not bm.acquisition_search(counts, 16).margin
    counts = margin_counts(10, 0)
    counts[19, 0] = 1                      # last guard slot: L = 9, 81 < 8 * 11
    result = bm.acquisition_search(counts, 16)
    assert result.guard_start == 16 and not result.margin


def contrast_counts(ones):
    """M = 16 with an empty guard, both neighbours at 10 and single counts in data slots."""
    counts = np.zeros((20, 8), dtype=np.int64)
    counts[[15, 0], 0] = 10
    counts[list(ones), 0] = 1
    return counts


def test_acquisition_contrast_bound():
    # Gs = 0, so X = V = T, and the test asks T^2 > 25 T.
    failing = bm.acquisition_search(contrast_counts((3, 6, 9, 12, 14)), 16)
    assert failing.guard_start == 16 and failing.margin and not failing.contrast
    passing = bm.acquisition_search(contrast_counts((1, 3, 6, 9, 12, 14)), 16)
    assert passing.guard_start == 16 and passing.margin and passing.contrast and passing.passed


def test_acquisition_contrast_with_guard_counts():
    # T = 16 * 12 + 4 * 2 = 200, Gs = 8: X = 160, V = 320, 25600 > 8000
    slot_sums = np.array([12] * 16 + [2] * 4)
    assert bm.guard_contrast(slot_sums, 16, 4)
    # T = 16 * 4 + 4 * 2 = 72, Gs = 8: X = 32, V = 192, 1024 < 4800
    slot_sums = np.array([4] * 16 + [2] * 4)
    assert not bm.guard_contrast(slot_sums, 16, 4)


def test_acquisition_contrast_limit():
    # Far above any count that a window holds: X = 16 (d - a) and V = 16 d + 64 a,
    # so 25 V exceeds X^2, and only the limit at 2^17 passes the first case.
    guard = 11_000_000
    slot_sums = np.array([guard + 8192] * 16 + [guard] * 4)
    assert bm.guard_contrast(slot_sums, 16, 4)
    slot_sums = np.array([guard + 8191] * 16 + [guard] * 4)
    assert not bm.guard_contrast(slot_sums, 16, 4)


def test_acquisition_batch_matches_single():
    rng = np.random.default_rng(3)
    slot_sums = rng.poisson(np.r_[np.full(16, 9.0), np.full(4, 2.0)], size=(200, 20))
    g = bm.guard_start(slot_sums, 4)
    margin = bm.guard_margin(slot_sums, g, 4)
    contrast = bm.guard_contrast(slot_sums, g, 4)
    for row in range(200):
        counts = np.zeros((20, 8), dtype=np.int64)
        counts[:, 0] = slot_sums[row]
        result = bm.acquisition_search(counts, 16)
        assert (result.guard_start, result.margin, result.contrast) == (g[row], margin[row], contrast[row])


# CONFIRMATION

def strong_windows(rng, first, windows, grid):
    truth, _ = ppm_stream(rng, 128 * windows, 16, P_SMALLEST, grid, 3.0, 0.01, jitter=0.01,
                          first=128 * first)
    return truth


def test_lock_needs_the_same_guard_three_times():
    # Window 1 moves the transmitter's grid by one slot, so its g differs from
    # window 0's, window 2 confirms window 1 and window 3 locks.
    rng = np.random.default_rng(31)
    origin = 10_000
    grid = origin + 3.2 * P_SMALLEST
    truth = strong_windows(rng, 0, 1, grid) + strong_windows(rng, 1, 4, grid + P_SMALLEST)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         bm.Control(acquire=True))
    feed(tracker, [t for t, *_ in truth])
    tracker.drain()
    results = [w.acquisition_result for w in tracker.windows[:4]]
    assert all(result.passed for result in results)
    assert [result.guard_start for result in results] == [19, 0, 0, 0]
    assert [result.locks for result in results] == [False, False, False, True]
    assert tracker.locked and tracker.windows[4].acquisition_result is None


def test_differing_pass_restarts_confirmation():
    # g goes 19, 19, 0, 0, 0: the third pass differs and takes the candidate
    # unconfirmed, so the lock comes with the fifth.
    rng = np.random.default_rng(44)
    origin = 10_000
    grid = origin + 3.2 * P_SMALLEST
    truth = strong_windows(rng, 0, 2, grid) + strong_windows(rng, 2, 4, grid + P_SMALLEST)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         bm.Control(acquire=True))
    feed(tracker, [t for t, *_ in truth])
    tracker.drain()
    results = [w.acquisition_result for w in tracker.windows[:5]]
    assert all(result.passed for result in results)
    assert [result.guard_start for result in results] == [19, 19, 0, 0, 0]
    assert [result.locks for result in results] == [False, False, False, False, True]


def test_candidate_cleared_by_restart_and_new_m():
    rng = np.random.default_rng(37)
    origin = 10_000
    grid = origin + 3.2 * P_SMALLEST
    truth = strong_windows(rng, 0, 1, grid)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         bm.Control(acquire=True))
    last = feed(tracker, [t for t, *_ in truth] + [int(grid + 128 * 20.5 * P_SMALLEST)])
    tracker.run_until(last + 8)
    assert tracker.windows[0].acquisition_result.passed and tracker.candidate == (19, 16)
    tracker.confirmed = True

    # a set with a new period and the same M keeps the candidate and its confirmation
    tracker.apply(bm.Settings(m=16, window_log2=7, period=P_SMALLEST + 1, origin=origin))
    last = tracker.photon(int(grid + 256 * 20.5 * P_SMALLEST), last + 20).cycle
    tracker.run_until(last + 8)
    assert tracker.candidate == (19, 16) and tracker.confirmed

    # a set with a new M clears it
    tracker.apply(bm.Settings(m=32, window_log2=7, period=P_SMALLEST + 1, origin=origin))
    last = tracker.photon(int(grid + 384 * 20.5 * P_SMALLEST), last + 20).cycle
    tracker.run_until(last + 8)
    assert tracker.settings.m == 32 and tracker.candidate is None and not tracker.confirmed

    # so does a range restart with ACQUIRE set
    tracker.candidate = (3, 32)
    tracker.confirmed = True
    record = tracker.photon(int(grid + 384 * 20.5 * P_SMALLEST) + 2 ** 24 + 5000, last + 20)
    tracker.run_until(last + 30)
    assert record.status == "range" and tracker.candidate is None and not tracker.confirmed


# PERIOD RANGE

@pytest.mark.parametrize("period,legal", [
    (217.0, False),
    (P_SMALLEST - 2 ** -20, False),    # Pq 0x0D90_3FFF
    (P_SMALLEST, True),
    (4096.0 - 2 ** -20, True),         # Pq 2^32 - 1
    (4096.0, False),
])
def test_set_period_range(period, legal):
    settings = bm.Settings(m=16, window_log2=7, period=period)
    if legal:
        assert bm.Tracker(settings).pq == round(period * 2 ** 20)
    else:
        with pytest.raises(ValueError):
            bm.Tracker(settings)


# PHOTON STREAMS

def ppm_stream(rng, symbols, m, period, origin, signal, background, jitter=0.02, first=0):
    """Tags of a PPM stream, each with its true (symbol, slot, bin)."""
    s_total = bm.symbol_slots(m)
    truth = []
    data = rng.integers(0, m, symbols)
    for symbol in range(first, first + symbols):
        items = [(data[symbol - first], 0.5 + rng.normal(0, jitter)) for _ in range(rng.poisson(signal))]
        for _ in range(rng.poisson(background * s_total)):
            items.append((int(rng.integers(0, s_total)), (int(rng.integers(0, 8)) + 0.5) / 8))
        for slot, fraction in items:
            fraction = min(max(fraction, 0.07), 0.93)
            slot_absolute = symbol * s_total + slot
            tag = int(round(origin + (slot_absolute + fraction) * period))

            # Take the bin of the rounded tag, because rounding moves a
            # photon near a bin edge across it.
            fraction = (tag - origin) / period - slot_absolute
            truth.append((tag, symbol, slot, int(fraction * 8)))
    truth.sort()
    return truth, data


def decoded_share(llrs, data):
    """Share of symbols whose sent slot holds the largest LLR."""
    best = llrs.max(axis=1)
    return np.mean(llrs[np.arange(len(data)), data] == best)


def cycles_of(tags, spacing=None):
    cycles = []
    last = -1
    for tag in tags:
        cycle = int(tag / CYCLE_LSB) if spacing is None else last + spacing
        cycle = max(cycle, last + 1)
        cycles.append(cycle)
        last = cycle
    return cycles


def feed(tracker, tags):
    """Feed tags at their arrival cycles, each after the entry of the one before."""
    last = -1
    for tag in tags:
        last = tracker.photon(tag, max(int(tag / CYCLE_LSB), last + 1)).cycle
    return last


def test_open_loop_fold_matches_grid():
    rng = np.random.default_rng(7)
    truth, data = ppm_stream(rng, 3 * 128 + 1, 16, P_SMALLEST, 50_000, 2.0, 0.02)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, scale=2, period=P_SMALLEST,
                                     origin=50_000))
    for tag, symbol, slot, bin_index in truth:
        record = tracker.photon(tag)
        assert (record.status, record.fold.symbol, record.fold.slot, record.fold.bin) == (
            "folded", symbol, slot, bin_index)
        assert not record.uncertain
    closed = tracker.closed_windows()
    assert [w.start for w in closed] == [0, 128, 256]
    assert tracker.open_window.start == 384
    assert tracker.photon_count == len(truth)
    for window, llrs in tracker.llr_stream():
        assert llrs.shape == (128, 16)
        assert window.estimate.has_signal
        assert window.table == window.estimate.table
        symbol_data = data[window.start:window.start + 128]
        assert decoded_share(llrs, symbol_data) > 0.9


def test_window_counts_and_events():
    rng = np.random.default_rng(3)
    truth, _ = ppm_stream(rng, 129, 16, P_SMALLEST, 0, 1.5, 0.05)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    for tag, *_ in truth:
        tracker.photon(tag)
    window = tracker.windows[0]
    inside = [t for t in truth if t[1] < 128]
    assert window.counts.sum() == len(inside)
    for _, symbol, slot, bin_index in inside[:50]:
        assert window.counts[slot, bin_index] >= 1
    assert window.events == [bm.event_value(s, sl) for _, s, sl, _ in inside if sl < 16]
    words = bm.event_words(window.events)
    assert len(words) == (len(window.events) + 1) // 2


def test_llr_words_layout():
    llrs = np.array([[(i % 8) - 4 for i in range(16)], [3] * 16])
    words = bm.llr_words(llrs)
    assert [sof for sof, _ in words] == [True, False, True, False]
    assert words[0][1] == bm.pack_table((-4, -3, -2, -1, 0, 1, 2, 3))
    assert words[2][1] == 0o33333333


def test_count_saturates():
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    tracker.windows[0].counts[5, 3] = 65535
    record = tracker.photon(1180)          # 5.4374 slots: slot 5, bin 3
    assert (record.fold.slot, record.fold.bin) == (5, 3)
    assert tracker.windows[0].counts[5, 3] == 65535


def test_empty_windows_take_latest_table():
    rng = np.random.default_rng(5)
    truth, _ = ppm_stream(rng, 128, 16, P_SMALLEST, 0, 3.0, 0.01)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, scale=1))
    for tag, *_ in truth:
        tracker.photon(tag)
    tracker.photon(int((3 * 128 * 20 + 2.5) * P_SMALLEST))
    first, second, third = tracker.closed_windows()
    assert first.estimate.has_signal
    assert second.photons == 0 and second.estimate is None
    assert second.table == third.table == first.table
    assert tracker.window_llrs(second).shape == (128, 16)
    assert np.all(tracker.window_llrs(second) == bm.unpack_table(first.table)[0])


def test_freeze_and_fixed():
    rng = np.random.default_rng(9)
    truth, _ = ppm_stream(rng, 130, 16, P_SMALLEST, 0, 2.0, 0.02)
    control = bm.Control(freeze=True, fixed=True, table_fixed=0x123456)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    for tag, *_ in truth:
        tracker.photon(tag)
    window = tracker.windows[0]
    assert window.frozen and window.counts.sum() == 0 and window.estimate is None
    assert window.events and window.expand
    assert window.table == 0x123456
    tracker.write(fixed=False)
    more, _ = ppm_stream(rng, 130, 16, P_SMALLEST, 0, 2.0, 0.02, first=130)
    for tag, *_ in more:
        tracker.photon(tag)
    assert tracker.windows[1].table == 0


def test_fixed_window_keeps_latest_table():
    rng = np.random.default_rng(23)
    symbol_slots = 20 * P_SMALLEST
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    first, _ = ppm_stream(rng, 128, 16, P_SMALLEST, 0, 3.0, 0.01)
    second, _ = ppm_stream(rng, 128, 16, P_SMALLEST, 0, 5.0, 0.0, first=128)
    for tag, *_ in first + second[:1]:
        tracker.photon(tag)
    tracker.write(fixed=True)
    for tag, *_ in second[1:]:
        tracker.photon(tag)
    tracker.photon(int((256 + 0.5) * symbol_slots + 17.5 * P_SMALLEST))   # guard slot only
    tracker.write(fixed=False)
    tracker.photon(int((384 + 0.5) * symbol_slots))
    windows = tracker.closed_windows()
    assert windows[0].estimate.has_signal and windows[1].estimate.has_signal
    assert windows[1].estimate.table != windows[0].estimate.table
    assert not windows[2].estimate.has_signal
    assert windows[2].table == tracker.latest_table == windows[0].estimate.table


def test_late_photon_dropped():
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    tracker.photon(int((128 * 20 + 3.5) * P_SMALLEST))
    late = tracker.photon(int((127 * 20 + 3.5) * P_SMALLEST))
    assert late.status == "late" and tracker.late_count == 1
    assert tracker.windows[1].photons == 1


def test_range_error_restarts_grid():
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=1000),
                         bm.Control())
    tracker.photon(1000 + 1194)            # 5.5 slots
    tag = 1000 + 2 ** 24 + 10
    record = tracker.photon(tag)
    assert record.status == "range" and tracker.range_flag
    assert tracker.windows[0].closed
    assert tracker.open_window.start == 128 and tracker.n_ref == 128
    assert tracker.b == (tag << 16) - 7111168      # Pq >> 5 = 13889 * 2^9
    assert tracker.c == 0

    # 700 LSB past the photon is 808.5 LSB or 3.73 slots past the new B
    after = tracker.photon(tag + 700)
    assert (after.fold.symbol, after.fold.slot, after.fold.bin) == (128, 3, 5)


def test_fold_across_time_wrap():
    origin = 0xFF_FFFF_D7FF             # B = 0xFFFF_FFD7_FF0000, 10,241 LSB before the wrap
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         bm.Control())
    before = tracker.photon(origin + 760)       # 3.5 slots
    assert (before.status, before.fold.symbol, before.fold.slot) == ("folded", 0, 3)

    # Epoch 0, tag 0x0000CC: 10,445 LSB past B. Without the reduction modulo
    # 2^56 the offset would lie 2^40 LSB below that, a range error.
    assert (0xCC << 16) - (origin << 16) < bm.OFFSET_LOW
    after = tracker.photon(0xCC)
    assert after.status == "folded" and not tracker.range_flag
    assert after.fold.offset == 0x28CD_0000
    assert (after.fold.symbol, after.fold.slot, after.fold.bin) == (2, 8, 1)
    assert tracker.n_ref == 2 and tracker.b == after.fold.symbol_start
    assert tracker.b == ((origin << 16) + 2 * 20 * PQ_SMALLEST // 16) % 2 ** 56
    assert not tracker.closed_windows()


# CYCLE-EXACT LOOP

def test_update_reaches_eighth_cycle():
    control = bm.Control(track=True, kp=4, ki=0)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)

    # 584 LSB is 2.691 slots: pos = (149504 R) >> 32 = 176360, f = 45288
    first = tracker.photon(584, cycle=10)
    assert (first.fold.slot, first.fold.fraction, first.fold.error) == (2, 45288, 12520)
    step = 169814                          # 12520 * 13889 / 1024 = 169814.73
    blind = tracker.photon(751, cycle=17)
    seen = tracker.photon(968, cycle=18)
    assert blind.fold.offset == 751 << 16
    assert seen.fold.offset == (968 << 16) - step
    tracker.drain()


def test_overlapping_updates_step_from_entry_values():
    control = bm.Control(track=True, kp=2, ki=10)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    pq_start, racc_start = tracker.pq, tracker.racc
    r_start = bm.r_of(racc_start)

    # The second photon enters before the first one's update lands in cycle 17.
    first = tracker.photon(584, cycle=10)
    second = tracker.photon(1042, cycle=13)
    assert (first.fold.slot, first.fold.error) == (2, 12520)
    assert (second.fold.slot, second.fold.error) == (4, 19758)
    assert (second.fold.pq, second.fold.r) == (pq_start, r_start)

    tracker.run_until(18)
    pq_first, racc_first, c_first = tracker.pq, tracker.racc, tracker.c
    assert pq_first == pq_start + 42453          # 12520 * 13889 / 4096 = 42453.68
    assert c_first == 679258                     # 12520 * 13889 / 256 = 679258.91

    tracker.drain()
    assert tracker.pq == pq_first + 66996        # 19758 * 13889 / 4096 = 66996.79
    assert tracker.racc == racc_first - 97757896279   # 19758 * 5066509049 / 1024
    assert tracker.c == c_first + 1071948        # 19758 * 13889 / 256 = 1071948.68

    # The update cycle's own Pq and R would have given other values.
    stale = bm.loop_step(c_first, pq_first, racc_first, 19758, 2, 10,
                         pq_first, bm.r_of(racc_first))
    assert stale[0] != tracker.c and stale[1] != tracker.pq and stale[2] != tracker.racc


def test_gain_write_reaches_updates_two_cycles_later():
    control = bm.Control(track=True, kp=0, ki=12)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)

    # photons in cycles 0 to 6, the GAIN word in cycle 7, then cycles 9 to 15
    ahead = [tracker.photon(int((20 + i + 0.3) * P_SMALLEST), cycle=i) for i in range(7)]
    tracker.write(cycle=7, kp=6, ki=14)
    with pytest.raises(ValueError):
        tracker.photon(int((27 + 0.3) * P_SMALLEST), cycle=8)
    behind = [tracker.photon(int((20 + i + 0.3) * P_SMALLEST), cycle=i + 2) for i in range(7, 14)]
    tracker.drain()

    # The update of cycle 8 (entry 1) is the last on the old gains, that of cycle 9 the first on the new.
    assert all(p.status == "folded" and p.fold.slot < 16 for p in ahead + behind)
    assert [p.gains for p in ahead] == [(0, 12)] * 2 + [(6, 14)] * 5
    assert all(p.gains == (6, 14) for p in behind)


def test_gain_write_matches_replay_with_per_photon_gains():
    settings = bm.Settings(m=16, window_log2=7, period=P_SMALLEST)
    tracker = bm.Tracker(settings, bm.Control(track=True, kp=3, ki=12))
    records = [tracker.photon(int((20 + i + 0.7) * P_SMALLEST), cycle=i) for i in range(4)]
    tracker.write(cycle=8, kp=5, ki=13)
    tracker.drain()

    # All four fold against the start state. The updates of cycles 7 to 9 keep
    # the old gains, and that of cycle 10, two cycles after the word, takes the new.
    assert [r.gains for r in records] == [(3, 12)] * 3 + [(5, 13)]
    pq, racc = settings.pq(), bm.racc_of(settings.pq())
    c = 0
    for record in records:
        assert (record.fold.pq, record.fold.r) == (settings.pq(), bm.r_of(bm.racc_of(settings.pq())))
        c, pq, racc = bm.loop_step(c, pq, racc, record.fold.error, *record.gains, record.fold.pq, record.fold.r)
    assert (tracker.c, tracker.pq, tracker.racc) == (c, pq, racc)
    late = bm.loop_step(0, settings.pq(), bm.racc_of(settings.pq()), records[3].fold.error, 3, 12,
                        records[3].fold.pq, records[3].fold.r)
    assert late != bm.loop_step(0, settings.pq(), bm.racc_of(settings.pq()), records[3].fold.error, 5, 13,
                                records[3].fold.pq, records[3].fold.r)


def test_restart_steps_back_from_entry_period():
    control = bm.Control(track=True, ki=10)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    pq_start = tracker.pq
    tracker.photon(584, cycle=10)
    tag = 2 ** 24 + 10
    record = tracker.photon(tag, cycle=12)
    tracker.drain()
    assert record.status == "range"
    assert tracker.pq != pq_start
    assert tracker.b == (tag << 16) - (pq_start >> 5)


def test_grid_move_ends_rate_hold():
    # A seed whose first three windows pass the search with the same g.
    rng = np.random.default_rng(23)
    origin = 10_000
    grid = origin + 3.2 * P_SMALLEST
    truth, _ = ppm_stream(rng, 385, 16, P_SMALLEST, grid, 3.0, 0.01, jitter=0.01)
    control = bm.Control(acquire=True, track=True, kp=6, ki=10)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         control)
    tags = [t for t, *_ in truth]
    last = feed(tracker, tags)
    tracker.run_until(last + bm.UPDATE_DELAY + 1)
    assert tracker.windows[0].acquisition_result.passed
    assert not tracker.windows[0].acquisition_result.locks
    assert not tracker.windows[1].acquisition_result.locks
    close = tracker.windows[2].close_cycle
    land = close + bm.ACQUISITION_LATENCY
    entry = land - bm.UPDATE_DELAY

    # One data-slot photon lands before the move and one after it. Both fold
    # on the grid at ORIGIN, 0.9 of a slot in, so both errors are positive.
    in_flight = tracker.photon(int(grid + (390 * 20 + 3.7) * P_SMALLEST), cycle=entry - 3)
    behind = tracker.photon(int(grid + (391 * 20 + 3.7) * P_SMALLEST), cycle=entry)
    assert behind.cycle == entry + 1
    tracker.run_until(entry - 3 + bm.UPDATE_DELAY)
    c_ahead, pq_ahead, racc_ahead = tracker.c, tracker.pq, tracker.racc
    tracker.run_until(land)
    assert in_flight.status == "folded" and in_flight.fold.slot < 16
    assert in_flight.gains == (6, 0) and not tracker.locked
    assert tracker.c != c_ahead
    assert (tracker.pq, tracker.racc) == (pq_ahead, racc_ahead)

    c_before = tracker.c
    tracker.run_until(land + 1)
    assert tracker.windows[2].acquisition_result.locks
    a16 = tracker.windows[2].acquisition_result.a16
    assert tracker.locked
    assert tracker.c == bm.grid_move(c_before, a16, pq_ahead)
    tracker.run_until(land + 2)
    assert behind.status == "folded" and behind.fold.slot < 16 and behind.gains == (6, 10)
    assert tracker.pq != pq_ahead and tracker.racc != racc_ahead


def test_rate_held_while_search_runs():
    rng = np.random.default_rng(23)
    period = 250.0
    origin = 10_000
    grid = origin + 7.6 * period
    truth, _ = ppm_stream(rng, 4 * 128, 16, period * (1 + 1e-4), grid, 2.9, 0.01, jitter=0.03)
    control = bm.Control(acquire=True, track=True, kp=6, ki=12)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=period, origin=origin), control)
    pq_start, racc_start = tracker.pq, tracker.racc
    tags = [t for t, *_ in truth]
    last = -1
    for tag in tags:
        last = tracker.photon(tag, max(int(tag / CYCLE_LSB), last + 1)).cycle
        if not tracker.locked:
            assert (tracker.pq, tracker.racc) == (pq_start, racc_start)
    tracker.drain()
    assert tracker.locked and tracker.windows[2].acquisition_result.locks
    assert tracker.pq != pq_start

    # updates before the move step C alone, those after it the rate too
    land = tracker.windows[2].close_cycle + bm.ACQUISITION_LATENCY
    updated = [p for p in tracker.photons if p.gains is not None]
    held = [p for p in updated if p.cycle + bm.UPDATE_DELAY < land]
    full = [p for p in updated if p.cycle + bm.UPDATE_DELAY > land]
    assert len(held) > 200 and all(p.gains == (6, 0) for p in held)
    assert len(full) > 100 and all(p.gains == (6, 12) for p in full)

    # A range restart with ACQUIRE set holds the rate again until the next move.
    pq_locked, racc_locked = tracker.pq, tracker.racc
    last = tracker.photons[-1]
    restart_tag = tags[-1] + 2 ** 24 + 5000
    record = tracker.photon(restart_tag, last.cycle + 10)
    tracker.run_until(last.cycle + 20)
    assert record.status == "range" and not tracker.locked
    more = tracker.photon(restart_tag + 3000, last.cycle + 30)
    tracker.run_until(last.cycle + 40)
    assert more.status == "folded" and more.fold.slot < 16 and more.gains == (6, 0)
    assert (tracker.pq, tracker.racc) == (pq_locked, racc_locked)


def test_set_load_with_acquire_clear_ends_search():
    control = bm.Control(acquire=True, track=True, kp=6, ki=12)
    settings = bm.Settings(m=16, window_log2=7, period=P_SMALLEST)
    tracker = bm.Tracker(settings, control)
    for index, symbol in enumerate(range(10, 120, 10)):
        tracker.photon(int((symbol * 20 + 4.6) * P_SMALLEST), cycle=20 * index)
    tracker.write(cycle=400, acquire=False)
    tracker.apply(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    closing = tracker.photon(int((130 * 20 + 4.6) * P_SMALLEST), cycle=410)
    tracker.run_until(418)
    assert tracker.windows[0].closed and tracker.windows[0].acquisition_result is not None
    assert tracker.locked and not tracker.windows[1].acquisition and tracker.windows[1].expand

    # The closing photon folds again under the loaded set, after the search ended.
    tracker.run_until(440)
    assert closing.cycle == 417 + bm.REPLAY_DELAY and closing.gains == (6, 12)

    # the search's grid move is cancelled, and the next photon steps the rate
    c_loaded = tracker.c
    tracker.run_until(418 + bm.ACQUISITION_LATENCY)
    assert tracker.c == c_loaded
    after = tracker.photon(int((131 * 20 + 4.6) * P_SMALLEST), cycle=420 + bm.ACQUISITION_LATENCY)
    tracker.drain()
    assert after.gains == (6, 12)


def test_in_flight_photons_advance_once():
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), bm.Control())
    a = tracker.photon(int((5 * 20 + 2.5) * P_SMALLEST), cycle=0)
    b = tracker.photon(int((5 * 20 + 9.5) * P_SMALLEST), cycle=1)
    c = tracker.photon(int((6 * 20 + 1.5) * P_SMALLEST), cycle=2)
    assert a.fold.symbol == b.fold.symbol == 5 and c.fold.symbol == 6
    tracker.run_until(8)
    assert tracker.n_ref == 5 and tracker.b == a.fold.symbol_start
    tracker.run_until(9)
    assert tracker.n_ref == 5 and tracker.b == a.fold.symbol_start
    tracker.drain()
    assert tracker.n_ref == 6 and tracker.b == c.fold.symbol_start == 1706680320   # 120 Pq / 16


def test_cycle_mode_matches_open_loop_for_sparse_photons():
    rng = np.random.default_rng(11)
    truth, _ = ppm_stream(rng, 300, 16, P_SMALLEST, 0, 1.0, 0.01)
    settings = bm.Settings(m=16, window_log2=7, period=P_SMALLEST)
    open_loop = bm.Tracker(settings)
    timed = bm.Tracker(settings)
    for index, (tag, *_) in enumerate(truth):
        a = open_loop.photon(tag)
        b = timed.photon(tag, cycle=index * 8)
        assert (a.fold.symbol, a.fold.slot, a.fold.bin) == (b.fold.symbol, b.fold.slot, b.fold.bin)
    timed.drain()
    assert [w.table for w in open_loop.closed_windows()] == [w.table for w in timed.closed_windows()]


def test_tracking_follows_period_offset():
    rng = np.random.default_rng(13)
    true_period = P_SMALLEST * (1 + 2e-4)
    truth, _ = ppm_stream(rng, 2000, 16, true_period, 0, 2.0, 0.01, jitter=0.03)
    control = bm.Control(track=True, kp=6, ki=12)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tags = [t for t, *_ in truth]
    tracked = []
    for tag, cycle in zip(tags, cycles_of(tags)):
        tracker.photon(tag, cycle)
        tracked.append(tracker.pq)
    tracker.drain()

    # At KI 12 a background photon moves Pq by up to 1.2e-4, so the
    # period is checked as a mean over the second half of the run.
    mean = np.mean(tracked[len(tracked) // 2:]) / 2 ** 20
    assert mean == pytest.approx(true_period, rel=2e-5)
    assert abs(bm.r_of(tracker.racc) * tracker.pq / 2 ** 60 - 1) < 1e-4
    wrong = sum(1 for p, t in zip(tracker.photons, truth) if p.fold.slot != t[2])
    assert wrong < 0.01 * len(truth)


def test_renewal_after_divide_latency():
    rng = np.random.default_rng(17)
    truth, _ = ppm_stream(rng, 128, 16, P_SMALLEST, 0, 2.0, 0.05)
    control = bm.Control(track=True, kp=8, ki=10)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tags = [t for t, *_ in truth] + [int((140 * 20 + 4.5) * P_SMALLEST)]
    cycles = cycles_of(tags)
    for tag, cycle in zip(tags, cycles):
        tracker.photon(tag, cycle)
    tracker.run_until(cycles[-1] + bm.UPDATE_DELAY + 1)
    window = tracker.windows[0]
    assert window.closed and window.close_cycle == cycles[-1] + bm.UPDATE_DELAY
    close = window.close_cycle
    before = tracker.racc
    assert before != bm.racc_of(tracker.pq)
    tracker.run_until(close + bm.DIVIDE_LATENCY)
    assert tracker.racc == before
    tracker.run_until(close + bm.DIVIDE_LATENCY + 1)
    assert tracker.racc == bm.racc_of(tracker.pq)


def test_renewal_keeps_steps_during_divide():
    rng = np.random.default_rng(17)
    truth, _ = ppm_stream(rng, 128, 16, P_SMALLEST, 0, 2.0, 0.05)
    control = bm.Control(track=True, kp=8, ki=10)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tags = [t for t, *_ in truth] + [int((140 * 20 + 4.5) * P_SMALLEST)]
    cycles = cycles_of(tags)
    for tag, cycle in zip(tags, cycles):
        tracker.photon(tag, cycle)
    close = cycles[-1] + bm.UPDATE_DELAY
    tracker.run_until(close + 1)
    assert tracker.windows[0].close_cycle == close
    pq_close, racc_close = tracker.pq, tracker.racc

    # two data-slot photons update inside the divide
    inside = [tracker.photon(int((140 * 20 + 7.3) * P_SMALLEST), cycle=close + 10),
              tracker.photon(int((140 * 20 + 11.8) * P_SMALLEST), cycle=close + 20)]
    tracker.run_until(close + bm.DIVIDE_LATENCY)
    assert all(p.status == "folded" and p.fold.slot < 16 for p in inside)
    assert tracker.pq != pq_close
    racc_steps = tracker.racc - racc_close
    tracker.run_until(close + bm.DIVIDE_LATENCY + 1)
    assert tracker.racc == bm.racc_of(pq_close) + racc_steps
    assert abs(bm.r_of(tracker.racc) * tracker.pq / 2 ** 60 - 1) < 1e-6


def test_pacer_closes_windows_in_gaps():
    control = bm.Control(pacer=True)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tracker.photon(751, cycle=0)
    tracker.run_until(6)
    assert tracker.n_ref == 0
    gap = 200_000
    tracker.run_until(gap)
    estimate = 751 + CYCLE_LSB * (gap - 1)
    expected = math.floor((estimate - 16384) / (20 * P_SMALLEST)) - 1
    assert abs(tracker.n_ref - expected) <= 1
    closed = tracker.closed_windows()
    assert len(closed) == tracker.n_ref // 128
    assert all(w.photons == 0 for w in closed[1:])
    after = tracker.photon(int(estimate) + 10, cycle=gap)
    assert after.status == "pending"
    tracker.drain()
    assert after.status == "folded"


def test_pacer_waits_for_margin():
    control = bm.Control(pacer=True, cycle_lsb=16)    # 1 LSB per cycle
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tracker.photon(0, cycle=0)

    # the next symbol starts at 20 P = 4340.3125 LSB, so X > 20724.3125
    first = 20725
    tracker.run_until(first)
    assert tracker.n_ref == 0
    tracker.run_until(first + 1)
    assert tracker.n_ref == 1
    assert tracker.b == 284446720          # 20 Pq / 16 = 13889 * 2^10 * 20


def test_acquisition_moves_grid():
    rng = np.random.default_rng(21)
    origin = 10_000
    grid = origin + 3.2 * P_SMALLEST
    truth, data = ppm_stream(rng, 6 * 128, 16, P_SMALLEST, grid, 4.0, 0.01, jitter=0.01)
    control = bm.Control(acquire=True)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         control)
    assert not tracker.locked
    feed(tracker, [t for t, *_ in truth])
    tracker.drain()
    first, second, third = tracker.windows[:3]
    assert first.acquisition and second.acquisition and third.acquisition
    assert not first.expand and not second.expand and not third.expand
    for window, locks in ((first, False), (second, False), (third, True)):
        result = window.acquisition_result
        assert (result.guard_start, result.peak_bin) == (19, 5)
        assert result.a16 == 51 and result.passed and result.locks == locks
    assert tracker.locked
    assert tracker.c == 45333696           # 51 Pq / 256 = 51 * 13889 * 64
    assert not tracker.windows[3].expand
    assert tracker.windows[4].expand
    for record, (_, symbol, slot, _) in zip(tracker.photons, truth):
        if record.window >= 4 and record.status == "folded":
            assert (record.fold.symbol, record.fold.slot) == (symbol, slot)
    stream = list(tracker.llr_stream())
    assert [w.index for w, _ in stream] == [4]
    for window, llrs in stream:
        assert decoded_share(llrs, data[window.start:window.start + 128]) > 0.9


def test_failed_acquisition_repeats():
    rng = np.random.default_rng(29)
    origin = 10_000
    grid = origin + 3.2 * P_SMALLEST
    weak, _ = ppm_stream(rng, 128, 16, P_SMALLEST, grid, 0.3, 0.01, jitter=0.01)
    strong, data = ppm_stream(rng, 6 * 128, 16, P_SMALLEST, grid, 3.0, 0.01, jitter=0.01, first=128)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=origin),
                         bm.Control(acquire=True))
    feed(tracker, [t for t, *_ in weak + strong])
    tracker.drain()
    first, second, third, fourth = tracker.windows[:4]
    assert first.acquisition and not first.acquisition_result.passed
    assert second.acquisition and second.acquisition_result.passed
    assert third.acquisition and third.acquisition_result.passed
    assert not second.acquisition_result.locks and not third.acquisition_result.locks
    assert fourth.acquisition and fourth.acquisition_result.locks
    assert fourth.acquisition_result.a16 == 51
    assert tracker.locked
    assert [w.expand for w in tracker.windows[:6]] == [False] * 5 + [True]
    stream = list(tracker.llr_stream())
    assert [w.index for w, _ in stream] == [5]
    assert decoded_share(stream[0][1], data[5 * 128 - 128:6 * 128 - 128]) > 0.9


def test_open_loop_refuses_tracking():
    tracker = bm.Tracker(bm.Settings(period=P_SMALLEST), bm.Control(track=True))
    with pytest.raises(ValueError):
        tracker.photon(100)


# R x P DRIFT

def drift_run(updates, window, ki, renew, seed=1):
    rng = np.random.default_rng(seed)
    errors = rng.integers(-32768, 32768, updates)
    pq = bm.period_to_pq(300.0)
    racc = bm.racc_of(pq)
    worst = 0.0

    # One update per cycle, as at full load, so each one steps from the
    # Pq and R that were current seven updates before it.
    entries = [(pq, bm.r_of(racc))] * bm.UPDATE_DELAY
    for index, error in enumerate(errors):
        fold_pq, fold_r = entries.pop(0)
        entries.append((pq, bm.r_of(racc)))
        _, pq, racc = bm.loop_step(0, pq, racc, int(error), 0, ki, fold_pq, fold_r)
        worst = max(worst, abs(bm.r_of(racc) * pq / 2 ** 60 - 1))
        if renew and (index + 1) % window == 0:
            racc = bm.racc_of(pq)
    return worst


def test_drift_with_renewal_in_model():
    assert drift_run(40_000, 512, 10, True) < 1e-4


def test_drift_without_renewal_in_model():
    assert drift_run(40_000, 512, 10, False) > 1e-4


def run_drift_program(*arguments):
    if not RP_DRIFT.exists():
        pytest.fail(f"{RP_DRIFT} is missing: build it with make model")
    return subprocess.run([str(RP_DRIFT), *arguments], capture_output=True, text=True, timeout=300)


def test_drift_program_passes():
    result = run_drift_program("--updates", "2e7", "--ki", "12", "--period", "217.015625")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "rp_drift: PASS" in result.stdout


@pytest.mark.parametrize("arguments", [
    ("--renewal", "none", "--ki", "12"),
    ("--renewal", "late", "--ki", "15"),
    ("--ki", "9"),
])
def test_drift_program_fails_on_bad_input(arguments):
    result = run_drift_program("--updates", "2e7", "--period", "217.015625", *arguments)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "rp_drift: FAIL" in result.stdout


def test_drift_program_rejects_bad_arguments():
    assert run_drift_program("--ki", "0").returncode == 2


# RING FILL

def test_ring_fill_at_smallest_period():
    result = ring_fill.run(P_SMALLEST, 16, 256, 0.02, 96e6, 0.8, 3.4e-6, 7, 1)
    assert result["worst_fill"] < 6144 - 64
    assert result["worst_queue"] <= 4


def test_ring_fill_overflows_above_link_rate():
    period = ring_fill.link_matched_period(16) / 1.01
    result = ring_fill.run(period, 16, 128, 0.02, 96e6, 0.8, 3.4e-6, 7, 1)
    assert result["worst_fill"] > 6144 - 64


def test_ring_fill_main_reports_failure():
    assert ring_fill.main(["--seconds", "0.01", "--rate-excess", "0.01"]) == 1
    assert ring_fill.main(["--seconds", "0.01", "--period", "217.015625"]) == 0


# WINDOW SIZES

def test_window_sizes():
    cycle = 1 / 115.2e6
    pass_time = (330 + 60) * cycle
    assert pass_time == pytest.approx(3.4e-6, abs=0.05e-6)
    shortest = 128 * 20 * P_SMALLEST * 8e-12
    assert shortest == pytest.approx(4.44e-6, abs=0.005e-6)
    assert (3 + 330 + 60) * cycle < shortest * 7 / 8

    allowed = 6144 / (96e6 * 0.8) - 3.4e-6
    assert allowed == pytest.approx(76.6e-6, abs=0.1e-6)
    longest_16 = 512 * 20 * P_SMALLEST * 8e-12
    longest_64 = 512 * 80 * P_SMALLEST * 8e-12
    assert longest_16 == pytest.approx(17.8e-6, abs=0.05e-6) and longest_16 < allowed
    assert longest_64 == pytest.approx(71.1e-6, abs=0.05e-6) and longest_64 < allowed
    assert 96e6 * 0.8 * (longest_64 + 3.4e-6) < 6144 - 64
    assert 1024 * 80 * P_SMALLEST * 8e-12 > allowed


def test_link_rate_at_fastest_slot_period():
    link = 115.2e6 / 2 * 8
    assert link == 460.8e6
    matched = ring_fill.link_matched_period(64)
    assert matched == pytest.approx(217.0139, abs=1e-4)

    # 0.8 / (P * 8 ps) against 460.8 M slots/s
    assert 16 / 20 / (217.0 * 8e-12) / link - 1 == pytest.approx(64.0e-6, abs=0.1e-6)
    assert 16 / 20 / (P_SMALLEST * 8e-12) / link - 1 == pytest.approx(-8.0e-6, abs=0.1e-6)
    assert 217.0 < matched < P_SMALLEST


def test_ring_levels_against_symbol_loop():
    rng = np.random.default_rng(23)
    m, window = 16, 128
    symbol_time = 20 * 217.0 * 8e-12
    events = rng.poisson(3.0, 40 * window)
    close = (np.arange(1, 41) * window) * symbol_time + rng.exponential(1e-8, 40)
    fill, queued, _ = ring_fill.levels(events, close, m, window, symbol_time, 3.4e-6)

    symbol_send = 4 / 115.2e6
    sent = []
    last = 0.0
    for symbol in range(len(events)):
        start = close[symbol // window] + 3.4e-6
        last = max(last, start) + symbol_send if symbol % window == 0 else last + symbol_send
        sent.append(last)
    for symbol in range(len(events)):
        now = (symbol + 1) * symbol_time
        held = sum(int(events[i]) for i in range(symbol + 1) if sent[i] >= now)
        assert fill[symbol] == held
    for k in range(40):
        waiting = sum(1 for j in range(k + 1) if sent[j * window + window - 1] > close[k])
        assert queued[k] == waiting


def test_set_loads_at_window_close():
    rng = np.random.default_rng(29)
    truth, _ = ppm_stream(rng, 100, 16, P_SMALLEST, 0, 2.0, 0.02)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    for tag, *_ in truth:
        tracker.photon(tag)
    tracker.apply(bm.Settings(m=32, window_log2=8, period=218.5))
    assert tracker.settings.m == 16
    tracker.photon(int((128 * 20 + 2.5) * P_SMALLEST))
    window = tracker.open_window
    assert (window.start, window.m, window.length) == (128, 32, 256)
    assert tracker.pq == bm.period_to_pq(218.5)
    assert tracker.racc == bm.racc_of(tracker.pq)
    assert tracker.windows[0].m == 16


def test_set_load_over_several_boundaries():
    period = 256.0
    tracker = bm.Tracker(bm.Settings(m=32, window_log2=7, period=period))
    for symbol in (5, 6, 7):
        tracker.photon(int((symbol * 40 + 3.5) * period))
    tracker.apply(bm.Settings(m=64, window_log2=8, period=period))
    tracker.photon(int((700 * 40 + 3.5) * period))
    first, *skipped = tracker.closed_windows()
    assert (first.start, first.m, first.length) == (0, 32, 128)
    assert [(w.start, w.m, w.length) for w in skipped] == [(128, 64, 256), (384, 64, 256)]
    window = tracker.open_window
    assert (window.start, window.m, window.length) == (640, 64, 256)


def late_close_tracker(last_symbol):
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST))
    for symbol in range(128, 132):
        tracker.photon(int((symbol * 20 + 2.5) * P_SMALLEST))
    tracker.photon(int((last_symbol * 20 + 2.5) * P_SMALLEST))
    return tracker


def test_late_close_freezes_own_window():
    tracker = late_close_tracker(256 + 127)
    closing = tracker.photon(int((384 * 20 + 2.5) * P_SMALLEST))
    first, passed, frozen = tracker.closed_windows()
    assert passed.estimate is not None
    assert frozen.frozen and frozen.photons == 1 and frozen.estimate is None
    assert frozen.counts.sum() == 0 and frozen.table == tracker.latest_table
    assert closing.window == 3 and not tracker.open_window.frozen


def test_early_close_keeps_own_window():
    tracker = late_close_tracker(256 + 15)
    assert not tracker.open_window.frozen and tracker.open_window.counts.sum() == 1
    tracker = late_close_tracker(256 + 16)
    assert tracker.open_window.frozen and tracker.open_window.counts.sum() == 0


def test_rollover_moves_pacer_estimate():
    control = bm.Control(pacer=True)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tracker.photon(2 ** 24 - 5000, cycle=0)
    tracker.rollover(1, cycle=2)
    assert (tracker.newest_tag, tracker.newest_cycle) == (2 ** 24, 2)
    tracker.rollover(1, cycle=100)
    assert tracker.newest_cycle == 2


def test_set_load_folds_crossing_and_later_photons_under_new_set():
    old_period = 0x1F4E99EC / 2 ** 20
    new_period = 0x146EA400 / 2 ** 20
    tracker = bm.Tracker(bm.Settings(m=32, window_log2=7, period=old_period), bm.Control(fixed=True))
    for index, symbol in enumerate((10, 20, 30)):
        tracker.photon(int((symbol * 40 + 3.5) * old_period), cycle=10 * index)
    tracker.apply(bm.Settings(m=64, window_log2=7, period=new_period))
    start = int(128 * 40 * old_period) + 1
    crossing = tracker.photon(start + int(1.5 * new_period), cycle=200)
    later = [tracker.photon(start + int((slot + 0.5) * new_period), cycle=200 + slot // 2)
             for slot in range(2, 78, 2)]
    tracker.drain()
    window = tracker.windows[1]
    assert window.m == 64 and tracker.pq == bm.period_to_pq(new_period)
    assert crossing.cycle == 207 + bm.REPLAY_DELAY and crossing.status == "folded"
    assert (crossing.fold.symbol, crossing.fold.slot) == (128, 1)
    assert [(p.fold.symbol, p.fold.slot) for p in later] == [(128, slot) for slot in range(2, 78, 2)]
    assert all(p.status == "folded" and p.window == 1 for p in later)
    assert window.photons == 1 + len(later) and tracker.late_count == 0
    assert later[-1].cycle > later[6].cycle >= crossing.cycle + 7


def test_rollover_at_time_wrap_moves_estimate():
    control = bm.Control(pacer=True, cycle_lsb=0)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST,
                                     origin=2 ** 40 - 2 ** 20), control)
    tracker.photon(2 ** 40 - 2 ** 20 + 1000, cycle=0)
    tracker.rollover(0, cycle=20)
    assert (tracker.newest_tag, tracker.newest_cycle) == (0, 20)
    tracker.run_until(2000)
    assert tracker.n_ref == 237


def test_estimate_waits_for_photon_or_rollover():
    control = bm.Control(pacer=True, cycle_lsb=17361)
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST, origin=2 ** 39 + 5000), control)
    tracker.run_until(1000)
    assert tracker.n_ref == 0 and tracker.newest_cycle is None
    tracker.rollover(0x8001, cycle=1000)
    assert (tracker.newest_tag, tracker.newest_cycle) == (0x8001 << 24, 1000)

    # a range restart clears the estimate until the next photon
    tracker = bm.Tracker(bm.Settings(m=16, window_log2=7, period=P_SMALLEST), control)
    tracker.photon(1000, cycle=0)
    record = tracker.photon(1000 + 2 ** 24, cycle=5)
    tracker.run_until(13)
    assert record.status == "range" and tracker.newest_cycle is None
