#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef import plain, read_spef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of openrcx.spef and wire_lengths.csv")
parser.add_argument("--rc", required=True, help="present layer RC script, for its via and wire lines")
parser.add_argument("--out", required=True, help="proposed layer RC script")
parser.add_argument("--shortest", type=float, default=100.0, help="um; shorter nets are left out of the fit")
arguments = parser.parse_args()

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OUTLIER = 0.3

# PRESENT VALUES
via_resistance = []
kept_lines = []
present = {}
with open(arguments.rc) as handle:
    for line in handle:
        match = re.match(r"set_layer_rc -via Via\d -resistance (\S+)", line.strip())
        if match:
            via_resistance.append(float(match.group(1)) * 1e3)
        if line.startswith(("set_layer_rc -via", "set_wire_rc")):
            kept_lines.append(line.rstrip("\n"))
        match = re.match(r"set_layer_rc -layer (\S+) ", line)
        if match:
            present[match.group(1)] = line.rstrip("\n")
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

# FIT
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

# PROPOSAL
lines = [
    "# Generated by scripts/rc_fit.py (make rc-fit): Metal2 to Metal5 fitted to",
    f"# OpenRCX over {len(samples)} routed nets of {arguments.shortest:g} um or more. Metal1,",
    "# which global routes leave unused, and the vias keep the kit's rule values.",
    "",
    "# ROUTING LAYERS",
]
for layer, c_value, r_value in zip(LAYERS, capacitance, resistance):
    if c_value is None or r_value is None or c_value <= 0 or r_value <= 0:
        print(f"note fit/{layer}: too little global route to fit, present values kept")
        if layer in present:
            lines.append(present[layer])
        continue
    lines.append(f"set_layer_rc -layer {layer} -resistance {r_value * 1e-3:.3e} -capacitance {c_value * 1e12:.3e}")
    print(f"fit/{layer}: {r_value:.4f} ohm/um, {c_value * 1e15:.4f} fF/um")
lines += ["", "# VIAS AND WIRES BEFORE ROUTING"] + kept_lines
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"rc fit on {len(samples)} nets of {arguments.shortest:g} um or more in {arguments.dir}: {arguments.out}")
if all(value is None for value in capacitance):
    print("FAIL fit: no layer could be fitted")
    sys.exit(1)
