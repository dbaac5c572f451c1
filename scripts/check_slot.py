#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time

from slot_def import EDGES, SlotError, edge_orders, is_supply, missing_sections, read_def, read_reference, segment_key

ITEM_LINES = 40                      # failing pins listed per layout

REFERENCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "slot", "dpc_slot.txt")

parser = argparse.ArgumentParser()
parser.add_argument("--reference", default=REFERENCE)
parser.add_argument("layouts", nargs="+", metavar="DEF")
arguments = parser.parse_args()


class Report:
    def __init__(self):
        self.groups = 0
        self.failed = 0
        self.unread = False
        self.items = 0

    def group(self, passed, item, detail):
        self.groups += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")

    def item(self, item, detail):
        self.items += 1
        if self.items <= ITEM_LINES:
            print(f"FAIL {item}: {detail}")

    def cannot_read(self, detail):
        self.unread = True
        self.group(False, "slot/read", detail)


def shape_text(shapes):
    return ", ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in sorted(shapes))


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def points_text(points):
    return " ".join(f"({x} {y})" for x, y in points)


def segment_text(segment):
    layer, width, shape, x0, y0, x1, y1 = segment
    return f"{layer} {width} {shape} ({x0} {y0}) ({x1} {y1})"


# PINS
def compare_pins(report, group, reference_pins, layout_pins):
    found = {pin["name"]: pin for pin in layout_pins}
    wrong = 0
    for expected in reference_pins:
        name = expected["name"]
        pin = found.pop(name, None)
        if pin is None:
            report.item(f"slot/pin/{name}", "missing from the layout")
        elif pin["status"] == "UNPLACED":
            report.item(f"slot/pin/{name}", "not placed")
        elif sorted(pin["shapes"]) != sorted(expected["shapes"]):
            report.item(f"slot/pin/{name}",
                        f"{shape_text(pin['shapes'])} here, {shape_text(expected['shapes'])} in the reference")
        elif pin["direction"] != expected["direction"]:
            report.item(f"slot/pin/{name}", f"direction {pin['direction']} here, {expected['direction']} in the reference")
        else:
            continue
        wrong += 1
    for name in found:
        report.item(f"slot/pin/{name}", "not in the reference")
        wrong += 1
    noun = "supply pins" if group == "slot/supply-pins" else "pins"
    if wrong:
        unlisted = max(0, report.items - ITEM_LINES)
        report.group(False, group, f"{wrong} of {len(reference_pins)} {noun} differ from the reference"
                     + (f" ({unlisted} not listed)" if unlisted else ""))
        report.items = min(report.items, ITEM_LINES)
    else:
        report.group(True, group, f"{len(reference_pins)} {noun} as in the reference")


def compare_order(report, reference, layout):
    orders = edge_orders(layout["pins"], layout["diearea"])
    for edge in EDGES:
        expected = reference["order"][edge]
        here = orders[edge]
        if here == expected:
            report.group(True, f"slot/order/{edge}", f"{len(here)} pins in the reference order")
            continue
        position = next((index for index, (a, b) in enumerate(zip(here, expected)) if a != b), min(len(here), len(expected)))
        seen = here[position] if position < len(here) else "the end"
        wanted = expected[position] if position < len(expected) else "the end"
        report.group(False, f"slot/order/{edge}",
                     f"{plural(len(here), 'pin')} here, {len(expected)} in the reference; "
                     f"first difference at position {position + 1}: {seen} here, {wanted} in the reference")


# STRAPS
def compare_straps(report, reference_straps, layout_straps):
    for net in sorted(set(reference_straps) | set(layout_straps)):
        expected = collections.Counter(segment_key(segment) for segment in reference_straps.get(net, []))
        here = collections.Counter(segment_key(segment) for segment in layout_straps.get(net, []))
        item = f"slot/strap/{net}"
        if net not in layout_straps:
            report.group(False, item, f"no TopMetal1 wire here, {plural(sum(expected.values()), 'segment')} in the reference")
            continue
        if net not in reference_straps:
            report.group(False, item, f"{plural(sum(here.values()), 'TopMetal1 segment')} of a net that the reference lacks")
            continue
        missing = list((expected - here).elements())
        extra = list((here - expected).elements())
        if not missing and not extra:
            report.group(True, item, f"{sum(here.values())} TopMetal1 segments as in the reference")
            continue
        detail = f"{plural(len(missing), 'segment')} of the reference missing, {len(extra)} not in the reference"
        if missing:
            detail += f"; missing {segment_text(sorted(missing)[0])}"
        if extra:
            detail += f"; extra {segment_text(sorted(extra)[0])}"
        report.group(False, item, detail)


def check(path, reference):
    report = Report()
    print(f"slot check of {path}")
    started = time.monotonic()
    try:
        layout = read_def(path)
    except (OSError, SlotError) as error:
        report.cannot_read(str(error) if isinstance(error, SlotError) else f"{path}: {error.strerror}")
        print(f"SLOT FAIL {path}: not read")
        return 2

    # OUTLINE
    missing = missing_sections(layout)
    if missing:
        report.cannot_read(f"{path} has no {', '.join(missing)} section")
    if layout["units"] is not None:
        same = layout["units"] == reference["units"]
        report.group(same, "slot/units", f"{layout['units']} per micron"
                     + ("" if same else f" here, {reference['units']} in the reference"))
    if layout["diearea"] is not None:
        same = layout["diearea"] == reference["diearea"]
        report.group(same, "slot/diearea", f"{points_text(layout['diearea'])}"
                     + (" as in the reference" if same else f" here, {points_text(reference['diearea'])} in the reference"))

    # PINS AND EDGES
    if layout["pins"] is not None:
        reference_pins = reference["pins"]
        compare_pins(report, "slot/pins", [pin for pin in reference_pins if not is_supply(pin)],
                     [pin for pin in layout["pins"] if not is_supply(pin)])
        compare_pins(report, "slot/supply-pins", [pin for pin in reference_pins if is_supply(pin)],
                     [pin for pin in layout["pins"] if is_supply(pin)])
        if layout["diearea"] is not None:
            try:
                compare_order(report, reference, layout)
            except SlotError as error:
                report.cannot_read(str(error))

    # STRAPS
    if layout["straps"] is not None:
        compare_straps(report, reference["straps"], layout["straps"])

    seconds = time.monotonic() - started
    if report.failed:
        print(f"SLOT FAIL {path}: {report.failed} of {report.groups} groups failed ({seconds:.1f} s)")
    else:
        print(f"SLOT PASS {path}: {report.groups} groups ({seconds:.1f} s)")
    return 2 if report.unread else 1 if report.failed else 0


try:
    reference = read_reference(arguments.reference)
except SlotError as error:
    print(f"FAIL slot/reference: {error}")
    sys.exit(2)

statuses = [check(path, reference) for path in arguments.layouts]
if len(statuses) > 1:
    failed = sum(status != 0 for status in statuses)
    print(f"SLOT {'FAIL' if failed else 'PASS'}: {len(statuses) - failed} of {len(statuses)} layouts match the reference")
sys.exit(max(statuses))
