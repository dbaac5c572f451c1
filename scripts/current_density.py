#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="technology LEF with the DCCURRENTDENSITY limits")
parser.add_argument("--shapes", required=True, help="grid shapes written by scripts/grid_shapes.tcl")
parser.add_argument("currents", nargs="*", help="NET.current.csv files of the IR analysis")
arguments = parser.parse_args()

failures = 0
BIN = 10.0          # um, for the search of shapes
TOLERANCE = 0.002   # um
REACH = 3.0         # um, from a via node to its cut array


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"current density of {', '.join(arguments.currents) or 'no current file'}: {failures} failed")
    sys.exit(1 if failures else 0)


# LIMITS
# Routing layers in mA per um of width, cut layers in mA per cut.
limits = {}
kinds = {}
order = []
layer = None
with open(arguments.lef) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
            order.append(layer)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1]
        elif layer and words[:1] == ["DCCURRENTDENSITY"]:
            if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                limits[layer] = float(words[2])
            else:
                result(f"limits/{layer}", False, f"line {number} of {arguments.lef} is not a single average: {line.strip()}")
routing = [name for name in order if kinds.get(name) == "ROUTING"]
result("limits/read", bool(limits), f"{len(limits)} layers with a DC limit in {os.path.basename(arguments.lef)}: "
       + ", ".join(f"{name} {value:g}" for name, value in limits.items()))
if not arguments.currents:
    result("currents/files", False, "no NET.current.csv given")
if failures:
    finish()

# SHAPES
wires = defaultdict(list)        # (net, layer, bin x, bin y): [rect]
cells = defaultdict(list)        # the same for standard cells' supply pins
vias = defaultdict(list)         # (net, bin x, bin y): [(bottom, top, cuts, rect, index)]
via_records = []
raw_wires = defaultdict(list)    # (net, layer): [rect]
with open(arguments.shapes) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("wire", "pin"):
            raw_wires[(fields[1], fields[2])].append(tuple(float(value) for value in fields[3:7]))
        elif fields[0] == "cell":
            net, name = fields[1], fields[2]
            rect = tuple(float(value) for value in fields[3:7])
            for i in range(math.floor(rect[0] / BIN), math.floor(rect[2] / BIN) + 1):
                for j in range(math.floor(rect[1] / BIN), math.floor(rect[3] / BIN) + 1):
                    cells[(net, name, i, j)].append(rect)
        elif fields[0] == "via":
            net, bottom, top, cuts = fields[1], fields[2], fields[3], int(fields[4])
            rect = tuple(float(value) for value in fields[5:9])
            index = len(via_records)
            via_records.append({"net": net, "layers": (bottom, top), "cuts": cuts, "rect": rect, "current": 0.0})
            for i in range(math.floor(rect[0] / BIN), math.floor(rect[2] / BIN) + 1):
                for j in range(math.floor(rect[1] / BIN), math.floor(rect[3] / BIN) + 1):
                    vias[(net, i, j)].append(index)


# A strap drawn in abutting pieces carries the solver's segments across the
# joints, so pieces of one width in one line are joined first.
def joined(rects):
    rects = set(rects)
    for along in (1, 0):
        across = 1 - along
        lines = defaultdict(list)
        for rect in rects:
            lines[(rect[across], rect[across + 2])].append(rect)
        rects = set()
        for (low, high), pieces in lines.items():
            pieces.sort(key=lambda rect: rect[along])
            current = list(pieces[0])
            for rect in pieces[1:]:
                if rect[along] <= current[along + 2] + TOLERANCE:
                    current[along + 2] = max(current[along + 2], rect[along + 2])
                else:
                    rects.add(tuple(current))
                    current = list(rect)
            rects.add(tuple(current))
    return rects


for (net, name), rects in raw_wires.items():
    for rect in joined(rects):
        for i in range(math.floor(rect[0] / BIN), math.floor(rect[2] / BIN) + 1):
            for j in range(math.floor(rect[1] / BIN), math.floor(rect[3] / BIN) + 1):
                wires[(net, name, i, j)].append(rect)


def inside(point, rect, margin=TOLERANCE):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


def width_under(net, name, start, end):
    """Width of the widest shape that holds the segment, or None."""
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    key = (net, name, math.floor(middle[0] / BIN), math.floor(middle[1] / BIN))
    horizontal = abs(start[1] - end[1]) <= abs(start[0] - end[0])
    best = None
    for rect in wires.get(key, []):
        if inside(start, rect) and inside(end, rect):
            width = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
            best = width if best is None else max(best, width)
    return best


def on_cell_pin(net, name, start, end):
    """A link from the grid into a standard cell's own supply pin."""
    ends = []
    for point in (start, end):
        key = (net, name, math.floor(point[0] / BIN), math.floor(point[1] / BIN))
        on_grid = any(inside(point, rect) for rect in wires.get(key, []))
        on_cell = any(inside(point, rect) for rect in cells.get(key, []))
        ends.append((on_grid, on_cell))
    return all(on_grid or on_cell for on_grid, on_cell in ends) and any(on_cell for _, on_cell in ends)


def via_at(net, pair, points):
    """The nearest via of this net and layer pair. The solver's nodes can sit
    a little outside the cut array, so up to REACH um away counts."""
    best = None
    for point in points:
        column, row = math.floor(point[0] / BIN), math.floor(point[1] / BIN)
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                for index in vias.get((net, i, j), []):
                    record = via_records[index]
                    if set(record["layers"]) != set(pair):
                        continue
                    rect = record["rect"]
                    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
                    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
                    distance = math.hypot(dx, dy)
                    if distance <= REACH and (best is None or distance < best[0]):
                        best = (distance, index)
    return None if best is None else best[1]


def cut_between(bottom, top):
    names = [name for name in order[order.index(bottom) + 1:order.index(top)] if kinds.get(name) == "CUT"]
    return names[0] if len(names) == 1 else None


# CURRENTS
worst = {}               # layer: (ratio, value, where)
over = defaultdict(int)
checked = defaultdict(int)
for path in arguments.currents:
    net = os.path.basename(path).split(".")[0]
    rows = 0
    into_cells = 0
    unmatched = []
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        if line.startswith("# net: "):
            net = line.split()[2]
    lines = [line for line in lines if not line.startswith("#")]
    for row in csv.reader(lines):
        if not row or row[0].startswith("Node0"):
            continue
        try:
            first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
            amperes = abs(float(row[6]))
        except (IndexError, ValueError):
            result(f"currents/{net}", False, f"unparsed row {','.join(row)}")
            continue
        rows += 1
        start, end = first[1:], second[1:]
        if first[0] == second[0]:
            name = first[0]
            # A wide strap is meshed between its via rows, so a segment can
            # run at a slant inside one shape. It is measured across the
            # shape in its main direction.
            width = width_under(net, name, start, end)
            if width is None and on_cell_pin(net, name, start, end):
                into_cells += 1
                continue
            if width is None or width <= 0:
                unmatched.append(f"{name} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g})")
                continue
            value = 1e3 * amperes / width
            where = f"{net} {name} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}), {width:g} um wide"
        else:
            pair = tuple(sorted((first[0], second[0]), key=lambda layer_name: order.index(layer_name)
                                if layer_name in order else -1))
            if pair[0] not in order or pair[1] not in order:
                unmatched.append(f"via between unknown layers {pair}")
                continue
            name = cut_between(*pair)
            index = via_at(net, pair, [start, end])
            if name is None or index is None:
                unmatched.append(f"via {pair[0]} to {pair[1]} at ({start[0]:g}, {start[1]:g})")
                continue
            via_records[index]["current"] += amperes
            via_records[index]["cut"] = name
            continue
        checked[name] += 1
        if name not in limits:
            unmatched.append(f"{name} has no limit")
            continue
        ratio = value / limits[name]
        if ratio > 1:
            over[name] += 1
        if name not in worst or ratio > worst[name][0]:
            worst[name] = (ratio, value, where)
    result(f"currents/{net}", rows > 0, f"{rows} segments and vias in {path}")
    # The cells' own pins are drawn and rated by the kit, so these are counted only.
    print(f"note currents/{net}: {into_cells} links into standard cell supply pins are not judged")
    result(f"match/{net}", not unmatched,
           f"{len(unmatched)} of {rows} without a shape of the grid" + (": " + "; ".join(unmatched[:4]) if unmatched else ""))

# Each via array carries the sum of the rows that reach it, shared evenly by its cuts.
for record in via_records:
    if "cut" not in record:
        continue
    name = record["cut"]
    checked[name] += 1
    value = 1e3 * record["current"] / max(record["cuts"], 1)
    if name not in limits:
        result(f"current/{name}", False, "no limit in the technology LEF")
        continue
    ratio = value / limits[name]
    if ratio > 1:
        over[name] += 1
    rect = record["rect"]
    where = (f"{record['net']} {record['layers'][0]} to {record['layers'][1]} at "
             f"({(rect[0] + rect[2]) / 2:g}, {(rect[1] + rect[3]) / 2:g}), {record['cuts']} cuts")
    if name not in worst or ratio > worst[name][0]:
        worst[name] = (ratio, value, where)

# JUDGE
for name in order:
    if name not in checked:
        continue
    ratio, value, where = worst.get(name, (0.0, 0.0, "nothing"))
    unit = "mA per cut" if kinds.get(name) == "CUT" else "mA/um"
    result(f"current/{name}", over[name] == 0,
           f"{checked[name]} checked, {over[name]} over the limit; worst {value:.4g} {unit} "
           f"({100 * ratio:.1f}% of {limits.get(name, 0):g}) at {where}")
result("current/layers", bool(checked), f"layers checked: {', '.join(name for name in order if name in checked) or 'none'}")

finish()
