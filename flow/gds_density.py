import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from multiprocessing import Pool

import klayout.db as db

gds_file = sys.argv[1]
deck_files = sys.argv[2:4]
top_name = os.environ["DESIGN_TOP"]
threads = int(os.environ.get("GDS_THREADS", "1"))
start = time.time()
misses = []

# KIT LIMITS
# The window size and the limits come from the same rule files that the kit's density deck reads.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in (f"{kit}/tech/drc/rule_decks/sg13g2_tech_default.json",
             f"{kit}/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(path) as source:
        rules.update(json.load(source)["drc_rules"])

# name: layers that count, slit layer, global rules, window width, window rules
checked = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], None, ("AFil.g", "AFil.g1"), "AFil_g_w", ("AFil.g2", "AFil.g3")),
    "Metal1": ([(8, 0), (8, 22)], (8, 24), ("M1.j", "M1.k"), "MFil_h_w", ("M1Fil.h", "M1Fil.k")),
}
for number, layer in [(2, 10), (3, 30), (4, 50), (5, 67)]:
    checked[f"Metal{number}"] = ([(layer, 0), (layer, 22)], (layer, 24), (f"M{number}.j", f"M{number}.k"), "MFil_h_w",
                                 (f"M{number}Fil.h", f"M{number}Fil.k"))


def limit(rule):
    key = re.sub(r"^M[2-5]\.", "Mn_", re.sub(r"^M\dFil\.", "MFil_", rule)).replace(".", "_")
    return float(rules[key])


# CHIP AREA AND WINDOWS
# As in the deck: the chip is the prBoundary, else the EdgeSeal boundary, else the layout's extent.
# Windows step by half their width from the lower left corner, and one more row and column end
# exactly on the top and right edges where the steps fall short of them.
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    print(f"FAIL: {gds_file} has no cell {top_name}")
    sys.exit(1)
dbu = layout.dbu
chip = top.bbox()
for boundary in [(189, 0), (39, 4)]:
    index = layout.find_layer(*boundary)
    if index is not None and not top.bbox(index).empty():
        chip = top.bbox(index)
        break


def window_starts(low, high, width):
    step = width // 2
    count = max(1 + (high - low - width) // step, 1)
    starts = [low + k * step for k in range(count)]
    if high - low > width + (count - 1) * step:
        starts.append(max(high - width, low))
    return starts


def grid(width):
    """Window starts on each axis and the edges of the cells that the windows are made of."""
    x_starts = window_starts(chip.left, chip.right, width)
    y_starts = window_starts(chip.bottom, chip.top, width)
    x_edges = sorted({chip.left, chip.right} | {min(x + width, chip.right) for x in x_starts} | set(x_starts))
    y_edges = sorted({chip.bottom, chip.top} | {min(y + width, chip.top) for y in y_starts} | set(y_starts))
    return x_starts, y_starts, x_edges, y_edges


def cell_areas(name):
    """Merged area of one layer group in each grid cell, in um2."""
    layers, slit, _, width_key, _ = checked[name]
    _, _, x_edges, y_edges = grid(round(float(rules[width_key]) / dbu))
    areas = {}
    for x_low, x_high in zip(x_edges, x_edges[1:]):
        for y_low, y_high in zip(y_edges, y_edges[1:]):
            box = db.Box(x_low, y_low, x_high, y_high)
            found = db.Region()
            for layer in layers:
                index = layout.find_layer(*layer)
                if index is not None:
                    found.insert(top.begin_shapes_rec_overlapping(index, box))
            found = found.merged() & db.Region(box)
            if slit is not None and layout.find_layer(*slit) is not None:
                found -= db.Region(top.begin_shapes_rec_overlapping(layout.find_layer(*slit), box))
            areas[(x_low, y_low)] = found.area() * dbu * dbu
    return name, areas


# OWN WINDOWS
chip_area = chip.area() * dbu * dbu
print(f"DENSITY chip {chip.to_dtype(dbu)}, {chip_area:.0f} um2")
with Pool(threads) as pool:
    results = dict(pool.map(cell_areas, checked))
for name, (_, _, global_rules, width_key, window_rules) in checked.items():
    width = round(float(rules[width_key]) / dbu)
    x_starts, y_starts, x_edges, y_edges = grid(width)
    areas = results[name]
    low_global, high_global = (limit(rule) for rule in global_rules)
    low_window, high_window = (limit(rule) for rule in window_rules)
    density = sum(areas.values()) / chip_area
    windows = []
    for x in x_starts:
        for y in y_starts:
            box = db.Box(x, y, x + width, y + width) & chip
            inside = sum(area for (cell_x, cell_y), area in areas.items() if box.contains(db.Point(cell_x, cell_y))
                         and cell_x < box.right and cell_y < box.top)
            windows.append((inside / (box.area() * dbu * dbu), box))
    lowest = min(windows, key=lambda window: window[0])
    highest = max(windows, key=lambda window: window[0])
    print(f"DENSITY {name:7s} global {100 * density:5.2f}% [{100 * low_global:.0f}, {100 * high_global:.0f}], "
          f"{len(windows)} windows of {width * dbu:.0f} um: lowest {100 * lowest[0]:5.2f}% at "
          f"({lowest[1].left * dbu:.0f}, {lowest[1].bottom * dbu:.0f}), highest {100 * highest[0]:5.2f}% at "
          f"({highest[1].left * dbu:.0f}, {highest[1].bottom * dbu:.0f}) [{100 * low_window:.0f}, {100 * high_window:.0f}]")
    if not low_global <= density <= high_global:
        misses.append(f"{name} global {100 * density:.2f}% ({global_rules[0] if density < low_global else global_rules[1]})")
    for ratio, box in windows:
        if not low_window <= ratio <= high_window:
            rule = window_rules[0] if ratio < low_window else window_rules[1]
            misses.append(f"{name} window at ({box.left * dbu:.0f}, {box.bottom * dbu:.0f}) {100 * ratio:.2f}% ({rule})")
for miss in misses:
    print(f"DENSITY miss {miss}")
print(f"DENSITY own windows {time.time() - start:.0f} s")

# KIT DECK
# With the deck's log and report: its table and its markers.
markers = {}
if deck_files:
    log_file, report_file = deck_files
    with open(log_file) as source:
        log = source.read()
    if "density table completed" not in log:
        print(f"FAIL: the density deck did not finish, see {log_file}")
        sys.exit(1)
    for layer, density, limits in re.findall(r": (\w+)\s+Density % =\s*([\d.]+)%\s*(\[.*?\])?", log):
        print(f"DENSITY deck {layer:10s} {float(density):6.2f}%  {limits}")
    run_time = re.search(r"completed in ([\d.]+) seconds", log)
    print(f"DENSITY deck ran {float(run_time.group(1)):.0f} s")
    if not os.path.exists(report_file):
        print(f"FAIL: the density deck wrote no report {report_file}")
        sys.exit(1)
    for item in ElementTree.parse(report_file).getroot().iter("item"):
        rule = item.findtext("category").strip("'")
        markers[rule] = markers.get(rule, 0) + 1
    for rule, count in sorted(markers.items()):
        print(f"DENSITY deck marker {rule}: {count}")

if misses or markers:
    print(f"FAIL: {len(misses)} own density misses and {sum(markers.values())} deck markers in {gds_file}")
    sys.exit(1)
print(f"PASS: every density window and global density within the kit's limits in {gds_file}")
