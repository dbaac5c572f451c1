#!/usr/bin/env python3
"""Set the core clock of a grade's source copy to the period of its limits."""
import argparse
import json
import sys
import tomllib

GRADE_PERIOD_NS = 7.692  # 130 MHz, the grade's core_clk

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", help="folder of the copy, relative to the project's root")
parser.add_argument("--limits", required=True, help="the grade's locked limits file")
parser.add_argument("--check-only", action="store_true", help="judge the design.json without writing it")
parser.add_argument("--flow-sdc", help="the grade's flow constraints, named in the copy's design.json")
parser.add_argument("design")
args = parser.parse_args()


def fail(message):
    sys.exit(f"grade_sources: {message}")


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(design, dict):
        fail(f"{path} is not a design.json object")
    return design


def core_clock(design, path):
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        fail(f"{path} has {len(clocks)} core_clk entries, expected one")
    return clocks[0]


# PERIOD FROM THE LIMITS
try:
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.limits}: {error}")

periods = [
    entry.get("period_ns")
    for entry in limits.get("timing", {}).get("clock", [])
    if "core_clk" in entry.get("name", []) and "func" in entry.get("modes", [])
]
if len(periods) != 1 or not isinstance(periods[0], (int, float)):
    fail(f"{args.limits} gives no single core_clk period in mode func: {periods}")
period = periods[0]

# SET THE CORE CLOCK
if not args.check_only:
    design = read_design(args.design)
    clock = core_clock(design, args.design)
    clock["period_ns"] = period
    clock["target_ns"] = period
    if args.flow_sdc:
        design.setdefault("flow", {})["sdc"] = [args.flow_sdc]
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

# READ BACK
design = read_design(args.design)
clock = core_clock(design, args.design)
for key in ("period_ns", "target_ns"):
    value = clock.get(key)
    if value != period or value != GRADE_PERIOD_NS:
        fail(f"core_clk {key} is {value} in {args.design}, expected {GRADE_PERIOD_NS} ({args.limits} gives {period})")

# Sources outside the copy would run release 1.1's frozen RTL at the grade's period.
if args.prefix:
    sources = design.get("files", []) + design.get("bench", {}).get("files", []) + [design.get("model")]
    outside = [path for path in sources if not str(path).startswith(args.prefix.rstrip("/") + "/")]
    if outside:
        fail(f"{args.design} names files outside {args.prefix}: {outside[:3]}")
print(f"grade_sources: core_clk period_ns and target_ns are {period} in {args.design}")
