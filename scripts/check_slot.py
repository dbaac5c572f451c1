#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time

from slot_def import EDGES, SlotError, edge_of, edge_orders, is_supply, missing_sections, read_def, read_reference, segment_key

ITEM_LINES = 40                      # failing pins listed per layout

REFERENCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "slot", "dpc_slot.txt")

parser = argparse.ArgumentParser()
parser.add_argument("--reference", help=f"slot reference of the layouts (default {os.path.relpath(REFERENCE)})")
parser.add_argument("--order-reference", help="slot reference whose order lines the signal pins must keep, on any die area")
parser.add_argument("layouts", nargs="+", metavar="DEF")
arguments = parser.parse_args()
if arguments.reference is None and arguments.order_reference is None:
    arguments.reference = REFERENCE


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


# PIN ORDER ON ANOTHER DIE
# Only the edge of each signal pin and the order along it are compared, so
# that a layout of another outline can be held to a released pin order.
def read_order_reference(path):
    reference = read_reference(path)
    listed = {}
    for edge in EDGES:
        for name in reference["order"][edge]:
            if name in listed:
                raise SlotError(f"{path}: {name} listed on the {listed[name]} and the {edge} edge")
            listed[name] = edge
    if not listed:
        raise SlotError(f"{path} has no order lines")
    reference["edge_of"] = listed
    return reference


def check_order(path, reference, reference_path):
    report = Report()
    print(f"pin order check of {path} against {reference_path}")
    started = time.monotonic()
    try:
        layout = read_def(path)
    except (OSError, SlotError) as error:
        report.cannot_read(str(error) if isinstance(error, SlotError) else f"{path}: {error.strerror}")
        print(f"SLOT ORDER FAIL {path}: not read")
        return 2
    missing = [name for name in ("DIEAREA", "PINS") if name in missing_sections(layout)]
    if missing:
        report.cannot_read(f"{path} has no {', '.join(missing)} section")
        print(f"SLOT ORDER FAIL {path}: not read")
        return 2

    signals = [pin for pin in layout["pins"] if not is_supply(pin)]
    try:
        orders = edge_orders(signals, layout["diearea"])
    except SlotError as error:
        report.cannot_read(f"{path}: {error}")
        print(f"SLOT ORDER FAIL {path}: not read")
        return 2
    edge_here = {name: edge for edge, names in orders.items() for name in names}
    names_here = {pin["name"] for pin in signals}

    def where_here(name):
        if name in edge_here:
            return f"on the {edge_here[name]} edge here"
        return "on no edge here" if name in names_here else "no signal pin here"

    def where_reference(name):
        edge = reference["edge_of"].get(name)
        return f"on the {edge} edge in the reference" if edge else "in no order line of the reference"

    for edge in EDGES:
        expected = reference["order"][edge]
        here = orders[edge]
        item = f"slot/pin-order/{edge}"
        if here == expected:
            report.group(True, item, f"{plural(len(here), 'pin')} in the reference order")
            continue
        detail = f"{plural(len(here), 'pin')} here, {len(expected)} in the reference"
        gone = [name for name in expected if edge_here.get(name) != edge]
        if gone:
            detail += f"; {len(gone)} of the reference not on this edge, first {gone[0]} ({where_here(gone[0])})"
        extra = [name for name in here if reference["edge_of"].get(name) != edge]
        if extra:
            detail += f"; {len(extra)} not on this edge in the reference, first {extra[0]} ({where_reference(extra[0])})"
        # Pins on the wrong edge are left out here, so that one of them does
        # not put every later pin out of place.
        kept_here = [name for name in here if name not in extra]
        kept_expected = [name for name in expected if name not in gone]
        position = next((index for index, (a, b) in enumerate(zip(kept_here, kept_expected)) if a != b), None)
        if position is not None:
            detail += (f"; first pin out of place at position {here.index(kept_here[position]) + 1}: "
                       f"{kept_here[position]} here, {kept_expected[position]} in the reference")
        report.group(False, item, detail)

    off_edge = [pin["name"] for pin in signals if edge_of(pin["shapes"], layout["diearea"])[0] is None]
    if off_edge:
        report.group(False, "slot/pin-order/off-edge", f"{plural(len(off_edge), 'signal pin')} on no edge of the die, first {off_edge[0]}")

    seconds = time.monotonic() - started
    if report.failed:
        print(f"SLOT ORDER FAIL {path}: {report.failed} of {report.groups} groups failed ({seconds:.1f} s)")
    else:
        print(f"SLOT ORDER PASS {path}: {report.groups} groups ({seconds:.1f} s)")
    return 1 if report.failed else 0


statuses = []
if arguments.reference is not None:
    try:
        reference = read_reference(arguments.reference)
    except SlotError as error:
        print(f"FAIL slot/reference: {error}")
        if arguments.order_reference is None:
            sys.exit(2)
        statuses.append(2)
    else:
        layout_statuses = [check(path, reference) for path in arguments.layouts]
        if len(layout_statuses) > 1:
            failed = sum(status != 0 for status in layout_statuses)
            print(f"SLOT {'FAIL' if failed else 'PASS'}: {len(layout_statuses) - failed} of {len(layout_statuses)} layouts match the reference")
        statuses += layout_statuses

if arguments.order_reference is not None:
    try:
        order_reference = read_order_reference(arguments.order_reference)
    except SlotError as error:
        print(f"FAIL slot/pin-order/reference: {error}")
        sys.exit(2)
    layout_statuses = [check_order(path, order_reference, arguments.order_reference) for path in arguments.layouts]
    if len(layout_statuses) > 1:
        failed = sum(status != 0 for status in layout_statuses)
        print(f"SLOT ORDER {'FAIL' if failed else 'PASS'}: {len(layout_statuses) - failed} of {len(layout_statuses)} layouts "
              "keep the reference pin order")
    statuses += layout_statuses

sys.exit(max(statuses))
