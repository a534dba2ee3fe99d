import os
import re
import sys
import time

import klayout.db as db

start = time.time()
in_file, seal_file, out_file = sys.argv[1:4]
top_name = os.environ["DESIGN_TOP"]
def_file = os.environ["GDS_DEF"]
keepout_size = float(os.environ["KEEPOUT_SIZE"])
row_height = float(os.environ["ROW_HEIGHT"])
sram_cell = os.environ["SRAM_CELL"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(in_file)
top = layout.cell(top_name)
dbu = layout.dbu


def to_dbu(microns):
    return int(round(microns / dbu))


def square_mm(region):
    return region.area() * dbu * dbu / 1e6


# DIE, ROWS AND KEEP-OUT
# The keep-out is the one full placement blockage of KEEPOUT_SIZE square in the DEF.
units = None
die = None
rows = db.Region()
keepouts = []
in_blockages = False
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)[:4]])
        elif line.startswith("ROW "):
            fields = line.split()
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            rows.insert(db.Box(x, y, x + count * step, y + to_dbu(row_height)))
        elif line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            in_blockages = False
        elif in_blockages and re.match(r"\s*- PLACEMENT RECT", line):
            box = db.Box(*[int(value) for value in re.findall(r"-?\d+", line)[:4]])
            if abs(box.width() - keepout_size * units) <= 1 and abs(box.height() - keepout_size * units) <= 1:
                keepouts.append(box)
        elif line.startswith("SPECIALNETS"):
            break
if units != round(1 / dbu) or die is None:
    fail(f"{def_file} has no die area or not {round(1 / dbu)} units per micron")
if len(keepouts) != 1:
    fail(f"{def_file} has {len(keepouts)} placement blockages of {keepout_size} um square, expected one")
keepout = db.Region(keepouts[0])
rows.merge()
print(f"FILL die {die.to_dtype(dbu)}, keep-out {keepouts[0].to_dtype(dbu)}, rows {square_mm(rows):.3f} mm2")

# SEAL RING
# The ring is placed as an instance in the top cell. Fill keeps 5 um inside its inner edge.
seal = db.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
if seal_top.bbox() != die:
    fail(f"the seal ring spans {seal_top.dbbox()}, the die {die.to_dtype(dbu)}")
top.copy_tree(seal_top)
edge_seal = db.Region(seal_top.begin_shapes_rec(seal.layer(39, 0))).merged()
if edge_seal.count() != 1:
    fail(f"the seal ring has {edge_seal.count()} EdgeSeal polygons")
inside = edge_seal.holes().sized(-to_dbu(5.0))
del seal

# CELL OUTLINES
# Outlines are the instances' layout boxes, which take in the wells beyond the cells' LEF size.
pad_pattern = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")
cells = {"standard": db.Region(), "sram": db.Region(), "pad": db.Region(), "bond": db.Region()}
pruned = {"sram": set(), "pad": set(), "standard": set(), "bond": set()}
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") or name.startswith("sealring"):
        continue
    kind = "sram" if name == sram_cell else "pad" if pad_pattern.match(name) else "standard"
    cells[kind].insert(inst.bbox())
    pruned[kind].add(inst.cell_index)
    if name.startswith("bondpad_"):
        cells["bond"].insert(inst.bbox())
        pruned["bond"].add(inst.cell_index)
for kind, region in cells.items():
    region.merge()
    print(f"FILL {kind} cells cover {square_mm(region):.3f} mm2")

# Pads get no fill on any layer but Metal2 (see the metal fill).
allowed = inside - keepout - cells["pad"]


def shapes(layer, datatypes, skip):
    """Flat shapes of one layer outside the cells in skip, whose outlines stand in for them."""
    found = db.Region()
    for datatype in datatypes:
        shapes_iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
        shapes_iterator.unselect_cells(list(skip))
        found.insert(shapes_iterator)
    return found


def fill(name, region, boxes, space, pattern="die"):
    """Fill a region with a cell of the given boxes, at a pitch of their outline plus the space.

    The pattern is one raster from the die's corner ("die"), one raster per polygon of the region
    ("polygon"), or rasters repeated with new origins until nothing more fits ("gaps").
    """
    cell = layout.create_cell(f"FILL_{name}")
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, 22)).insert(box)
    footprint = cell.bbox().enlarged(to_dbu(space) // 2, to_dbu(space) // 2)
    remaining = db.Region()
    if pattern == "gaps":
        top.fill_region_multi(region, cell.cell_index(), footprint, db.Vector(footprint.width(), 0),
                              db.Vector(0, footprint.height()), db.Vector(), remaining, db.Box())
    else:
        origin = db.Point(die.left, die.bottom) if pattern == "die" else None
        top.fill_region(region, cell.cell_index(), footprint, origin, remaining, db.Vector(), None, db.Box())
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    if count == 0:
        layout.delete_cell(cell.cell_index())
    return count, remaining


def square(size, inset=0.0):
    return db.Box(to_dbu(inset), to_dbu(inset), to_dbu(inset + size), to_dbu(inset + size))


# ACTIV AND GATPOLY
# Each fill cell holds an Activ square inside a GatPoly square that encloses it by 0.2 um (GFil.j
# wants 0.18). The cell outlines and the rows stand in for every device shape, and the fill keeps
# 1.1 um from them (AFil.c, AFil.d, GFil.d, GFil.e). Small cells take the gaps that large ones leave.
step = time.time()
blocked = (cells["standard"] + cells["sram"] + cells["pad"] + rows).sized(to_dbu(1.1 - 0.4))
activ = 0.0
gatpoly = 0.0
rest = allowed - blocked
for size in (5.0, 2.0):
    count, rest = fill(f"ActivGatPoly_{to_dbu(size)}", rest, [(5, square(size)), (1, square(size - 0.4, 0.2))], 0.8)
    activ += count * (size - 0.4) ** 2 / 1e6
    gatpoly += count * size ** 2 / 1e6
print(f"FILL Activ {activ:.3f} mm2, GatPoly {gatpoly:.3f} mm2, {time.time() - step:.0f} s")

# METALS
# Each layer gets the densest pattern that keeps its estimated global density at 50% or less, halfway
# between the kit's limits (Mn.j 35%, Mn.k 60%), because routing that is added later displaces fill.
# Large squares come first, then small ones in what is left, 1 um from other metal. Metal1 is open
# only outside the rows, so it may take squares of 4.8 um. Metal1 to Metal4 stay off the SRAMs, whose
# own layout fills those layers.
# Each free polygon gets a raster of its own. On one raster from the die's corner, a square or strip
# landed in a gap between wires only where the raster happened to line up with it, so the standard-cell
# area between the macro rows kept 4 to 11% of Metal2 fill beside 30 to 45% of free area (run 009), and
# four windows of 800 um at the die's centre stayed under 25% (M2Fil.h).
die_area = die.area() * dbu * dbu / 1e6
masters = {}
for inst in top.each_inst():
    masters[inst.cell_index] = masters.get(inst.cell_index, 0) + inst.size()
via_cells = [index for index in masters if layout.cell(index).name.startswith("VIA_")]


def drawn_area(layer):
    """Each cell's own area of the layer times its count, and the wiring outside those cells."""
    index = layout.layer(layer, 0)
    total = 0.0
    holders = set()
    for cell_index, count in masters.items():
        area = square_mm(db.Region(layout.cell(cell_index).begin_shapes_rec(index)))
        if cell_index not in via_cells and area > 0:
            total += count * area
            holders.add(cell_index)
    outlines = db.Region([inst.bbox() for inst in top.each_inst() if inst.cell_index in holders])
    wiring_iterator = top.begin_shapes_rec(index)
    wiring_iterator.unselect_all_cells()
    wiring_iterator.select_cells([top.cell_index()] + via_cells)
    return total + square_mm(db.Region(wiring_iterator) - outlines)


for name, layer, sizes in [("Metal1", 8, (4.8, 4.0, 3.0)), ("Metal2", 10, (4.0, 3.0, 2.0)),
                           ("Metal3", 30, (4.0, 3.0, 2.0)), ("Metal4", 50, (4.0, 3.0, 2.0)),
                           ("Metal5", 67, (4.0, 3.0, 2.0))]:
    step = time.time()
    # Metal1 keeps its 1 um clearance and 1.2 um spacing. Metal2 to Metal5 take 0.5 um from other metal
    # and between squares (MnFil.b and MnFil.c want 0.42 um): with 1 um, run 007's Metal2 stayed at
    # 26.7% against 35%, and 800 um windows of Metal2 to Metal4 in the core under 25%.
    clearance, space = (1.0, 1.2) if layer == 8 else (0.5, 0.5)
    skip = pruned["pad"] | pruned["sram"] | (pruned["standard"] if layer == 8 else set())
    pads = cells["pad"]
    region = allowed
    if layer == 10:
        # The pad ring's cells have little Metal2 (none in the ring fillers and corners, 11 to 31% in
        # the pads), which left the chip's Metal2 low. Metal2 fill goes into them, clear of their own
        # Metal2 shapes; the bond pads stay free.
        skip = pruned["bond"] | pruned["sram"]
        pads = cells["bond"].sized(to_dbu(3.0))
        region = inside - keepout - cells["bond"]
    blocked = (shapes(layer, (0, 2, 23), skip) + pads).sized(to_dbu(clearance - space / 2))
    if layer in (8, 10, 30, 50):
        blocked += cells["sram"].sized(to_dbu(0.4))
    if layer == 8:
        blocked += (cells["standard"] + rows).sized(to_dbu(0.4))
    drawn = drawn_area(layer)
    for large in sizes:
        area = 0.0
        rest = region - blocked
        kept = []
        for size in sorted({large, 2.0}, reverse=True):
            count, rest = fill(f"{name}_{to_dbu(size)}", rest, [(layer, square(size))], space, "polygon")
            area += count * size * size / 1e6
            if count:
                kept.append(f"FILL_{name}_{to_dbu(size)}")
        if (drawn + area) / die_area <= 0.5 or large == sizes[-1]:
            break
        for cell_name in kept:
            layout.delete_cell(layout.cell(cell_name).cell_index())
    # NARROW GAPS
    # Routed layers leave gaps too narrow for a square 1 um from the wires. Strips of the kit's least
    # filler width (1 um), 4 um and then 2 um long along the layer's routing direction, take what the
    # squares leave, 0.5 um from other metal, from the squares and from each other (MnFil.b and MnFil.c
    # want 0.42 um). Their raster moves until no more strips fit. Metal1 is open only outside the rows
    # and takes none. A layer that the squares alone take over the cap gets no strips, because its
    # estimate runs low: run 009's Metal5 was estimated at 51.5% and measured 56.5% against 60%.
    strips = 0.0
    if layer != 8 and (drawn + area) / die_area <= 0.5:
        vertical = layer in (10, 50)
        for length in (4.0, 2.0):
            strip = db.Box(0, 0, to_dbu(1.0), to_dbu(length)) if vertical else db.Box(0, 0, to_dbu(length), to_dbu(1.0))
            count, rest = fill(f"{name}_strip_{to_dbu(length)}", rest, [(layer, strip)], space, "gaps")
            strips += count * length / 1e6
    print(f"FILL {name} {area:.3f} mm2 in squares of {large} um and {strips:.3f} mm2 in strips, estimated density "
          f"{100 * drawn / die_area:.1f}% before and {100 * (drawn + area + strips) / die_area:.1f}% after, "
          f"{time.time() - step:.0f} s")

# TOP METALS
# The kit's own 5 x 10 um pattern, 3.5 um from other TopMetal shapes and from the pads, whose metal
# reaches their outline (TM1Fil.c and TM2Fil.c want 3 um).
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    step = time.time()
    blocked = (shapes(layer, (0, 2, 23), pruned["pad"]) + cells["pad"]).sized(to_dbu(3.5 - 1.55))
    count, _ = fill(name, allowed - blocked, [(layer, db.Box(0, 0, to_dbu(5.0), to_dbu(10.0)))], 3.1)
    print(f"FILL {name} {count * 50.0 / 1e6:.3f} mm2, {time.time() - step:.0f} s")

# CHECKS
# No fill in the keep-out or on a pad (on a bond pad for Metal2), no Activ or GatPoly on any cell, and
# no Metal1 to Metal4 on an SRAM.
errors = 0
for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
    fill_shapes = db.Region(top.begin_shapes_rec(layout.layer(layer, 22)))
    forbidden = keepout + (cells["bond"] if layer == 10 else cells["pad"])
    if layer in (1, 5):
        forbidden += cells["standard"] + cells["sram"]
    elif layer in (8, 10, 30, 50):
        forbidden += cells["sram"]
    overlaps = fill_shapes & forbidden
    if not overlaps.is_empty():
        print(f"ERROR: {overlaps.count()} fill shapes on layer {layer} overlap the keep-out or a cell")
        errors += 1
if len(layout.top_cells()) != 1:
    print(f"ERROR: top cells {' '.join(cell.name for cell in layout.top_cells())}")
    errors += 1
if errors:
    fail(f"{errors} errors in the fill")

layout.write(out_file)
print(f"FILL wrote {out_file} in {time.time() - start:.0f} s")
