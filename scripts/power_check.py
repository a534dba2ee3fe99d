#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

IDLE_SHARE = 0.15
PARTIAL_SHARE = 0.40
# A 512-word bank holds 1,024 events, about 128 us of photons at 10 M/s, so within the partial
# window only the bank being written and the bank being read may be selected.
PARTIAL_EVENT_BANKS = 2
IR_LIMIT_PCT = 2.0
# The activity comes from a simulation of the final netlist, so nearly every pin has its own; a lower
# share means the SAIF and the database disagree on names, and the rest would only be propagated.
ANNOTATED_SHARE = 0.99


def read_power(reports, workload):
    base = Path(reports) / f"power_{workload}"
    try:
        groups = json.loads(Path(f"{base}.json").read_text())
        lines = Path(f"{base}.figures").read_text().splitlines()
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL power: cannot read the {workload} report ({error})")
    figures = {"enables": {}}
    for line in lines:
        words = line.split()
        if words and words[0] == "enable":
            figures["enables"][words[1]] = (float(words[2]), float(words[3]), words[4])
        elif len(words) >= 2:
            figures[words[0]] = " ".join(words[1:])
    total = {name: groups[name]["total"] for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    figures["cells_mw"] = 1e3 * (total["Sequential"] + total["Combinational"] + total["Clock"])
    figures["macro_mw"] = 1e3 * total["Macro"]
    figures["core_mw"] = figures["cells_mw"] + figures["macro_mw"]
    figures["total_mw"] = 1e3 * total["Total"]
    if len(figures["enables"]) != 16:
        sys.exit(f"FAIL power: {workload} report gives {len(figures['enables'])} SRAM enables, expected 16")
    return figures


def selected(enables, pattern):
    return sorted({pin.rsplit("/", 1)[0] for pin, (density, duty, _) in enables.items()
                   if re.search(pattern, pin) and (density > 0.0 or duty > 0.0)})


def check_power(reports):
    full = read_power(reports, "workload")
    idle = read_power(reports, "idle")
    partial = read_power(reports, "partial")
    for name, figures in (("workload", full), ("partial", partial), ("idle", idle)):
        print(f"power {name:8s}: cells {figures['cells_mw']:7.2f} mW, macros {figures['macro_mw']:6.2f} mW, "
              f"core {figures['core_mw']:7.2f} mW, total {figures['total_mw']:7.2f} mW, "
              f"{figures['annotated_pins']} of {figures['pins']} pins from the simulation")
    print(f"power parasitics: {full['parasitics']}")

    idle_share = idle["cells_mw"] / full["cells_mw"]
    idle_selected = selected(idle["enables"], r".")
    partial_share = partial["core_mw"] / full["core_mw"]
    partial_banks = selected(partial["enables"], r"u_event\d")
    print(f"power idle: cell power {100 * idle_share:.1f}% of full load (limit {100 * IDLE_SHARE:.0f}%), "
          f"SRAMs selected: {', '.join(idle_selected) or 'none'}")
    print(f"power partial: core power {100 * partial_share:.1f}% of full load (limit {100 * PARTIAL_SHARE:.0f}%), "
          f"event banks selected: {', '.join(partial_banks) or 'none'} (at most {PARTIAL_EVENT_BANKS})")

    faults = []
    for name, figures in (("workload", full), ("partial", partial), ("idle", idle)):
        share = int(figures["annotated_pins"]) / max(1, int(figures["pins"]))
        if share < ANNOTATED_SHARE:
            faults.append(f"{name}: only {100 * share:.1f}% of pins annotated from the netlist's simulation")
    if idle_share > IDLE_SHARE:
        faults.append("idle cell power")
    if idle_selected:
        faults.append(f"{len(idle_selected)} SRAMs selected in idle")
    if partial_share > PARTIAL_SHARE:
        faults.append("partial core power")
    if len(partial_banks) > PARTIAL_EVENT_BANKS:
        faults.append(f"{len(partial_banks)} event banks selected at partial load")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} check-power: idle {100 * idle_share:.1f}% (<= 15%), partial {100 * partial_share:.1f}% (<= 40%), "
          f"{len(idle_selected)} SRAMs selected in idle, {len(partial_banks)} event banks at partial"
          + (f"; {', '.join(faults)}" if faults else ""))
    return not faults


def check_ir(results, limit):
    drops = {}
    for path in results:
        try:
            text = Path(path).read_text()
        except OSError as error:
            sys.exit(f"FAIL check-ir: cannot read {path} ({error.strerror})")
        for workload, net, percent, millivolts in re.findall(r"^ir (\S+) (\S+) (\S+) (\S+)", text, re.M):
            drops[(workload, net)] = (float(percent), float(millivolts))
    expected = [(workload, net) for workload in ("workload", "partial", "idle") for net in ("VDD", "VSS")]
    missing = [f"{workload} {net}" for workload, net in expected if (workload, net) not in drops]
    if missing:
        sys.exit(f"FAIL check-ir: no result for {', '.join(missing)}")
    for workload, net in expected:
        percent, millivolts = drops[(workload, net)]
        print(f"ir {workload:8s} {net}: {millivolts:7.2f} mV, {percent:.3f}% at 1.25 times its power")
    worst = max(drops[key][0] for key in expected)
    over = [f"{workload} {net}" for workload, net in expected if drops[(workload, net)][0] > limit]
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} check-ir: worst static drop {worst:.3f}% of the supply at 1.25 times power (limit {limit}%)"
          + (f"; over on {', '.join(over)}" if over else ""))
    return not over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["power", "ir"])
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--ir-limit", type=float, default=IR_LIMIT_PCT)
    parser.add_argument("results", nargs="*")
    args = parser.parse_intermixed_args()
    if args.check == "power":
        passed = check_power(args.reports)
    else:
        passed = check_ir(args.results, args.ir_limit)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
