#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef import plain, read_spef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of openrcx.spef, wire_lengths.csv and the probes")
parser.add_argument("--rc", required=True, help="layer RC script that the probes were made with, for its values and its via, wire and corner lines")
parser.add_argument("--out", required=True, help="proposed layer RC script")
parser.add_argument("--source", help="the layout fitted on, named in the script's header")
parser.add_argument("--shortest", type=float, default=100.0, help="um; shorter nets are left out of the fit")
parser.add_argument("--cap-error", type=float, default=0.10, help="capacitance band that the fit fills")
parser.add_argument("--delay-error", type=float, default=0.048,
                    help="bound on each probed path's delay error, under the check's 5%% for the slopes' own error")
arguments = parser.parse_args()

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OUTLIER = 0.3

# PRESENT VALUES
# Layer rows of the table, via and wire lines, and the corner section, which
# is copied as it stands.
via_resistance = []
kept_lines = []
corner_lines = []
present = {}
present_values = {}
with open(arguments.rc) as handle:
    for line in handle:
        if corner_lines or line.startswith("# CORNER FACTORS"):
            corner_lines.append(line.rstrip("\n"))
            continue
        match = re.match(r"set_layer_rc -via Via\d -resistance (\S+)", line.strip())
        if match:
            via_resistance.append(float(match.group(1)) * 1e3)
        if line.startswith(("set_layer_rc -via", "set_wire_rc")):
            kept_lines.append(line.rstrip("\n"))
        match = re.match(r"\s+(Metal\d)\s+(\S+)\s+(\S+)\s*$", line)
        if match:
            present[match.group(1)] = line.rstrip("\n")
            present_values[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e-12)
if not present or not corner_lines:
    print(f"FAIL rc/read: no layer table or no corner section in {arguments.rc}")
    sys.exit(1)
via_ohms = sum(via_resistance) / len(via_resistance) if via_resistance else 0.0

# WEIGHTS OF THE ESTIMATE
# Each probe priced one layer at 1 ohm and 1 fF per um, or every via at 1 ohm,
# so its SPEF gives each net's weight on that layer (um) or its via count.
probes = {}
for probe in LAYERS + ["vias"]:
    probes[probe] = read_spef(os.path.join(arguments.dir, "probe", f"{probe}.spef"))
routed = {}
with open(os.path.join(arguments.dir, "wire_lengths.csv")) as handle:
    header = handle.readline().split()
    for line in handle:
        words = line.split()
        if words[:1] == ["drt:"] and len(words) == len(header):
            routed[plain(words[1])] = float(words[2])

# START
# Weighted least squares on the relative error, which is what the check
# judges, over the nets that it judges.
extracted = read_spef(os.path.join(arguments.dir, "openrcx.spef"))
samples = []
for net, length in routed.items():
    if length < arguments.shortest or net not in extracted or extracted[net]["cap"] <= 0:
        continue
    if any(net not in probes[probe] for probe in probes):
        continue
    cap_row = [probes[layer][net]["cap"] * 1e15 for layer in LAYERS]
    res_row = [probes[layer][net]["res"] for layer in LAYERS] + [probes["vias"][net]["res"]]
    samples.append((net, cap_row, res_row, extracted[net]))
if len(samples) < 100:
    print(f"FAIL fit: {len(samples)} nets of {arguments.shortest:g} um or more in {arguments.dir}, too few to fit")
    sys.exit(1)


def solve(rows, targets):
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, (target, weight) in zip(rows, targets):
        for i in range(size):
            vector[i] += weight * row[i] * target
            for j in range(size):
                matrix[i][j] += weight * row[i] * row[j]
    largest = max(matrix[i][i] for i in range(size))
    used = [i for i in range(size) if matrix[i][i] > 1e-6 * largest]
    reduced = [[matrix[i][j] for j in used] + [vector[i]] for i in used]
    for pivot in range(len(used)):
        best = max(range(pivot, len(used)), key=lambda k: abs(reduced[k][pivot]))
        reduced[pivot], reduced[best] = reduced[best], reduced[pivot]
        for k in range(len(used)):
            if k != pivot and reduced[pivot][pivot]:
                factor = reduced[k][pivot] / reduced[pivot][pivot]
                reduced[k] = [a - factor * b for a, b in zip(reduced[k], reduced[pivot])]
    values = [None] * size
    for position, i in enumerate(used):
        if reduced[position][position]:
            values[i] = reduced[position][-1] / reduced[position][position]
    return values


capacitance = solve([sample[1] for sample in samples],
                    [(sample[3]["cap"], 1.0 / sample[3]["cap"] ** 2) for sample in samples])

# Nets whose global route strayed far from the detailed one would pull every
# layer, so they are left out of a second pass.
def predicted(row, values):
    return sum(weight * (value or 0.0) for weight, value in zip(row, values))


kept = [sample for sample in samples if abs(predicted(sample[1], capacitance) / sample[3]["cap"] - 1) <= OUTLIER]
print(f"note fit/outliers: {len(samples) - len(kept)} of {len(samples)} nets more than "
      f"{100 * OUTLIER:.0f}% off after the first pass are left out")
capacitance = solve([sample[1] for sample in kept], [(sample[3]["cap"], 1.0 / sample[3]["cap"] ** 2) for sample in kept])

# The vias are one more unknown, reported beside the present figure but not
# proposed, since the technology LEF gives their resistance.
resistance = solve([sample[2] for sample in kept],
                   [(sample[3]["res"], 1.0 / max(sample[3]["res"], 1e-3) ** 2) for sample in kept])
fitted_via = resistance.pop()
print(f"note fit/vias: {fitted_via if fitted_via is not None else 0:.2f} ohm per via, "
      f"against {via_ohms:.2f} ohm per cut in {arguments.rc}")

# PATHS
# The probes timed the worst setup paths with the present values and with one
# layer's value raised by a step, so each arrival is taken as linear in the
# values around the present ones.
path_rows = []
path_file = os.path.join(arguments.dir, "probe", "paths.tsv")
if not os.path.exists(path_file):
    print(f"FAIL fit/paths: no path probes in {path_file}")
    sys.exit(1)
with open(path_file) as handle:
    path_header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        path_rows.append(dict(zip(path_header, line.rstrip("\n").split("\t"))))
slopes_of = {}
for column in path_header[4:]:
    match = re.match(r"(Metal\d)/([CR])\*(\S+)$", column)
    if match and match.group(1) in present_values:
        slopes_of[(match.group(1), match.group(2))] = (column, float(match.group(3)) - 1.0)
unmatched = [row for row in path_rows if "-" in row.values()]
if not path_rows or unmatched or not slopes_of:
    print(f"FAIL fit/paths: {len(path_rows)} probed paths, {len(unmatched)} not timed again, "
          f"{len(slopes_of)} slopes in {path_file}")
    sys.exit(1)
paths = []
for row in path_rows:
    slopes = {}
    for (layer, kind), (column, step) in slopes_of.items():
        slopes[(layer, kind)] = (float(row[column]) - float(row["base"])) / step
    paths.append((float(row["arrival_extracted"]), float(row["base"]), slopes))


def delay_errors(values, resistances):
    errors = []
    for extracted_arrival, arrival, slopes in paths:
        for (layer, kind), slope in slopes.items():
            position = LAYERS.index(layer)
            present_r, present_c = present_values[layer]
            if kind == "C" and values[position]:
                arrival += slope * (values[position] / present_c - 1.0)
            elif kind == "R" and resistances[position]:
                arrival += slope * (resistances[position] / present_r - 1.0)
        errors.append(arrival / extracted_arrival - 1.0)
    return errors


# JOINT FIT
# The least squares values are a start. Each layer's capacitance is then moved
# in turn to where the most nets fall within the band, over the range in which
# every probed path stays within its bound; while a path is outside, the move
# goes to the least delay error instead.
def within_count(values):
    return sum(1 for _, row, _, reference in samples
               if abs(predicted(row, values) / reference["cap"] - 1.0) <= arguments.cap_error)


def worst_delay(values):
    return max(abs(error) for error in delay_errors(values, resistance))


def path_range(values, position, low, high, bound):
    layer = LAYERS[position]
    present_c = present_values[layer][1]
    trial = list(values)
    trial[position] = present_c
    for error, (extracted_arrival, _, slopes) in zip(delay_errors(trial, resistance), paths):
        slope = slopes.get((layer, "C"), 0.0) / extracted_arrival
        if abs(slope) < 1e-9:
            if abs(error) > bound:
                return None
            continue
        ends = sorted(present_c * (1.0 + (edge - error) / slope) for edge in (-bound, bound))
        low, high = max(low, ends[0]), min(high, ends[1])
        if low > high:
            return None
    return low, high


def best_in_range(values, position, low, high):
    """Most nets within the band, and the stretch of values that gives it."""
    events = []
    count = 0
    for _, row, _, reference in samples:
        weight = row[position]
        rest = predicted(row, values) - weight * (values[position] or 0.0)
        lower = (1.0 - arguments.cap_error) * reference["cap"] - rest
        upper = (1.0 + arguments.cap_error) * reference["cap"] - rest
        if weight <= 0:
            count += lower <= 0 <= upper
            continue
        lower, upper = lower / weight, upper / weight
        if upper < low or lower > high:
            continue
        if lower <= low:
            count += 1
        else:
            events.append((lower, 1))
        if upper < high:
            events.append((upper, -1))
    events.sort(key=lambda event: (event[0], -event[1]))
    best = (count, low, low)
    previous = low
    for value, change in events:
        if count > best[0]:
            best = (count, previous, value)
        count += change
        previous = value
    if count > best[0]:
        best = (count, previous, high)
    return best


def least_delay(values, position, low, high):
    trial = list(values)
    for _ in range(60):
        first, second = low + (high - low) / 3, high - (high - low) / 3
        trial[position] = first
        at_first = worst_delay(trial)
        trial[position] = second
        if at_first <= worst_delay(trial):
            high = second
        else:
            low = first
    return (low + high) / 2


# The bound is tightened in small steps from where the start stands, so the
# cut in delay is divided between the layers by what it costs in nets.
fitted = list(capacitance)
start_count = within_count(fitted)
start_delay = worst_delay(fitted)
movable = [position for position, layer in enumerate(LAYERS)
           if fitted[position] and fitted[position] > 0 and (layer, "C") in slopes_of]
limits = {position: (0.5 * fitted[position], 1.5 * fitted[position]) for position in movable}
bound = max(start_delay, arguments.delay_error)
while movable:
    for _ in range(20):
        feasible = worst_delay(fitted) <= bound + 1e-9
        moves = []
        for position in movable:
            span = path_range(fitted, position, *limits[position], bound)
            if span is not None:
                count, begin, end = best_in_range(fitted, position, *span)
                moves.append((count, position, (begin + end) / 2))
        if not moves:
            steps = []
            for position in movable:
                trial = list(fitted)
                trial[position] = least_delay(fitted, position, *limits[position])
                steps.append((worst_delay(trial), position, trial[position]))
            delay, position, value = min(steps)
            if delay >= worst_delay(fitted):
                break
            fitted[position] = value
            continue
        count, position, value = max(moves)
        if feasible and count <= within_count(fitted):
            break
        fitted[position] = value
    if bound <= arguments.delay_error:
        break
    bound = max(arguments.delay_error, bound - 0.0025)
end_count = within_count(fitted)
end_delay = worst_delay(fitted)
print(f"note fit/start: least squares {100 * start_count / len(samples):.1f}% of {len(samples)} nets within "
      f"{100 * arguments.cap_error:.0f}%, worst path {100 * start_delay:.2f}% by the slopes")
print(f"note fit/joint: {100 * end_count / len(samples):.1f}% within {100 * arguments.cap_error:.0f}%, "
      f"worst path {100 * end_delay:.2f}% by the slopes (bound {100 * arguments.delay_error:.1f}%)")
if end_delay > arguments.delay_error:
    print(f"note fit/joint: no values keep every probed path within {100 * arguments.delay_error:.1f}%")
capacitance = fitted

# PROPOSAL
lines = [
    "# Generated by scripts/rc_fit.py (make rc-fit): Metal2 to Metal5 capacitance set",
    f"# for the most of {len(samples)} routed nets of {arguments.shortest:g} um or more within "
    f"{100 * arguments.cap_error:.0f}% of OpenRCX",
    f"# ({100 * end_count / len(samples):.1f}%), with each of the {len(paths)} worst setup paths "
    f"held within {100 * arguments.delay_error:.1f}% in delay",
    "# (worst {:.2f}% by the probes' slopes); resistance by least squares. Metal1,".format(100 * end_delay),
    "# which global routes leave unused, and the vias keep the kit's rule values.",
] + ([f"# Fitted on {arguments.source}."] if arguments.source else []) + [
    "",
    "# ROUTING LAYERS",
    "# Nominal resistance (kohm/um) and capacitance (pF/um) of each layer.",
    "set layer_rc {",
]
for layer, c_value, r_value in zip(LAYERS, capacitance, resistance):
    if c_value is None or r_value is None or c_value <= 0 or r_value <= 0:
        print(f"note fit/{layer}: too little global route to fit, present values kept")
        if layer in present:
            lines.append(present[layer])
        continue
    lines.append(f"  {layer} {r_value * 1e-3:.3e} {c_value * 1e12:.3e}")
    print(f"fit/{layer}: {r_value:.4f} ohm/um, {c_value * 1e15:.4f} fF/um")
lines += ["}", "", "# VIAS"] + kept_lines + [""] + corner_lines
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"rc fit on {len(samples)} nets of {arguments.shortest:g} um or more in {arguments.dir}: {arguments.out}")
if all(value is None for value in capacitance):
    print("FAIL fit: no layer could be fitted")
    sys.exit(1)
