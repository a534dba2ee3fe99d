import argparse
import math
import sys

import numpy as np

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
    ("z16", 16, 128, 0.0, 0.16),
    ("z64", 64, 512, 0.0, 0.16),
]
for mu in (0.4, 0.6, 0.8, 1.0, 1.2, 1.5):
    POINTS.append((f"s16-{mu}", 16, 128, round(sweep_pulse(mu, 16, 128, 0.129), 4), 0.129))
    POINTS.append((f"s64-{mu}", 64, 512, round(sweep_pulse(mu, 64, 512, 0.129), 4), 0.129))


def signal_to_noise(m, window, pulse, background):
    s = window * pulse / m
    b = window * background
    return s / math.sqrt(2 * b + s)


def draw_passes(m, window, pulse, background, windows, seed):
    """Passes per guard offset from the true gap: neighbour test alone, and with the contrast test."""
    s_total = symbol_slots(m)
    guard_slots = m // 4
    rate = np.full(s_total, window * background)
    rate[:m] += window * pulse / m
    rng = np.random.default_rng(seed)
    margin_only = np.zeros(s_total, dtype=np.int64)
    both = np.zeros(s_total, dtype=np.int64)
    done = 0
    while done < windows:
        count = min(CHUNK, windows - done)
        slot_sums = rng.poisson(rate, size=(count, s_total)).astype(np.int64)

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
    return margin_only / windows, both / windows


def off_grid_single(per_window):
    total = per_window.sum()
    return (total - per_window[0]) / total if total else math.nan


def off_grid_confirmed(per_window):
    """Off-grid share of first locks when two consecutive passing searches must agree.

    With q the share of passing searches at each offset, the first lock lands
    at offset o with probability proportional to q_o^2 / (1 + q_o)."""
    total = per_window.sum()
    if not total:
        return math.nan
    share = per_window / total
    first = share * share / (1 + share)
    return 1 - first[0] / first.sum()


def windows_to_lock(per_window, confirmed):
    """Mean windows to the first lock; with confirmation, 1 / (1 - sum q / (1 + q)) passing searches."""
    total = per_window.sum()
    if not total:
        return math.nan
    if not confirmed:
        return 1 / total
    share = per_window / total
    return 1 / ((1 - (share / (1 + share)).sum()) * total)


def confirmed_locks(per_window):
    """Locks per window on background alone: a pass that repeats the last pass's g."""
    total = per_window.sum()
    return (per_window * per_window).sum() / total if total else 0.0


def percent(value):
    return "--" if math.isnan(value) else f"{100 * value:.2f}"


def count(value):
    return "--" if math.isnan(value) else f"{value:.3g}"


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=100_000, help="windows drawn per point")
    parser.add_argument("--points", nargs="*", help="names of the points to run (default all)")
    options = parser.parse_args(arguments)

    rows = []
    for number, (name, m, window, pulse, background) in enumerate(POINTS):
        if options.points and name not in options.points:
            continue
        neighbour, contrast = draw_passes(m, window, pulse, background, options.windows, [2029, number])
        rows.append((name, m, window, pulse, background, neighbour, contrast))

    print(f"{options.windows} windows per point")
    print()
    print("point  M   W    photons/pulse  background/slot  mu    passes/window (N, N+C)  "
          "off grid % (N, N+C, N+C+confirm)  windows to lock (N, N+C+confirm)")
    for name, m, window, pulse, background, neighbour, contrast in rows:
        if pulse == 0:
            continue
        mu = signal_to_noise(m, window, pulse, background)
        print(f"{name:6} {m:<3} {window:<4} {pulse:<14} {background:<16} {mu:<5.2f} "
              f"{neighbour.sum():.2e} {contrast.sum():.2e}      "
              f"{percent(off_grid_single(neighbour))} {percent(off_grid_single(contrast))} "
              f"{percent(off_grid_confirmed(contrast))}  "
              f"{count(windows_to_lock(neighbour, False))} {count(windows_to_lock(contrast, True))}")

    print()
    print("background alone: locks per window (N, N+C, N+C+confirm)")
    for name, m, window, pulse, background, neighbour, contrast in rows:
        if pulse != 0:
            continue
        print(f"{name:6} {m:<3} {window:<4} {background:<6} "
              f"{neighbour.sum():.2e} {contrast.sum():.2e} {confirmed_locks(contrast):.2e}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
