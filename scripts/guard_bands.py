#!/usr/bin/env python3
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--final", required=True, help="endpoint slacks after extraction")
parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                    help="endpoint slacks of a stage with its own estimate")
parser.add_argument("--margins", action="append", default=[],
                    help="Tcl file that sets the bands; give the flow's first, a later file's setting wins")
parser.add_argument("--variable", default="guard_band_{stage}", help="name of a stage's band in the margins file")
parser.add_argument("--band", type=float, help="global route band in ns, in place of the margins file")
parser.add_argument("--worst", type=int, default=1000,
                    help="endpoints, worst after extraction, that set the proposal and the losses")
parser.add_argument("--judge", default="place,cts,groute", help="stages whose loss is held to their band")
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = min(float(value), slacks.get(name, math.inf))
    return slacks


final = read_slacks(arguments.final)
stages = {}
for entry in arguments.stage:
    name, path = entry.split("=", 1)
    stages[name] = read_slacks(path)
result("slacks/read", bool(final) and "groute" in stages and bool(stages["groute"]),
       f"{len(final)} endpoints after extraction, " +
       ", ".join(f"{len(values)} at {name}" for name, values in stages.items()))
if failures:
    print(f"guard bands: {failures} failed")
    sys.exit(1)

# BANDS
bands = {}
for path in arguments.margins:
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        text = ""
        print(f"FAIL margins/read: {error}")
        failures += 1
    for name in stages:
        found = re.findall(rf"^\s*set\s+{re.escape(arguments.variable.format(stage=name))}\s+(\S+)", text, re.M)
        for value in found:
            try:
                bands[name] = float(value)
            except ValueError:
                print(f"FAIL margins/read: {path} sets {arguments.variable.format(stage=name)} to {value}, not a number")
                failures += 1
if arguments.band is not None:
    bands["groute"] = arguments.band
result("bands/groute", "groute" in bands,
       f"global route band {bands['groute']:.3f} ns" if "groute" in bands else
       f"no {arguments.variable.format(stage='groute')} in {', '.join(arguments.margins) or 'no margins file'}")

# PROPOSAL
# A stage's band must cover how much slack the critical endpoints lose from
# that stage to extraction.
critical = sorted(final, key=final.get)[:arguments.worst]
for name, values in stages.items():
    losses = sorted((values[end] - final[end], end) for end in critical if end in values)
    if not losses:
        print(f"note propose/{name}: none of the {len(critical)} worst endpoints is timed at this stage")
        continue
    loss, end = losses[-1]
    median = losses[len(losses) // 2][0]
    print(f"note propose/{name}: band of at least {max(loss, 0.0):.3f} ns; of the {len(losses)} worst endpoints "
          f"after extraction the median loses {median:.3f} ns and the most {loss:.3f} ns ({end})"
          + (f"; present band {bands[name]:.3f} ns" if name in bands else ""))

# GLOBAL ROUTE AGAINST EXTRACTION
if "groute" in bands:
    groute = stages["groute"]
    band = bands["groute"]
    missing = [end for end, slack in final.items() if end not in groute and slack < 0]
    escaped = sorted((final[end], end, slack) for end, slack in groute.items()
                     if slack >= band and end in final and final[end] < 0)
    result("groute/endpoints", not missing,
           f"{len(missing)} endpoints failing after extraction have no global route slack"
           + (f" ({', '.join(missing[:3])})" if missing else ""))
    meeting = sum(1 for slack in groute.values() if slack >= band)
    worst_final = min(final.values())
    detail = (f"{len(escaped)} of {meeting} endpoints that meet the {band:.3f} ns band fail after extraction "
              f"(worst slack after extraction {worst_final:.3f} ns)")
    if escaped:
        worst = escaped[0]
        detail += f"; worst {worst[1]} at {worst[2]:.3f} ns after global route, {worst[0]:.3f} ns after extraction"
    result("groute/band", not escaped, detail)

# LOSS AGAINST EACH BAND
# An endpoint of the worst set that a stage did not time counts against that
# stage's table, because its loss cannot be known.
summary = []
for name in arguments.judge.split(","):
    values = stages.get(name)
    if values is None:
        result(f"slacks/{name}", False, f"no {name} table given")
        result(f"loss/{name}", False, f"no slacks at {name}")
        summary.append(f"{name} not timed")
        continue

    missing = [end for end in critical if end not in values]
    result(f"slacks/{name}", not missing,
           f"{len(missing)} of the {len(critical)} worst endpoints after extraction have no slack at {name}"
           + (f" ({', '.join(missing[:3])})" if missing else ""))

    losses = sorted((round(values[end] - final[end], 4), end) for end in critical if end in values)
    if not losses:
        result(f"loss/{name}", False, f"none of the {len(critical)} worst endpoints is timed at {name}")
        summary.append(f"{name} not timed")
        continue
    loss, end = losses[-1]
    detail = (f"{end} at {values[end]:.3f} ns after {name} and {final[end]:.3f} ns after extraction "
              f"lost {loss:.3f} ns")
    if name not in bands:
        result(f"loss/{name}", False, f"{detail}, and no {arguments.variable.format(stage=name)} is set"
               + (f" in {', '.join(arguments.margins)}" if arguments.margins else ""))
        summary.append(f"{name} {loss:.3f} ns (no band)")
        continue
    over = sum(1 for value, _ in losses if value > bands[name])
    result(f"loss/{name}", loss <= bands[name],
           f"{detail} against a band of {bands[name]:.3f} ns ({over} of {len(losses)} lose more than the band)")
    summary.append(f"{name} {loss:.3f} {'>' if loss > bands[name] else '<='} {bands[name]:.3f} ns")
print(f"note loss/stages: largest loss of the {len(critical)} worst endpoints after extraction against the band: "
      + ", ".join(summary))

print(f"guard bands: {failures} failed")
sys.exit(1 if failures else 0)
