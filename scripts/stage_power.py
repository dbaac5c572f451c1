#!/usr/bin/env python3
"""Power of a stage database by class, from its workload simulation."""
import argparse
import math
import os
import re
import sys

CLASSES = ["SRAM", "registers", "clock-tree buffers", "clock gates", "other logic"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not path or not os.path.isfile(path):
        fail(f"{path}: missing")
    return path


# PORTS IN THE VCD
def vcd_ports(path, scope):
    """Variables declared directly in the scope, by name and width."""
    wanted = [part for part in re.split(r"[/.]", scope) if part]
    stack = []
    found = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                if len(words) < 4:
                    fail(f"{path}:{number}: unparsed line")
                stack.append(words[2])
            elif words[0] == "$upscope":
                if not stack:
                    fail(f"{path}:{number}: $upscope outside any scope")
                stack.pop()
            elif words[0] == "$var":
                if len(words) < 6 or not words[2].isdigit():
                    fail(f"{path}:{number}: unparsed line")
                if stack == wanted:
                    found[words[4]] = int(words[2])
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{path}: no $enddefinitions")
        changes = 0
        for line in handle:
            if line.startswith("#"):
                changes += 1
                if changes > 1:
                    break
    if changes < 2:
        fail(f"{path}: no value changes after time zero")
    return found


def check_ports(args):
    widths = {}
    directions = {}
    with open(need(args.ports)) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{args.ports}:{number}: unparsed line")
            match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", fields[0])
            if not match:
                fail(f"{args.ports}:{number}: unparsed port name {fields[0]}")
            name, bit = match.groups()
            directions[name] = fields[1]
            widths[name] = max(widths.get(name, 0), int(bit) + 1 if bit else 1)
    if not widths:
        fail(f"{args.ports}: no ports")
    found = vcd_ports(args.vcd, args.scope)
    if not found:
        fail(f"{args.vcd}: no variables in scope {args.scope}")
    # Supply ports carry no stimulus, and outputs are only compared by name.
    inputs = [name for name in widths if directions[name] == "input"]
    missing = [name for name in inputs if name not in found]
    if missing:
        fail(f"{args.vcd}: {len(missing)} input ports not in scope {args.scope}, e.g. {missing[0]}")
    narrow = [name for name in inputs if found[name] != widths[name]]
    if narrow:
        name = narrow[0]
        fail(f"{args.vcd}: {name} is {found[name]} bits wide in the VCD and {widths[name]} in the design")
    print(f"stage power: {len(inputs)} input ports of the design in {args.vcd} under {args.scope}")


# POWER BY CLASS
# The same rules as the power plan's: SRAM macros, registers and latches,
# clock gates, the tree builder's buffers by name, and the rest.
def class_of(name, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAM"
    if re.match(r"sg13g2_(s?df|dl[lh])", cell):
        return "registers"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")):
        return "clock-tree buffers"
    return "other logic"


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: unparsed line")
    if not math.isfinite(value):
        fail(f"{path}:{line_number}: unparsed line")
    return value


def read_total(path):
    total = None
    with open(need(path)) as handle:
        for number_, line in enumerate(handle, start=1):
            if line.startswith("Total"):
                fields = line.split()
                if len(fields) < 5:
                    fail(f"{path}:{number_}: unparsed total line")
                total = [number(field, path, number_) for field in fields[1:5]]
    if total is None:
        fail(f"{path}: no Total line")
    return total


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    body = False
    for number_, line in enumerate(lines, start=1):
        if not body:
            body = line.startswith("-----")
            continue
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number_}: unparsed line")
        values = [number(field, path, number_) for field in fields[:4]]
        rows[fields[4].replace("\\", "")] = values
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_cells(path):
    cells = {}
    with open(need(path)) as handle:
        for number_, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number_}: unparsed line")
            cells[fields[0].replace("\\", "")] = fields[1]
    return cells


def classes(folder):
    total = read_total(os.path.join(folder, "power.rpt"))
    rows = read_instances(os.path.join(folder, "instances.rpt"))
    cells = read_cells(os.path.join(folder, "cells.tsv"))
    unknown = sorted(rows.keys() - cells.keys())
    if unknown:
        fail(f"{folder}: {len(unknown)} instances of the report without a cell, e.g. {unknown[0]}")
    by_class = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    for name, values in rows.items():
        row = by_class[class_of(name, cells[name])]
        row[0] += 1
        for position, value in enumerate(values, start=1):
            row[position] += value
    summed = sum(row[4] for row in by_class.values())
    if abs(summed - total[3]) > 1e-3 * total[3]:
        fail(f"{folder}: instances add to {summed * 1e3:.3f} mW against the report's total {total[3] * 1e3:.3f} mW")
    return by_class, summed


def write_classes(args):
    by_class, summed = classes(args.dir)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("class\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for name in CLASSES:
                row = by_class[name]
                handle.write(f"{name}\t{row[0]}\t" + "\t".join(f"{value * 1e3:.4f}" for value in row[1:]) + "\n")
            handle.write(f"total\t{sum(r[0] for r in by_class.values())}\t\t\t\t{summed * 1e3:.4f}\n")
    for name in CLASSES:
        print(f"{name:20s} {by_class[name][0]:7d} {by_class[name][4] * 1e3:9.3f} mW")
    print(f"{'total':20s} {sum(r[0] for r in by_class.values()):7d} {summed * 1e3:9.3f} mW")


def compare(args):
    base, base_total = classes(args.base)
    other, other_total = classes(args.other)
    print(f"{'class':20s} {'base':>9s} {'other':>9s} {'change':>9s}  mW")
    for name in CLASSES:
        before, after = base[name][4] * 1e3, other[name][4] * 1e3
        print(f"{name:20s} {before:9.3f} {after:9.3f} {after - before:+9.3f}")
    print(f"{'total':20s} {base_total * 1e3:9.3f} {other_total * 1e3:9.3f} {(other_total - base_total) * 1e3:+9.3f}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
ports_parser = commands.add_parser("ports", help="the design's input ports are in the VCD's scope")
ports_parser.add_argument("--vcd", required=True)
ports_parser.add_argument("--scope", required=True)
ports_parser.add_argument("--ports", required=True, help="ports.tsv written from the database")
classes_parser = commands.add_parser("classes", help="power by class of one stage folder")
classes_parser.add_argument("--dir", required=True)
classes_parser.add_argument("--out", help="classes.tsv to write")
compare_parser = commands.add_parser("compare", help="class difference of two stage folders")
compare_parser.add_argument("--base", required=True)
compare_parser.add_argument("--other", required=True)
args = parser.parse_args()
{"ports": check_ports, "classes": write_classes, "compare": compare}[args.command](args)
