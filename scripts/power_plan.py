#!/usr/bin/env python3
"""Power plan tables of a layout from its sign-off instance power."""
import argparse
import collections
import math
import os
import re
import statistics
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="instances.tsv of the sign-off power check")
parser.add_argument("--activity", help="activity.tcl of the sign-off workload")
parser.add_argument("--netlist", help="flat netlist of the layout")
parser.add_argument("--lib", action="append", default=[], help="SRAM liberty with the power tables")
parser.add_argument("--limits", help="limits file whose power_mw goal is the budget")
parser.add_argument("--source", default="", help="sentence naming the build that the report comes from")
parser.add_argument("--build", help="build folder, named build/ in the output")
parser.add_argument("--out", help="reStructuredText file, else standard output")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path, what):
    if not path:
        fail(f"{what}: no file given")
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    return path


def mw(watts):
    return watts * 1e3


def uw(watts):
    return watts * 1e6


# POWER REPORT
report = need(args.report, "report")
with open(report) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for column in columns:
        if column not in header:
            fail(f"{report}: no {column} column in the header ({' '.join(header)})")
    index = {column: header.index(column) for column in columns}
    power = {}
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(header):
            fail(f"{report}:{number}: unparsed line ({len(fields)} fields, header has {len(header)})")
        try:
            values = [float(fields[index[c]]) for c in columns[2:]]
        except ValueError:
            values = []
        if len(values) != 4 or not all(math.isfinite(v) for v in values):
            fail(f"{report}:{number}: unparsed line (a power that is not a number)")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-6) + 1e-12:
            fail(f"{report}:{number}: internal, switching and leakage do not add to the total")
        power[fields[index["instance"]]] = (fields[index["cell"]], *values)
if not power:
    fail(f"{report}: no instances")
report_total = sum(row[4] for row in power.values())

# LIMIT
limits_file = need(args.limits, "limits")
with open(limits_file, "rb") as handle:
    goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "power_mw"]
if len(goals) != 1 or "max" not in goals[0]:
    fail(f"{limits_file}: no single power_mw goal with a max")
limit = float(goals[0]["max"])

# ACTIVITY
activity_file = need(args.activity, "activity")
activity = {}
set_line = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(activity_file) as handle:
    applying = False
    for number, line in enumerate(handle, start=1):
        line = line.rstrip("\n")
        if applying or not line.strip():
            continue
        match = set_line.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{activity_file}:{number}: unparsed line")
        elif line.startswith("foreach ") and activity:
            # The loop that applies the table closes the file.
            applying = True
        else:
            fail(f"{activity_file}:{number}: unparsed line")
if not activity:
    fail(f"{activity_file}: no activity")


def toggles(key):
    if key not in activity:
        fail(f"{activity_file}: no activity for {key}")
    return activity[key][0]


def duty(key):
    if key not in activity:
        fail(f"{activity_file}: no activity for {key}")
    return activity[key][1]


clocks = ["core_clk", "link_clk", "ring_clk"]
frequency = {clock: toggles(clock) / 2 for clock in clocks}

# NETLIST
netlist_file = need(args.netlist, "netlist")
text = open(netlist_file).read()
module = re.search(r"^module\s+\S+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
if not module:
    fail(f"{netlist_file}: no module")
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
statement = re.compile(r"^\s*(\w+)\s+(" + identifier + r")\s*\((.*?)\)\s*;", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
cells = {}
for match in statement.finditer(module.group(1)):
    cell, name, pins = match.groups()
    if cell in ("input", "output", "inout", "wire", "assign"):
        continue
    cells[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\").strip() for pin, net in connection.findall(pins)})
placed = {name for name, row in power.items() if not row[0].startswith(("sg13g2_fill", "sg13g2_decap"))}
missing = placed - cells.keys()
if missing:
    fail(f"{netlist_file}: {len(missing)} instances of the report not in the netlist, e.g. {sorted(missing)[0]}")

outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
driver = {}
loads = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    for pin, net in pins.items():
        if pin in outputs or re.match(r"[AB]_DOUT", pin):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# CLASSES
def is_register(cell):
    return re.match(r"sg13g2_(s?df|dl[lh])", cell) is not None


def is_sram(cell):
    return cell.startswith("RM_IHPSG13_")


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def is_tree_buffer(name):
    return name.startswith(("clkbuf", "clkload"))


def class_of(name, cell):
    if is_sram(cell):
        return "SRAM"
    if is_register(cell):
        return "registers"
    if is_gate(cell):
        return "clock gates"
    if is_tree_buffer(name):
        return "clock-tree buffers"
    return "other logic"


class_names = ["SRAM", "registers", "clock-tree buffers", "other logic", "clock gates"]
by_class = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in class_names}
for name, (cell, internal, switching, leakage, total) in power.items():
    row = by_class[class_of(name, cell)]
    row[0] += 1
    for position, value in enumerate((internal, switching, leakage, total), start=1):
        row[position] += value
class_total = sum(row[4] for row in by_class.values())
if abs(class_total - report_total) > 1e-3 * report_total:
    fail(f"{report}: classes add to {mw(class_total):.3f} mW against the report's {mw(report_total):.3f} mW")

# CLOCK TREES
# Each clock is walked from its port through buffers and clock gates. A gate
# starts a new subtree, and a tree buffer's level counts the tree buffers
# from the port down to it.
node = {}          # buffer or gate: clock, level, gate above, sinks
register_clock = {}
sram_clock_pins = []
stray_loads = []
for clock in clocks:
    if clock not in loads:
        fail(f"{netlist_file}: no net {clock}")
    stack = [(clock, 0, None)]
    while stack:
        net, level, gate = stack.pop()
        for name, pin in loads[net]:
            cell = cells[name][0]
            if is_register(cell) and pin in ("CLK", "GATE_N"):
                register_clock[name] = (clock, gate, driver.get(net, (None,))[0])
            elif is_gate(cell) and pin == "CLK":
                node[name] = {"clock": clock, "level": level, "gate": gate, "kind": "gate", "sinks": 0}
                stack.append((cells[name][1]["GCLK"], level, name))
            elif re.match(r"sg13g2_(buf|inv)_", cell) and pin == "A":
                kind = "tree" if is_tree_buffer(name) else "sram tap" if name.startswith("sram_clock_tap") else "other"
                node[name] = {"clock": clock, "level": level + 1, "gate": gate, "kind": kind, "sinks": 0}
                stack.append((cells[name][1]["X" if "X" in cells[name][1] else "Y"], level + 1, gate))
            elif is_sram(cell) and pin.endswith("CLK"):
                sram_clock_pins.append((name, pin, clock))
            else:
                stray_loads.append((name, pin, clock))
if stray_loads:
    fail(f"{netlist_file}: {len(stray_loads)} clock loads of no known kind, e.g. {stray_loads[0][0]}/{stray_loads[0][1]}")

# The tree builder names its leaf buffers clkbuf_leaf. Their sinks are the
# register clock pins, gates and SRAM taps on their nets.
for name, entry in node.items():
    if entry["kind"] != "tree":
        continue
    entry["leaf"] = name.startswith("clkbuf_leaf")
    output = cells[name][1]["X" if "X" in cells[name][1] else "Y"]
    entry["sinks"] = len(loads[output]) if entry["leaf"] else 0
registers = {name for name, row in power.items() if is_register(row[0])}
if registers - register_clock.keys():
    fail(f"{netlist_file}: {len(registers - register_clock.keys())} registers on no clock tree, "
         f"e.g. {sorted(registers - register_clock.keys())[0]}")
tree_buffers = {name for name in power if is_tree_buffer(name)}
if tree_buffers - node.keys():
    fail(f"{netlist_file}: tree buffer {sorted(tree_buffers - node.keys())[0]} on no clock")

# REGISTER CLOCK POWER
# The clock pin's own power is taken from registers whose data never moves:
# for those the internal power is the clock pin's alone. Behind a gate it
# scales with the gate's open share.
def gate_open(gate):
    return duty(f"{gate}.GATE") if gate else 1.0


def q_rate(name):
    clock = register_clock[name][0]
    return toggles(f"{name}.Q") / 2 / frequency[clock]


still = collections.defaultdict(list)
for name in registers:
    clock, gate, leaf = register_clock[name]
    if gate is None and toggles(f"{name}.Q") == 0 and toggles(f"{name}.D") == 0:
        still[(clock, power[name][0])].append(power[name][1])
clock_pin = {}
for clock in clocks:
    samples = [value for (of, cell), values in still.items() if of == clock and cell == "sg13g2_sdfrbpq_1"
               for value in values]
    if not samples:
        fail(f"{report}: no still register on {clock} to measure the clock pin's power")
    clock_pin[clock] = statistics.median(samples)
clock_pin_count = {clock: len(still[(clock, "sg13g2_sdfrbpq_1")]) for clock in clocks}


def leaf_share(name):
    """Power of the register's leaf buffer divided over its sinks."""
    leaf = register_clock[name][2]
    if leaf not in node or node[leaf]["kind"] != "tree" or not node[leaf]["sinks"]:
        return 0.0, 0.0
    return power[leaf][4] / node[leaf]["sinks"], power[leaf][1] / node[leaf]["sinks"]


# GROUPS
def base_name(name):
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(name):
    if name.startswith("spare_"):
        return "spare flops"
    if name.startswith("scan_lockup"):
        return "scan lock-up latches"
    return name.split(".")[0] if name.startswith("u_") else "top"


def subunit_of(name):
    parts = re.sub(r"\$.*", "", name).split(".")
    if len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        return ".".join(parts[:2] if parts[1].startswith("u_") else parts[:3])
    return parts[0] + " (own)"


def kind_of(name):
    if register_clock[name][1]:
        return "gated"
    if "$_DFFE" in name or "$_SDFFE" in name or "$_ALDFFE" in name:
        return "enable"
    if name.startswith("spare_"):
        return "spare"
    return "plain"


# The enable of a register that synthesis gave a hold multiplexer is the
# select of that multiplexer: the AND-OR cell in front of D (through its
# inverters) that takes Q on one input takes the hold term beside it.
def back(net):
    while net in driver:
        name, pin = driver[net]
        cell = cells[name][0]
        if re.match(r"sg13g2_(buf|inv)_", cell):
            net = cells[name][1]["A"]
            continue
        break
    return net


def enable_share(name):
    pins = cells[name][1]
    q_net = pins["Q"]
    d_net = back(pins["D"])
    if d_net not in driver:
        return None
    mux, _ = driver[d_net]
    cell, mux_pins = cells[mux]
    partner = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
    if cell.startswith("sg13g2_a22oi"):
        for pin, net in mux_pins.items():
            if pin in partner and back(net) == q_net:
                return 1.0 - duty(f"{mux}.{partner[pin]}")
    if cell.startswith("sg13g2_mux2"):
        if back(mux_pins["A0"]) == q_net:
            return duty(f"{mux}.S")
        if back(mux_pins["A1"]) == q_net:
            return 1.0 - duty(f"{mux}.S")
    return None


groups = collections.OrderedDict()
for name in sorted(registers):
    key = base_name(name)
    group = groups.setdefault(key, {"names": [], "power": 0.0, "internal": 0.0})
    group["names"].append(name)
    group["power"] += power[name][4]
    group["internal"] += power[name][1]


def group_summary(names):
    clock = collections.Counter(register_clock[n][0] for n in names).most_common(1)[0][0]
    kinds = collections.Counter(kind_of(n) for n in names)
    gates = sorted({register_clock[n][1] for n in names if register_clock[n][1]})
    opens = [gate_open(g) for g in gates]
    enables = [e for e in (enable_share(n) for n in names if kind_of(n) == "enable") if e is not None]
    return {
        "clock": clock,
        "count": len(names),
        "kinds": kinds,
        "gated": sum(1 for n in names if register_clock[n][1]),
        "gates": gates,
        "open": statistics.mean(opens) if opens else None,
        "enable": statistics.mean(enables) if enables else None,
        "enable_found": len(enables),
        "q_rate": statistics.mean(q_rate(n) for n in names),
        "still": sum(1 for n in names if toggles(f"{n}.Q") == 0),
        "power": sum(power[n][4] for n in names),
    }


# SAVING OF A CLOCK GATE
# Behind a new gate a register's clock pin and its share of the leaf buffer
# run only on the cycles the gate opens. The hold multiplexer that the gate
# makes redundant is not counted. A new gate costs what the report's gates
# draw at that open share, fitted as a fixed part and a part that grows with
# the share.
gate_names = [name for name, row in power.items() if is_gate(row[0])]
if len(gate_names) < 2:
    fail(f"{report}: fewer than two clock gates to fit a gate's cost")
gate_fit = statistics.linear_regression([gate_open(g) for g in gate_names], [power[g][4] for g in gate_names])
gate_fixed, gate_open_cost = gate_fit.intercept, gate_fit.slope


def gating_saving(names, share, gates_needed):
    registers_part = sum(min(clock_pin[register_clock[n][0]], power[n][1]) * (1.0 - share) for n in names)
    leaf_part = sum(leaf_share(n)[0] * (1.0 - share) for n in names)
    leaf_internal = sum(leaf_share(n)[1] * (1.0 - share) for n in names)
    cost = gates_needed * (gate_fixed + gate_open_cost * share)
    return registers_part + leaf_part - cost, registers_part, leaf_part, leaf_internal, cost


# SRAM PORTS
# The macro's clock pins carry its access energy as scalar values under
# conditions on MEN, WEN and REN. The power check takes each condition's
# probability as the product of the pins' duties, so the same is done here.
def liberty_clock_energy(path):
    energies = {}
    text = open(path).read()
    for cell_match in re.finditer(r"cell\s*\(\s*(\w+)\s*\)", text):
        cell = cell_match.group(1)
        for pin_match in re.finditer(r"pin\s*\(\s*([AB]_CLK)\s*\)\s*\{", text[cell_match.end():]):
            start = cell_match.end() + pin_match.end()
            depth = 1
            position = start
            while depth:
                position += 1
                depth += {"{": 1, "}": -1}.get(text[position], 0)
            block = text[start:position]
            terms = []
            for power_match in re.finditer(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;'
                                           r'\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)"?\s*\)',
                                           block):
                condition, value = power_match.groups()
                literals = condition.replace("(", " ").replace(")", " ").split("&")
                parsed = []
                for literal in literals:
                    literal = literal.strip()
                    if not re.fullmatch(r"!?\s*[AB]_[A-Z]+", literal):
                        fail(f"{path}: unparsed condition {condition}")
                    parsed.append((literal.startswith("!"), literal.lstrip("!").strip()))
                terms.append((parsed, float(value) * 1e-12))
            if not terms:
                fail(f"{path}: no internal power on {cell} {pin_match.group(1)}")
            energies[(cell, pin_match.group(1))] = terms
    return energies


clock_energy = {}
for path in args.lib:
    clock_energy.update(liberty_clock_energy(need(path, "liberty")))
sram_names = sorted(name for name, row in power.items() if is_sram(row[0]))
line_rate = statistics.mean(toggles(f"pix_{plane}_sol") / 2 for plane in ("test", "ref", "diff"))
if line_rate <= 0:
    fail(f"{activity_file}: no line starts on the pixel ports")
sram_rows = []
for name in sram_names:
    cell = power[name][0]
    ports = sorted({pin[0] for pin in cells[name][1] if re.match(r"[AB]_CLK$", pin)})
    port_total = 0.0
    for port in ports:
        key = (cell, f"{port}_CLK")
        if key not in clock_energy:
            fail(f"no liberty with the power of {cell} {port}_CLK")
        clock = next(c for n, p, c in sram_clock_pins if n == name and p == f"{port}_CLK")
        rises = toggles(f"{name}.{port}_CLK") / 2
        men, wen, ren = (duty(f"{name}.{port}_{pin}") for pin in ("MEN", "WEN", "REN"))
        share = {f"{port}_MEN": men, f"{port}_WEN": wen, f"{port}_REN": ren}
        port_power = 0.0
        for literals, energy in clock_energy[key]:
            probability = 1.0
            for negated, pin in literals:
                probability *= (1.0 - share[pin]) if negated else share[pin]
            port_power += probability * energy * rises
        port_total += port_power
        # An access is a cycle with MEN high; the macros have no other use of MEN.
        reads = ren * frequency[clock] / line_rate
        writes = wen * frequency[clock] / line_rate
        sram_rows.append([name, port, clock, men, reads, writes, port_power])
    sram_rows.append([name, "pins and leakage", "", None, None, None, power[name][4] - port_total])

# OUTPUT
lines = []


def table(title, heads, rows, widths=None):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [heads] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}")
    lines.append("")


def number(value, digits=2):
    if value is None:
        return "n/a"
    return f"{value:,.{digits}f}"


def percent(value):
    return "n/a" if value is None else f"{100 * value:.1f}%"


def shown(path):
    if args.build and os.path.abspath(path).startswith(os.path.abspath(args.build) + os.sep):
        return "build/" + os.path.relpath(path, args.build)
    return path


lines += [
    ".. Generated by scripts/power_plan.py (make power-plan), do not edit.",
    "",
    f"From ``{shown(report)}``, ``{shown(activity_file)}``, ``{shown(netlist_file)}`` and "
    + ", ".join(f"``{shown(path)}``" for path in args.lib) + (f" of {args.source}" if args.source else "") + ".",
    "",
]
lines += [
    f"Report total {mw(report_total):.2f} mW over {len(power):,} instances; "
    f"core_clk {frequency['core_clk'] / 1e6:.1f} MHz, link_clk {frequency['link_clk'] / 1e6:.1f} MHz, "
    f"ring_clk {frequency['ring_clk'] / 1e6:.1f} MHz, {line_rate / 1e6:.4f} million lines per second "
    f"({frequency['core_clk'] / line_rate:.1f} core cycles per line).",
    "",
]

# Classes
rows = [[name, f"{row[0]:,}", number(mw(row[1])), number(mw(row[2])), number(mw(row[3]), 3), number(mw(row[4]))]
        for name, row in by_class.items()]
rows.append(["total", f"{sum(r[0] for r in by_class.values()):,}", number(mw(sum(r[1] for r in by_class.values()))),
             number(mw(sum(r[2] for r in by_class.values()))), number(mw(sum(r[3] for r in by_class.values())), 3),
             number(mw(class_total))])
table("Power by class (mW)", ["class", "instances", "internal", "switching", "leakage", "total"], rows)

# SRAMs
rows = []
for name, port, clock, men, reads, writes, port_power in sram_rows:
    rows.append([f"``{name}``", port, clock, percent(men), number(reads, 1), number(writes, 1), number(mw(port_power))])
for cell in sorted({power[n][0] for n in sram_names}):
    members = [n for n in sram_names if power[n][0] == cell]
    rows.append([f"{len(members)} x {cell}", "all", "", "", "", "", number(mw(sum(power[n][4] for n in members)))])
rows.append(["all SRAMs", "", "", "", "", "", number(mw(by_class["SRAM"][4]))])
table("SRAMs by port: enabled share of cycles, reads and writes per line, power (mW)",
      ["macro", "port", "clock", "MEN high", "reads per line", "writes per line", "power"], rows)

# Clock trees
rows = []
for clock in clocks:
    buffers = [n for n, v in node.items() if v["clock"] == clock and v["kind"] == "tree"]
    free = [n for n in buffers if node[n]["gate"] is None]
    behind = [n for n in buffers if node[n]["gate"]]
    leaves = [n for n in buffers if node[n]["leaf"]]
    gates = [n for n, v in node.items() if v["clock"] == clock and v["kind"] == "gate"]
    taps = [n for n, v in node.items() if v["clock"] == clock and v["kind"] == "sram tap"]
    sinks = [n for n, v in register_clock.items() if v[0] == clock]
    gated_sinks = [n for n in sinks if register_clock[n][1]]
    sizes = collections.Counter(power[n][0].replace("sg13g2_", "") for n in buffers)
    levels = [node[n]["level"] for n in leaves] or [0]
    opens = [gate_open(g) for g in gates]
    pin_power = sum(clock_pin[clock] * gate_open(register_clock[n][1]) for n in sinks)
    rows.append([clock, "tree buffers", f"{len(buffers):,}",
                 ", ".join(f"{size} {count}" for size, count in sorted(sizes.items())),
                 number(mw(sum(power[n][4] for n in buffers)))])
    rows.append(["", "ungated / behind gates", f"{len(free):,} / {len(behind):,}", "",
                 f"{number(mw(sum(power[n][4] for n in free)))} / {number(mw(sum(power[n][4] for n in behind)))}"])
    rows.append(["", "leaf buffers", f"{len(leaves):,}",
                 f"levels {min(levels)} to {max(levels)}, "
                 f"{sum(node[n]['sinks'] for n in leaves) / len(leaves) if leaves else 0:.2f} sinks per leaf, at most "
                 f"{max((node[n]['sinks'] for n in leaves), default=0)}",
                 number(mw(sum(power[n][4] for n in leaves)))])
    rows.append(["", "clock gates", f"{len(gates):,}",
                 f"open {percent(statistics.mean(opens)) if opens else 'n/a'} of cycles on average",
                 number(mw(sum(power[n][4] for n in gates)))])
    rows.append(["", "register clock pins", f"{len(sinks):,}",
                 f"{len(gated_sinks):,} behind gates, {number(uw(clock_pin[clock]))} uW each when clocked",
                 number(mw(pin_power))])
    if taps:
        rows.append(["", "SRAM clock taps (other logic)", f"{len(taps)}",
                     f"{len([p for p in sram_clock_pins if p[2] == clock])} SRAM clock pins",
                     number(mw(sum(power[n][4] for n in taps)))])
table("Clock trees by clock (mW)", ["clock", "part", "count", "detail", "power"], rows, [10, 24, 10, 44, 12])

# Clock gates
gate_groups = collections.OrderedDict()
for gate in sorted(gate_names):
    gate_groups.setdefault(base_name(gate).replace(".u_cell", ""), []).append(gate)
rows = []
for key, members in gate_groups.items():
    behind = [n for n in registers if register_clock[n][1] in members]
    opens = [gate_open(g) for g in members]
    passed = [toggles(f"{g}.GCLK") / max(toggles(f"{g}.CLK"), 1.0) for g in members]
    rate = statistics.mean(opens) * frequency[node[members[0]]["clock"]] / 1e6
    rows.append([f"``{key}``", f"{len(members)}", f"{len(behind):,}", percent(statistics.mean(opens)),
                 percent(statistics.mean(passed)), number(rate, 1), number(mw(sum(power[g][4] for g in members)), 3)])
table("Clock gates: open share from the GATE pin's duty, cross-checked by the GCLK edges passed (MHz, mW)",
      ["gate", "gates", "registers behind", "GATE high", "edges passed", "opens at", "power"], rows,
      [40, 7, 11, 9, 9, 9, 9])

# Registers by unit
# A unit of more than 100 registers is split into its sub-units, generate
# copies together.
def unit_row(label, names):
    summary = group_summary(names)
    return [label, summary["clock"], f"{summary['count']:,}", f"{summary['gated']:,}",
            f"{summary['kinds']['enable']:,}", f"{summary['kinds']['plain'] + summary['kinds']['spare']:,}",
            f"{summary['still']:,}", percent(summary["q_rate"]), number(mw(summary["power"])),
            number(uw(summary["power"]) / summary["count"])]


rows = []
units = collections.OrderedDict()
for name in sorted(registers):
    units.setdefault(unit_of(name), []).append(name)
for unit, names in sorted(units.items(), key=lambda item: -sum(power[n][4] for n in item[1])):
    rows.append(unit_row(f"``{unit}``", names))
    subunits = collections.OrderedDict()
    for name in names:
        subunits.setdefault(re.sub(r"\[\d+\]", "[]", subunit_of(name)), []).append(name)
    if len(names) > 100 and len(subunits) > 1:
        for subunit, members in sorted(subunits.items(), key=lambda item: -sum(power[n][4] for n in item[1])):
            rows.append(unit_row(f"``{subunit}``", members))
rows.append(["all registers", "", f"{len(registers):,}",
             f"{sum(1 for n in registers if register_clock[n][1]):,}",
             f"{sum(1 for n in registers if kind_of(n) == 'enable'):,}",
             f"{sum(1 for n in registers if kind_of(n) in ('plain', 'spare')):,}",
             f"{sum(1 for n in registers if toggles(f'{n}.Q') == 0):,}", "",
             number(mw(by_class["registers"][4])), number(uw(by_class["registers"][4]) / len(registers))])
table("Registers by unit and sub-unit: Q change is the share of clock cycles in which Q changes (mW, uW)",
      ["unit", "clock", "registers", "gated", "enable", "plain", "never toggle", "Q change", "power",
       "per register"], rows)

# Register groups
rows = []
shown = [(key, group) for key, group in groups.items() if group["power"] >= 1.0e-4 or len(group["names"]) >= 48]
shown.sort(key=lambda item: -item[1]["power"])
for key, group in shown:
    summary = group_summary(group["names"])
    kinds = summary["kinds"]
    kind = "/".join(k for k in ("gated", "enable", "plain", "spare") if kinds[k])
    rows.append([f"``{key}``", f"{summary['count']:,}", kind, f"{len(summary['gates'])}" if summary["gates"] else "",
                 percent(summary["open"]) if summary["gates"] else "",
                 percent(summary["enable"]) if summary["enable"] is not None else "",
                 percent(summary["q_rate"]), f"{summary['still']:,}", number(mw(summary["power"]), 3),
                 number(uw(summary["power"]) / summary["count"])])
table("Register groups of at least 0.1 mW or 48 bits: gate open share, traced enable share, Q change (mW, uW)",
      ["group", "bits", "kind", "gates", "gate open", "enable", "Q change", "never toggle", "power", "per register"],
      rows)

# Plain flops of the large groups
plain_plan = [
    # group, enable the patch gives, share of cycles, gates
    ("u_line_buffer.u_read_path.bank_word[]", "a read's fetch cycle in its bank",
     statistics.mean(duty(f"{n}.A_REN") for n in sram_names if "_1P_" in power[n][0]), 6),
    ("u_line_buffer.u_read_path.bank_addr[]", "its bank enabled",
     statistics.mean(duty(f"{n}.A_MEN") for n in sram_names if "_1P_" in power[n][0]), 6),
    ("u_line_buffer.u_read_path.bank_wdata[]", "a write to its plane",
     2 * statistics.mean(duty(f"{n}.A_WEN") for n in sram_names if "_1P_" in power[n][0]), 3),
    ("u_line_buffer.g_writer[].u_writer.wr_data[]", "a write of its plane",
     2 * statistics.mean(duty(f"{n}.A_WEN") for n in sram_names if "_1P_" in power[n][0]), 3),
    ("u_line_buffer.g_writer[].u_writer.wr_addr[]", "a write of its plane",
     2 * statistics.mean(duty(f"{n}.A_WEN") for n in sram_names if "_1P_" in power[n][0]), 3),
]
counter_groups = [key for key in groups if key.startswith("u_counters.count_")]
plain_rows = []
saving_b = [0.0, 0.0, 0.0, 0.0, 0.0]
for key, enable, share, gates_needed in plain_plan:
    if key not in groups:
        fail(f"{report}: no register group {key}")
    names = groups[key]["names"]
    saving = gating_saving(names, share, gates_needed)
    saving_b = [a + b for a, b in zip(saving_b, saving)]
    plain_rows.append([f"``{key}``", f"{len(names)}", enable, percent(share),
                       percent(group_summary(names)["q_rate"]), number(mw(groups[key]["power"]), 3),
                       number(mw(saving[0]), 3)])
counter_names = [n for key in counter_groups for n in groups[key]["names"]]
counter_events = statistics.mean(
    q_rate(next(n for n in groups[key]["names"] if re.search(r"\[0\]\$", n))) for key in counter_groups)
saving = gating_saving(counter_names, counter_events, len(counter_groups))
saving_b = [a + b for a, b in zip(saving_b, saving)]
plain_rows.append(["``u_counters.count_*``", f"{len(counter_names)}", "its event (bit 0 toggles)",
                   percent(counter_events), percent(statistics.mean(q_rate(n) for n in counter_names)),
                   number(mw(sum(power[n][4] for n in counter_names)), 3), number(mw(saving[0]), 3)])
table("Large plain-flop groups and the enable a patch gives them (mW)",
      ["group", "bits", "enabled on", "share of cycles", "Q change", "power", "saving with leaf share"], plain_rows)

# Other logic by function
def function_of(name, cell):
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "fill, decap and tap"
    if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie cells"
    if name.startswith("sram_clock_tap"):
        return "SRAM clock taps"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|load_slew|max_cap|fanout|remap|split|wire)\d", name):
        return "repair and timing buffers"
    if re.match(r"(input|output)\d", name):
        return "port buffers"
    if name.startswith("spare_"):
        return "spare gates"
    if name.startswith("scan_lockup"):
        return "scan lock-up"
    if "_sync_delay_" in name:
        return "reset delay cells"
    return "data path"


functions = collections.OrderedDict()
for name, (cell, internal, switching, leakage, total) in power.items():
    if class_of(name, cell) != "other logic":
        continue
    row = functions.setdefault(function_of(name, cell), [0, 0.0, 0.0])
    row[0] += 1
    row[1] += leakage
    row[2] += total
rows = [[key, f"{row[0]:,}", number(mw(row[1]), 4), number(mw(row[2]), 3)]
        for key, row in sorted(functions.items(), key=lambda item: -item[1][2])]
rows.append(["all other logic", f"{sum(r[0] for r in functions.values()):,}",
             number(mw(sum(r[1] for r in functions.values())), 4), number(mw(by_class["other logic"][4]), 3)])
rows.append(["leakage of the whole block", "", number(mw(sum(r[3] for r in by_class.values())), 4), ""])
table("Other logic by function, clock-tree buffers, registers, gates and SRAMs excluded (mW)",
      ["function", "instances", "leakage", "total"], rows)

# LEVERS
# (a) registers with a synthesis enable and no gate, in groups of 8 bits or
# more whose enable could be traced.
saving_a = [0.0, 0.0, 0.0, 0.0, 0.0]
lever_a_rows = []
for key, group in groups.items():
    names = [n for n in group["names"] if kind_of(n) == "enable"]
    if len(names) < 8:
        continue
    shares = [e for e in (enable_share(n) for n in names) if e is not None]
    if len(shares) < len(names) / 2:
        continue
    share = statistics.mean(shares)
    saving = gating_saving(names, share, max(1, math.ceil(len(names) / 64)))
    if saving[0] <= 0:
        continue
    saving_a = [a + b for a, b in zip(saving_a, saving)]
    lever_a_rows.append([f"``{key}``", f"{len(names)}", percent(share), percent(group_summary(names)["q_rate"]),
                         number(mw(group["power"]), 3), number(mw(saving[0]), 3)])
lever_a_rows.sort(key=lambda row: -float(row[-1]))
lever_a_rows.append(["all", f"{sum(int(r[1]) for r in lever_a_rows)}", "", "", "", number(mw(saving_a[0]), 3)])
table("Lever (a): groups with an enable and no gate (mW)",
      ["group", "bits", "enable", "Q change", "power", "saving with leaf share"], lever_a_rows)

# (c) leaf buffers drawn to 7.5 sinks each, internal power only; the share
# already taken by gating in (a) and (b) is left out.
leaves = [n for n, v in node.items() if v["kind"] == "tree" and v["leaf"]]
leaf_internal = sum(power[n][1] for n in leaves)
leaf_sinks = sum(node[n]["sinks"] for n in leaves)
target_sinks = 7.5
saving_c = (leaf_internal - saving_a[3] - saving_b[3]) * (1.0 - leaf_sinks / len(leaves) / target_sinks)

# (d) repair buffers: their pool only, because the report does not tell
# which sit off critical paths.
repair_pool = sum(functions.get(k, [0, 0, 0])[2] for k in ("repair and timing buffers", "hold buffers"))

# (e) spare flops held behind a closed gate, one per group of two.
spare_flops = [n for n in registers if n.startswith("spare_")]
saving_e = gating_saving(spare_flops, 0.0, len(spare_flops) // 2) if spare_flops else (0.0,) * 5

levers = [
    ("registers", "(a) gates on groups with an enable", saving_a[1]),
    ("registers", "(b) enables and gates on the plain-flop groups", saving_b[1]),
    ("registers", "(e) spare flops behind a closed gate", saving_e[1]),
    ("clock-tree buffers", "(a) leaf share behind the new gates", saving_a[2]),
    ("clock-tree buffers", "(b) leaf share behind the new gates", saving_b[2]),
    ("clock-tree buffers", f"(c) leaves at {target_sinks} sinks, internal power", saving_c),
    ("clock-tree buffers", "(e) leaf share of the spare flops", saving_e[2]),
    ("other logic", "(d) power-aware repair, not credited", 0.0),
    ("clock gates", "new gates of (a), (b) and (e)", -(saving_a[4] + saving_b[4] + saving_e[4])),
]
rows = []
planned_total = 0.0
for class_name in class_names:
    now = by_class[class_name][4]
    credited = sum(s for c, _, s in levers if c == class_name)
    planned_total += now - credited
    names = ", ".join(f"{lever} {mw(s):.2f}" for c, lever, s in levers if c == class_name) or "none"
    rows.append([class_name, number(mw(now)), names, number(mw(credited)), number(mw(now - credited))])
rows.append(["total", number(mw(class_total)), "", number(mw(class_total - planned_total)), number(mw(planned_total))])
rows.append(["limit", number(limit), "", "", f"margin {mw(-planned_total) + limit:.2f}"])
rows_levers = [
    ["(a) gates on groups with an enable", number(mw(saving_a[0]))],
    ["(b) enables and gates on the plain-flop groups", number(mw(saving_b[0]))],
    [f"(c) leaves at {target_sinks} sinks", number(mw(saving_c))],
    ["(d) power-aware repair", "not credited"],
    ["(e) spare flops behind a closed gate", number(mw(saving_e[0]))],
    ["all", number(mw(saving_a[0] + saving_b[0] + saving_c + saving_e[0]))],
]
table("Saving of each lever, net of its new gates (mW)", ["lever", "saving"], rows_levers)
table("Budget by class against the limit (mW)", ["class", "1.1-base", "levers", "saving", "planned"], rows,
      [14, 10, 52, 10, 10])
lines += [
    f"Lever (c) assumes {len(leaves):,} leaves at {leaf_sinks / len(leaves):.2f} sinks become "
    f"{math.ceil(leaf_sinks / target_sinks):,} at {target_sinks}. "
    f"Lever (d) draws on {mw(repair_pool):.2f} mW of repair, timing and hold buffers. "
    f"A new gate is counted at {uw(gate_fixed):.2f} uW closed and {uw(gate_fixed + gate_open_cost):.2f} uW "
    f"open on every cycle. "
    f"The register clock pin draws {uw(clock_pin['core_clk']):.2f} uW on core_clk, measured on "
    f"{clock_pin_count['core_clk']} still registers.",
    "",
]

output = "\n".join(lines).rstrip("\n") + "\n"
if args.out:
    with open(args.out, "w") as handle:
        handle.write(output)
else:
    print(output)
print(f"power plan: {mw(report_total):.2f} mW reported, {mw(planned_total):.2f} mW planned against {limit:.2f}",
      file=sys.stderr)
