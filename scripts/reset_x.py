#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import cell_models, simulate  # noqa: E402

CONTROLS = ["rec_ready", "rec_line0", "pt_out_valid", "m_axis_tvalid", "m_axis_tlast", "ring_dout"]

# Data that may be unknown after reset: stream data while m_axis_tvalid is low,
# pass-through data while pt_out_valid is low (its registers have no reset and
# hold until the first valid), and scan_out outside shift mode.
IDLE_DATA = ["m_axis_tdata", "pt_out_data", "scan_out"]
CLOCKS = ["core_clk", "link_clk", "ring_clk"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True, help="simulator command with its gate-level options")
parser.add_argument("--kit", default="build/kit/kit.tcl")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"reset check of {arguments.netlist}: {failures} failed")
    sys.exit(1 if failures else 0)


# SIMULATE
os.makedirs(arguments.out, exist_ok=True)
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
files = cell_models(arguments.kit) + [arguments.netlist, bench]
status, lines = simulate(arguments.simulator, files, "reset_x_tb", [], os.path.join(arguments.out, "reset_x.log"))

unknown = {}
samples = {}
for line in lines:
    match = re.match(r"RESET UNKNOWN (\S+?)(\[\d+\])? (\d+) ([\d.]+)$", line)
    if match:
        name, bit, count, first = match.group(1), match.group(2) or "", int(match.group(3)), float(match.group(4))
        entry = unknown.setdefault(name, {"bits": [], "count": 0, "first": first})
        entry["bits"].append(name + bit)
        entry["count"] += count
        entry["first"] = min(entry["first"], first)
    match = re.match(r"RESET SAMPLES (\S+) (\d+)$", line)
    if match:
        samples[match.group(1)] = int(match.group(2))
done = "RESET DONE" in lines
ran = status == 0 and done and all(samples.get(clock, 0) > 0 for clock in CLOCKS)
result("simulation/run", ran,
       f"exit {status}, samples {', '.join(f'{clock} {samples.get(clock, 0)}' for clock in CLOCKS)}"
       f"{'' if done else ', no end line'}")
if not ran:
    finish()

# JUDGE
for name in CONTROLS:
    entry = unknown.get(name)
    result(f"control/{name}", entry is None,
           "known after the release" if entry is None else
           f"unknown in {entry['count']} samples, first at {entry['first']:.3f} ns")

for name in IDLE_DATA:
    entry = unknown.get(name)
    result(f"data/{name}", entry is None,
           "known whenever its valid is high" if entry is None else
           f"{len(entry['bits'])} bits unknown while valid, first at {entry['first']:.3f} ns")
    idle = unknown.get("idle_" + name)
    print(f"note data/{name}: {len(idle['bits']) if idle else 0} bits unknown while idle, as allowed")

expected = set(CONTROLS) | set(IDLE_DATA) | {"idle_" + name for name in IDLE_DATA}
strays = sorted(set(unknown) - expected)
result("outputs/listed", not strays, f"unknown outputs not judged above: {', '.join(strays) or 'none'}")

finish()
