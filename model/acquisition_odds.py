import argparse
import math
import sys

import numpy as np

import bulkhead_model
from bulkhead_model import guard_contrast, guard_margin, guard_start, symbol_slots

CHUNK = 50_000
BACKGROUND_PERIOD = 217.015625   # LSB, the smallest period that a set may load
LSB_SECONDS = 8e-12


def sweep_pulse(mu, m, window, background):
    """Photons per pulse that give mu at this background."""
    b = window * background
    s = (mu * mu + math.sqrt(mu ** 4 + 8 * b * mu * mu)) / 2
    return s * m / window


# OPERATING POINTS
# (name, M, window symbols, signal photons per pulse, background photons per slot)
POINTS = [
    ("a", 64, 128, 1.29, 0.145),
    ("b", 64, 128, 2.59, 0.129),
    ("c", 16, 512, 0.3225, 0.145),
    ("d", 16, 128, 0.645, 0.129),
    ("e", 64, 512, 2.59, 0.129),
    ("f", 16, 512, 0.645, 0.129),
    ("g", 64, 256, 1.29, 0.145),
    ("h", 16, 256, 0.3225, 0.145),
    ("i", 32, 128, 1.3, 0.129),
    ("j", 64, 128, 1.6, 0.05),
    ("z16", 16, 128, 0.0, 0.16),
    ("z64", 64, 512, 0.0, 0.16),
]
for mu in (0.4, 0.6, 0.8, 1.0, 1.2, 1.5):
    POINTS.append((f"s16-{mu}", 16, 128, round(sweep_pulse(mu, 16, 128, 0.129), 4), 0.129))
    POINTS.append((f"s64-{mu}", 64, 512, round(sweep_pulse(mu, 64, 512, 0.129), 4), 0.129))
# mu = 0.8 at lower background, where a search passes less often
for m, window, background in ((16, 128, 0.05), (16, 128, 0.02), (32, 128, 0.05), (32, 128, 0.02)):
    POINTS.append((f"l{m}-{window}-{background}", m, window,
                   round(sweep_pulse(0.8, m, window, background), 4), background))

# The specification's table at mu >= 0.8, the PPM points i and j, and mu = 0.8 at lower background.
CHECK_POINTS = ["s16-0.8", "s64-0.8", "d", "b", "s16-1.0", "e", "i", "j",
                "l16-128-0.05", "l16-128-0.02", "l32-128-0.05", "l32-128-0.02"]
CHECK_LIMIT = 0.0003
# Windows to the first lock at M = 16, 128-symbol windows, mu = 0.8, 0.129 background photons per slot.
LOCK_POINT = "s16-0.8"
LOCK_LIMIT = 44_000


def signal_to_noise(m, window, pulse, background):
    s = window * pulse / m
    b = window * background
    return s / math.sqrt(2 * b + s)


def draw_passes(m, window, pulse, background, windows, seed):
    """Passes per guard offset from the true gap: neighbour test alone, and with the contrast test."""
    s_total = symbol_slots(m)
    guard_slots = m // 4
    rng = np.random.default_rng(seed)
    margin_only = np.zeros(s_total, dtype=np.int64)
    both = np.zeros(s_total, dtype=np.int64)
    done = 0
    while done < windows:
        count = min(CHUNK, windows - done)

        # one pulse per symbol in a random data slot, background in every slot
        pulses = rng.multinomial(window, np.full(m, 1 / m), size=count)
        slot_sums = rng.poisson(window * background, size=(count, s_total)).astype(np.int64)
        slot_sums[:, :m] += rng.poisson(pulse * pulses)

        # transmitter's slot 0 at a random slot of the grid
        shift = rng.integers(0, s_total, size=count)
        index = (np.arange(s_total)[None, :] - shift[:, None]) % s_total
        slot_sums = np.take_along_axis(slot_sums, index, axis=1)
        true_start = (m + shift) % s_total

        g = guard_start(slot_sums, guard_slots)
        margin = guard_margin(slot_sums, g, guard_slots)
        contrast = guard_contrast(slot_sums, g, guard_slots)
        offset = (g - true_start) % s_total
        margin_only += np.bincount(offset[margin], minlength=s_total)
        both += np.bincount(offset[margin & contrast], minlength=s_total)
        done += count
    return margin_only, both


def off_grid_single(per_window):
    total = per_window.sum()
    return (total - per_window[0]) / total if total else math.nan


def first_lock_weights(share, searches):
    """First locks per offset when `searches` agreeing passing searches in a row must agree.

    With passing searches drawn independently over the offsets, a run of k
    equal offsets o first completes at o in proportion to
    q_o^k / (1 + q_o + ... + q_o^(k-1))."""
    weight = share ** searches
    return weight / sum(share ** power for power in range(searches))


def off_grid_confirmed(per_window, searches):
    total = per_window.sum()
    if not total:
        return math.nan
    first = first_lock_weights(per_window / total, searches)
    return 1 - first[0] / first.sum()


def windows_to_lock(per_window, searches):
    """Mean windows to the first lock: 1 / sum(first-lock weights) passing searches."""
    total = per_window.sum()
    if not total:
        return math.nan
    return 1 / (first_lock_weights(per_window / total, searches).sum() * total)


def off_grid_bound(passes, searches, rng, draws=2000):
    """95th percentile of the off-grid share with the pass counts redrawn as Poisson."""
    redrawn = rng.poisson(passes, size=(draws, passes.size)).astype(float)
    total = redrawn.sum(axis=1, keepdims=True)
    first = first_lock_weights(redrawn / np.maximum(total, 1), searches)
    share = 1 - first[:, 0] / np.maximum(first.sum(axis=1), 1e-300)
    return float(np.percentile(share, 95))


def confirmed_locks(passes, windows, searches):
    """Locks per window on background alone, where every pass is off grid."""
    total = passes.sum()
    if not total:
        return 0.0
    share = passes / total
    return (total / windows) * (share ** (searches - 1) * share).sum()


def percent(value, places=3):
    return "--" if math.isnan(value) else f"{100 * value:.{places}f}"


def count(value):
    return "--" if math.isnan(value) else f"{value:,.0f}"


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=100_000, help="windows drawn per point")
    parser.add_argument("--points", nargs="*", help="names of the points to run (default all)")
    parser.add_argument("--check", action="store_true",
                        help="run the points at mu >= 0.8 and fail when one is over the limit")
    parser.add_argument("--confirm", type=int, choices=(2, 3), default=3,
                        help="agreeing passing searches that a lock needs, for --check")
    parser.add_argument("--bound", type=int, default=bulkhead_model.NEIGHBOUR_BOUND,
                        help="neighbour test: squared difference over its variance (the chip's is the default)")
    options = parser.parse_args(arguments)
    bulkhead_model.NEIGHBOUR_BOUND = options.bound
    names = (options.points or CHECK_POINTS) if options.check else options.points
    bound_rng = np.random.default_rng(7)

    rows = []
    for number, (name, m, window, pulse, background) in enumerate(POINTS):
        if names and name not in names:
            continue
        neighbour, contrast = draw_passes(m, window, pulse, background, options.windows, [2029, number])
        rows.append((name, m, window, pulse, background, neighbour, contrast))

    print(f"{options.windows} PPM windows per point, neighbour bound {options.bound}")
    print()
    print("point    M  W   pulse   b      mu    passes/window   passes  off grid % (N; N+C with 1, 2, 3 searches)"
          "  95% bound (2, 3)  windows to lock (N; 2, 3)")
    over = []
    for name, m, window, pulse, background, neighbour, contrast in rows:
        if pulse == 0:
            continue
        mu = signal_to_noise(m, window, pulse, background)
        shares = [off_grid_confirmed(contrast, k) for k in (1, 2, 3)]
        bounds = [off_grid_bound(contrast, k, bound_rng) if contrast.sum() else math.nan for k in (2, 3)]
        print(f"{name:8} {m:<2} {window:<3} {pulse:<7} {background:<6} {mu:<5.2f} "
              f"{neighbour.sum() / options.windows:.2e} {contrast.sum() / options.windows:.2e} {contrast.sum():7} "
              f"{percent(off_grid_confirmed(neighbour, 1), 2)}; "
              f"{percent(shares[0], 2)} {percent(shares[1])} {percent(shares[2], 4)}  "
              f"{percent(bounds[0])} {percent(bounds[1], 4)}  "
              f"{count(windows_to_lock(neighbour / options.windows, 1))}; "
              f"{count(windows_to_lock(contrast / options.windows, 2))} "
              f"{count(windows_to_lock(contrast / options.windows, 3))}")
        share = shares[options.confirm - 1]
        if options.check and mu >= 0.8 and not share <= CHECK_LIMIT:
            over.append(f"{name} ({percent(share)}% off grid)")
        if options.check and name == LOCK_POINT:
            lock = windows_to_lock(contrast / options.windows, options.confirm)
            if not lock <= LOCK_LIMIT:
                over.append(f"{name} ({count(lock)} windows to lock, over {LOCK_LIMIT:,})")

    if not options.check:
        print()
        print("background alone: locks per window (N; N+C with 1, 2, 3 searches)")
        for name, m, window, pulse, background, neighbour, contrast in rows:
            if pulse != 0:
                continue
            print(f"{name:6} {m:<3} {window:<4} {background:<6} "
                  f"{neighbour.sum() / options.windows:.2e}; {contrast.sum() / options.windows:.2e} "
                  f"{confirmed_locks(contrast, options.windows, 2):.2e} "
                  f"{confirmed_locks(contrast, options.windows, 3):.2e}")
        return 0

    print()
    if over:
        print(f"acquisition odds: FAIL with {options.confirm} agreeing searches and neighbour bound "
              f"{options.bound}, over {100 * CHECK_LIMIT:.2f}% of first locks off grid or over "
              f"{LOCK_LIMIT:,} windows to lock at " + ", ".join(over))
        return 1
    print(f"acquisition odds: PASS with {options.confirm} agreeing searches and neighbour bound {options.bound}, "
          f"every point at mu >= 0.8 at or below {100 * CHECK_LIMIT:.2f}% of first locks off grid, "
          f"and {LOCK_POINT} within {LOCK_LIMIT:,} windows to lock")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
