#!/usr/bin/env python3
"""Keep the chip's part of a Verilator SAIF and give it the window's duration.

Verilator writes every traced scope, counts toggles from $dumpvars on, and gives each signal a time at 1
that starts there too, but takes the whole run as the duration and the rest as time at 0. The chip's
instance becomes the top instance, with DURATION the window and T0 the window less T1.

usage: power_saif.py --raw RAW.saif --from-ns FROM --to-ns TO --saif OUT.saif
"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
parser.add_argument("--saif", required=True)
parser.add_argument("--scope", default="dut")
parser.add_argument("--top", default="bulkhead_chip")
args = parser.parse_args()

try:
    text = open(args.raw).read()
except OSError as error:
    fail(f"cannot read {args.raw} ({error})")
timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\)", text)
if not timescale or not duration:
    fail(f"{args.raw} has no TIMESCALE or DURATION")
units = {"ps": 1e3, "ns": 1.0, "fs": 1e6}.get(timescale.group(2))
if units is None:
    fail(f"{args.raw} has a timescale of {timescale.group(1)} {timescale.group(2)}")
per_ns = units / int(timescale.group(1))
window = round((args.to_ns - args.from_ns) * per_ns)
if window <= 0 or abs(int(duration.group(1)) - round(args.to_ns * per_ns)) > per_ns:
    fail(f"{args.raw} lasts {int(duration.group(1)) / per_ns:.0f} ns, not the window's end at {args.to_ns:.0f} ns")

scope = re.search(r"\(INSTANCE\s+" + re.escape(args.scope) + r"\b", text)
if not scope:
    fail(f"{args.raw} has no instance {args.scope}")
depth = 0
for end in range(scope.start(), len(text)):
    if text[end] == "(":
        depth += 1
    elif text[end] == ")":
        depth -= 1
        if depth == 0:
            break
else:
    fail(f"the instance {args.scope} in {args.raw} is not closed")
body = text[scope.start():end + 1].replace(f"(INSTANCE {args.scope}", f"(INSTANCE {args.top}", 1)

signals = 0
toggles = 0


def window_times(match):
    """T0, T1 and TC of one signal, with T0 the window less T1."""
    global signals, toggles
    high = int(match.group(2))
    if high > window:
        fail(f"a signal is at 1 for {high} of a window of {window}")
    signals += 1
    toggles += int(match.group(4))
    return f"(T0 {window - high}) (T1 {high}){match.group(3)}(TC {match.group(4)})"


body = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)((?:\s*\(T[ZXB] \d+\))*\s*)\(TC (\d+)\)", window_times, body)
if signals == 0:
    fail(f"no signal of {args.scope} in {args.raw}")
header = text[:duration.start()]
with open(args.saif, "w") as target:
    target.write(header + f"(DURATION {window})\n" + body + "\n)\n")
print(f"saif: {signals} signals of {args.scope}, {toggles} toggles in {window / per_ns:.0f} ns "
      f"({args.from_ns:.0f} to {args.to_ns:.0f} ns), written to {args.saif}")
