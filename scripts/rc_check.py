#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef import plain, read_spef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of openrcx.spef, estimate.spef, wire_lengths.csv and paths.tsv")
parser.add_argument("--long", type=float, default=100.0, help="um; nets at least this long are judged")
parser.add_argument("--cap-error", type=float, default=0.10)
parser.add_argument("--cap-share", type=float, default=0.90)
parser.add_argument("--delay-error", type=float, default=0.05)
parser.add_argument("--paths", type=int, default=100)
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"rc check of {arguments.dir}: {failures} failed")
    sys.exit(1 if failures else 0)


def path(name):
    return os.path.join(arguments.dir, name)


# CAPACITANCE OF LONG NETS
extracted = read_spef(path("openrcx.spef"))
estimated = read_spef(path("estimate.spef"))
# Nets are taken long or short by their detailed route.
lengths = {}
with open(path("wire_lengths.csv")) as handle:
    header = handle.readline().split()
    for line in handle:
        words = line.split()
        if words[:1] == ["drt:"] and len(words) == len(header):
            lengths[plain(words[1])] = float(words[2])
long_nets = [name for name, length in lengths.items() if length >= arguments.long]
missing = [name for name in long_nets if name not in extracted or name not in estimated]
errors = []
for name in long_nets:
    if name in extracted and name in estimated and extracted[name]["cap"] > 0:
        errors.append((estimated[name]["cap"] / extracted[name]["cap"] - 1.0, name))
within = sum(1 for error, _ in errors if abs(error) <= arguments.cap_error)
share = within / len(long_nets) if long_nets else 0.0
errors.sort(key=lambda entry: -abs(entry[0]))
ordered = sorted(error for error, _ in errors)
median = ordered[len(ordered) // 2] if ordered else 0.0
result("cap/nets", bool(long_nets) and not missing,
       f"{len(long_nets)} nets of {arguments.long:g} um or more, {len(missing)} missing from a SPEF"
       + (f" ({', '.join(missing[:3])})" if missing else ""))
result("cap/within", share >= arguments.cap_share,
       f"{within} of {len(long_nets)} ({100 * share:.1f}%) within {100 * arguments.cap_error:.0f}% "
       f"(at least {100 * arguments.cap_share:.0f}%); median estimate {100 * median:+.1f}%, "
       f"worst {100 * errors[0][0]:+.1f}% on {errors[0][1]}" if errors else "no nets compared")

# DELAY OF THE WORST PATHS
rows = []
with open(path("paths.tsv")) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        rows.append(row)
unmatched = [row for row in rows if row["arrival_estimated"] == "-"]
compared = []
for row in rows:
    if row["arrival_estimated"] == "-":
        continue
    before, after = float(row["arrival_extracted"]), float(row["arrival_estimated"])
    compared.append(((after - before) / before if before else float("inf"), row))
outside = [entry for entry in compared if abs(entry[0]) > arguments.delay_error]
compared.sort(key=lambda entry: -abs(entry[0]))
result("delay/paths", len(rows) == arguments.paths and not unmatched,
       f"{len(rows)} worst setup paths by OpenRCX (wanted {arguments.paths}), {len(unmatched)} not found again with the estimate")
if compared:
    error, row = compared[0]
    detail = (f"{len(outside)} of {len(compared)} outside {100 * arguments.delay_error:.0f}%; worst {100 * error:+.2f}% "
              f"({float(row['arrival_extracted']):.3f} ns against {float(row['arrival_estimated']):.3f} ns) "
              f"from {row['start']} to {row['end']}")
else:
    detail = "no paths compared"
result("delay/within", bool(compared) and not outside, detail)

finish()
