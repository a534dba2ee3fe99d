#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp|dllrq|dlhq|dlhrq|dllr|dlhr)_\d+$")
GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def statements(text):
    body = re.sub(r"//[^\n]*", "", text)
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    for chunk in body.split(";"):
        yield chunk.strip() + ";"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # INSTANCES
    driver = {}
    flops = []
    gates = 0
    for statement in statements(text):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        if not master.startswith("sg13g2_"):
            continue
        connections = dict(PIN.findall(pins))
        if FLOP.match(master):
            clock = connections.get("CLK", connections.get("GATE", connections.get("GATE_N")))
            if clock is None:
                print(f"check_gating: flop {name} ({master}) has no clock pin")
                return 1
            flops.append((name, clock))
        elif GATE.match(master):
            gates += 1
            driver[connections["GCLK"]] = ("gate", None)
        elif BUFFER.match(master):
            driver[connections["X"]] = ("buffer", connections["A"])

    if not flops:
        print("check_gating: no flip-flops found; the netlist was not read")
        return 1

    # TRACE CLOCKS
    gated = 0
    for name, net in flops:
        seen = 0
        while net in driver and driver[net][0] == "buffer" and seen < 64:
            net = driver[net][1]
            seen += 1
        if net in driver and driver[net][0] == "gate":
            gated += 1

    share = 100.0 * gated / len(flops)
    print(f"check_gating: {gated} of {len(flops)} flops behind {gates} clock gates: {share:.1f}% (limit {args.min_pct:.0f}%)")
    return 0 if share >= args.min_pct else 1


if __name__ == "__main__":
    sys.exit(main())
