#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef import plain, read_spef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of openrcx.spef, estimate.spef and wire_lengths.csv")
parser.add_argument("--def", dest="layout", required=True, help="routed layout that the SPEFs were made from")
parser.add_argument("--long", type=float, default=100.0, help="um; nets at least this long are judged")
parser.add_argument("--cap-error", type=float, default=0.10)
parser.add_argument("--cap-share", type=float, default=0.90)
parser.add_argument("--nets", help="also write each judged net's kind, lengths and error to this file")
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def path(name):
    return os.path.join(arguments.dir, name)


# CLOCK NETS
# A net statement of the DEF can run over many lines, so it is gathered up to
# its semicolon before its USE is read.
clock_nets = set()
net_count = 0
with open(arguments.layout) as handle:
    in_nets = False
    statement = ""
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if not in_nets:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        head = statement.split()
        if head[0] == "-":
            net_count += 1
            if re.search(r"\+ USE CLOCK\b", statement):
                clock_nets.add(plain(head[1]))
        statement = ""
if net_count == 0:
    print(f"FAIL kinds/layout: no NETS section read from {arguments.layout}")
    sys.exit(1)

# LENGTHS
# Nets are taken long or short by their detailed route, as in the rc check.
global_lengths = {}
detailed_lengths = {}
with open(path("wire_lengths.csv")) as handle:
    header = handle.readline().split()
    for line in handle:
        words = line.split()
        if len(words) != len(header):
            continue
        if words[0] == "grt:":
            global_lengths[plain(words[1])] = float(words[2])
        elif words[0] == "drt:":
            detailed_lengths[plain(words[1])] = float(words[2])

# CAPACITANCE BY KIND
extracted = read_spef(path("openrcx.spef"))
estimated = read_spef(path("estimate.spef"))
long_nets = [name for name, length in detailed_lengths.items() if length >= arguments.long]
missing = [name for name in long_nets if name not in extracted or name not in estimated]
rows = []
for kind in ("clock", "signal"):
    nets = [name for name in long_nets if (name in clock_nets) == (kind == "clock")]
    errors = []
    for name in nets:
        if name in extracted and name in estimated and extracted[name]["cap"] > 0:
            error = estimated[name]["cap"] / extracted[name]["cap"] - 1.0
            errors.append((error, name))
            rows.append((kind, name, global_lengths.get(name, 0.0), detailed_lengths[name], error))
    if not nets:
        result(f"cap/{kind}", False, f"no {kind} nets of {arguments.long:g} um or more")
        continue
    within = sum(1 for error, _ in errors if abs(error) <= arguments.cap_error)
    share = within / len(nets)
    ordered = sorted(error for error, _ in errors)
    median = ordered[len(ordered) // 2] if ordered else 0.0
    worst = max(errors, key=lambda entry: abs(entry[0])) if errors else (0.0, "none")
    result(f"cap/{kind}", share >= arguments.cap_share,
           f"{within} of {len(nets)} ({100 * share:.1f}%) within {100 * arguments.cap_error:.0f}% "
           f"(at least {100 * arguments.cap_share:.0f}%); median estimate {100 * median:+.1f}%, "
           f"worst {100 * worst[0]:+.1f}% on {worst[1]}")
result("cap/missing", not missing,
       f"{len(missing)} of {len(long_nets)} long nets missing from a SPEF"
       + (f" ({', '.join(missing[:3])})" if missing else ""))

if arguments.nets:
    with open(arguments.nets, "w") as handle:
        handle.write("kind\tnet\tglobal_um\tdetailed_um\tcap_error\n")
        for kind, name, global_length, detailed_length, error in rows:
            handle.write(f"{kind}\t{name}\t{global_length:g}\t{detailed_length:g}\t{error:.4f}\n")

print(f"rc kinds of {arguments.dir}: {failures} failed")
sys.exit(1 if failures else 0)
