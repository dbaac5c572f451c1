#!/usr/bin/env python3
"""Worst slack by path class and clock from sign-off's endpoint table.

Reads sta.tsv of one mode and corner of a sign-off run
(SIGNOFF_DIR/timing/MODE/CORNER/sta.tsv) and prints, for each check kind
(setup, hold, recovery, removal and the output checks), the worst slack of
each path class and capturing clock, with its endpoint and startpoint. The
classes follow the endpoint and the startpoint: an SRAM pin, a port or a
register. The run records compare two layouts with it (runs/18).

Usage: timing_summary.py [--kinds setup,hold] STA_TSV [STA_TSV ...]

It fails (FAIL slack, FAIL pin) on a slack row it cannot read, on a table
with no slack row and on a pin that is neither a port nor a cell pin, so
that a missing or changed report never reads as an empty summary
(make timing-summary-cases).
"""

import argparse
import sys

# Clock of each SRAM port, by the pin's prefix: the line buffers' and the
# FIFO's port A run on core_clk, the FIFO's port B on link_clk.
MACRO_PORT_CLOCK = {"A_": "core_clk", "B_": "link_clk"}
FIFO_MARK = "u_fifo."


def macro_clock(pin):
    """Clock of an SRAM pin such as u_fifo.u_ram1.u_macro/B_DOUT[3]."""
    name = pin.split("/", 1)[1]
    clock = MACRO_PORT_CLOCK.get(name[:2])
    if clock is None:
        raise ValueError(f"pin: SRAM pin with no port letter: {pin}")
    if not pin.startswith(FIFO_MARK):
        # The line buffers have one port, on core_clk.
        clock = "core_clk"
    return clock


def kind_of(pin, ports):
    if "/" not in pin:
        if pin not in ports:
            raise ValueError(f"pin: {pin} is neither a port nor a cell pin")
        return "port"
    if ".u_macro/" in pin:
        return "sram"
    return "register"


def summarize(path, kinds):
    ports = {}
    sinks = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            if tag == "port":
                ports[fields[1]] = fields[2]
            elif tag == "sink":
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif tag == "slack":
                if len(fields) != 7:
                    raise ValueError(f"slack: {path}:{number}: slack row with {len(fields)} fields")
                _, _, kind, _, slack, end, start = fields
                rows.append((kind, float(slack), end, start))
    if not rows:
        raise ValueError(f"slack: {path}: no slack row")

    worst = {}
    for kind, slack, end, start in rows:
        if kinds and kind not in kinds:
            continue
        end_kind = kind_of(end, ports)
        start_kind = kind_of(start, ports)
        if end_kind == "register":
            instance = end.rsplit("/", 1)[0]
            clock = sinks.get(instance)
            if clock is None:
                # A clock-gating check, at a clock gate's enable or a gate on
                # a clock: no register clocks it, so the table names the
                # clock of the launching register, or the port.
                end_kind = "clock gate"
                clock = sinks.get(start.rsplit("/", 1)[0], "port") if "/" in start else "port"
        elif end_kind == "sram":
            clock = macro_clock(end)
        else:
            clock = "port"
        key = (kind, f"{start_kind} to {end_kind}", clock)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, end, start)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kinds", default="", help="check kinds to keep, comma-separated")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    kinds = {kind for kind in args.kinds.split(",") if kind}
    status = 0
    for table in args.tables:
        try:
            worst = summarize(table, kinds)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"# {table}")
        for (kind, path_class, clock), (slack, end, start) in sorted(worst.items()):
            print(f"{kind}\t{path_class}\t{clock}\t{slack:+.3f}\t{end}\t{start}")
    return status


if __name__ == "__main__":
    sys.exit(main())
