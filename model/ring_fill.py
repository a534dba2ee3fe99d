import argparse
import sys

import numpy as np

LSB = 8e-12
CORE_HZ = 115.2e6
RING_EVENTS = 6144
ADMISSION_MARGIN = 64
WINDOW_QUEUE = 4
LINK_SLOTS_PER_SECOND = CORE_HZ / 2 * 8


def link_matched_period(m):
    """Slot period in LSB at which the data slots exactly fill the LLR link."""
    return (m / (m + m // 4)) / (LINK_SLOTS_PER_SECOND * LSB)


def levels(events, close, m, window, symbol_time, estimate_time):
    """Ring fill after each symbol and closed windows queued at each close.

    The expander walks each window's symbols in order once its table is
    ready, paced by the LLR link (one 8-slot word every two core cycles),
    and frees a symbol's events when its last word leaves. Freeing at the
    link and not at the count stage gives an upper bound on the fill."""
    symbols = len(events)
    windows = symbols // window
    arrived = np.cumsum(events)
    ready = close + estimate_time

    # symbol i of window k leaves at (i + 1) d + the latest start bound so far
    symbol_send = (m / 8) * 2 / CORE_HZ
    first = np.arange(windows) * window
    start_bound = np.maximum.accumulate(ready - first * symbol_send)
    index = np.arange(symbols)
    sent = (index + 1) * symbol_send + np.repeat(start_bound, window)

    # fill once a symbol's events are in, before any free at that instant
    symbol_end = (index + 1) * symbol_time
    freed_symbols = np.searchsorted(sent, symbol_end, side="left")
    freed = np.where(freed_symbols > 0, arrived[np.maximum(freed_symbols - 1, 0)], 0)
    fill = arrived - freed

    # closed windows waiting for or in expansion
    window_done = sent[window - 1::window]
    finished = np.searchsorted(window_done, close, side="right")
    queued = np.arange(1, windows + 1) - finished
    return fill, queued, sent


def run(period, m, window, seconds, photon_rate, data_fraction, estimate_time, fold_latency, seed):
    """Event ring fill over a full-load run, at symbol granularity.

    Events per symbol are Poisson. A window closes at its first photon
    after its end, plus the fold latency, and its table is ready
    estimate_time later."""
    rng = np.random.default_rng(seed)
    s_total = m + m // 4
    symbol_time = s_total * period * LSB
    symbols = int(seconds / symbol_time) // window * window
    windows = symbols // window

    events = rng.poisson(photon_rate * symbol_time * data_fraction, symbols).astype(np.int64)
    window_end = (np.arange(1, windows + 1) * window) * symbol_time
    close = window_end + rng.exponential(1.0 / photon_rate, windows) + fold_latency / CORE_HZ
    fill, queued, sent = levels(events, close, m, window, symbol_time, estimate_time)

    worst = int(fill.argmax())
    tenth = max(1, symbols // 10)
    growth = (fill[-tenth:].mean() - fill[:tenth].mean()) / (0.9 * seconds)
    return {
        "symbols": symbols,
        "events": int(events.sum()),
        "worst_fill": int(fill[worst]),
        "worst_time": float((worst + 1) * symbol_time),
        "mean_fill": float(fill.mean()),
        "growth_per_second": float(growth),
        "worst_queue": int(queued.max()),
        "lag_end": float(sent[-1] - symbols * symbol_time),
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="event ring fill at full load")
    parser.add_argument("--period", type=float, default=217.015625, help="slot period in LSB")
    parser.add_argument("--rate-excess", type=float, default=None,
                        help="slot rate above the link rate (0.01 is 1%%), replaces --period")
    parser.add_argument("--m", type=int, default=16, choices=(16, 32, 64))
    parser.add_argument("--windows", type=int, nargs="+", default=[128, 256])
    parser.add_argument("--seconds", type=float, default=1.0)
    parser.add_argument("--photon-rate", type=float, default=96e6)
    parser.add_argument("--data-fraction", type=float, default=0.8,
                        help="share of photons that fall in data slots")
    parser.add_argument("--estimate-time", type=float, default=3.4e-6)
    parser.add_argument("--fold-latency", type=int, default=7, help="core cycles")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    period = arguments.period
    if arguments.rate_excess is not None:
        period = link_matched_period(arguments.m) / (1.0 + arguments.rate_excess)
    limit = RING_EVENTS - ADMISSION_MARGIN
    excess = link_matched_period(arguments.m) / period - 1.0
    print(f"ring_fill: M {arguments.m}, P {period:.4f} LSB, slot rate {excess * 1e6:+.0f} ppm "
          f"against the link, {arguments.photon_rate / 1e6:.0f} M photons/s, "
          f"{arguments.data_fraction:.2f} in data slots, {arguments.seconds:g} s")

    failed = False
    for window in arguments.windows:
        result = run(period, arguments.m, window, arguments.seconds, arguments.photon_rate,
                     arguments.data_fraction, arguments.estimate_time, arguments.fold_latency,
                     arguments.seed)
        verdict = "PASS"
        if result["worst_fill"] >= limit or result["worst_queue"] > WINDOW_QUEUE:
            verdict = "FAIL"
        failed |= verdict == "FAIL"
        print(f"ring_fill: window {window}: {result['symbols']} symbols, {result['events']} events, "
              f"largest fill {result['worst_fill']} events at {result['worst_time'] * 1e3:.3f} ms, "
              f"mean {result['mean_fill']:.0f}, growth {int(round(result['growth_per_second']))} events/s, "
              f"up to {result['worst_queue']} closed windows queued, "
              f"expander lag at the end {result['lag_end'] * 1e6:.2f} us, "
              f"limits {limit} events and {WINDOW_QUEUE} windows: {verdict}")
    print("ring_fill: FAIL" if failed else "ring_fill: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
