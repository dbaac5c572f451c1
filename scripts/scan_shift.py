#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import cell_models, simulate  # noqa: E402
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--simulator", required=True, help="simulator command with its gate-level options")
parser.add_argument("--kit", default="build/kit/kit.tcl")
parser.add_argument("--out", required=True)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--balance", type=float, default=0.05)
parser.add_argument("--margin", type=int, default=128, help="cycles shifted beyond the longest chain")
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def finish():
    print(f"scan shift of {arguments.netlist}: {failures} failed")
    sys.exit(1 if failures else 0)


# TRACE
netlist = Netlist(arguments.netlist, "dpc")


def step(net):
    """Next chain element on a net: a flop, a lockup latch or the scan output.
    Buffers and inverters are followed. Returns (kind, name, inverted)."""
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        node = netlist.node(current)
        if node in seen:
            continue
        seen.add(node)
        for bit, direction in netlist.ports_on(current):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
        for name, pin in netlist.pins_on(current):
            master, pins = netlist.instances[name]
            if pin == "SCD" and "SCE" in pins:
                found.append(("flop", name, inverted))
            elif pin == "D" and "GATE_N" in pins:
                found.append(("latch", name, inverted))
            elif pin == "A" and set(pins) == {"A", "X"}:
                frontier.append((pins["X"], inverted))
            elif pin == "A" and set(pins) == {"A", "Y"} and "inv" in master:
                frontier.append((pins["Y"], not inverted))
    return found


scan_flops = {name for name, (master, pins) in netlist.instances.items() if "SCD" in pins and "SCE" in pins}
chains = []
for index in range(arguments.chains):
    start = f"scan_in[{index}]"
    chain = {"index": index, "flops": 0, "latches": 0, "inverted": False, "end": None, "problem": None}
    net = start
    visited = set()
    while True:
        found = step(net)
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            chain["problem"] = f"after {chain['flops']} flops the chain reaches {what}"
            break
        kind, name, inverted = found[0]
        chain["inverted"] ^= inverted
        if kind == "port":
            chain["end"] = name
            break
        if name in visited:
            chain["problem"] = f"loop at {name}"
            break
        visited.add(name)
        if kind == "flop":
            chain["flops"] += 1
        else:
            chain["latches"] += 1
        net = netlist.instances[name][1].get("Q")
        if net is None:
            chain["problem"] = f"{name} has no Q"
            break
    chain["members"] = visited
    chains.append(chain)

on_chains = set().union(*(chain["members"] for chain in chains)) & scan_flops
for chain in chains:
    wanted = f"scan_out[{chain['index']}]"
    if chain["problem"] is None and chain["end"] != wanted:
        chain["problem"] = f"ends at {chain['end']}"
result("trace/chains", all(chain["problem"] is None for chain in chains),
       "; ".join(f"chain {chain['index']} {chain['problem']}" for chain in chains if chain["problem"])
       or f"{arguments.chains} chains from scan_in to scan_out")
result("trace/flops", len(on_chains) == len(scan_flops) and scan_flops,
       f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")
if any(chain["problem"] for chain in chains):
    finish()

lengths = [chain["flops"] for chain in chains]
result("trace/balance", min(lengths) > 0 and max(lengths) <= (1 + arguments.balance) * min(lengths),
       f"lengths {min(lengths)} to {max(lengths)}, "
       f"{100.0 * (max(lengths) - min(lengths)) / max(min(lengths), 1):.2f}% (at most {100 * arguments.balance:.0f}%)")

# SIMULATE
os.makedirs(arguments.out, exist_ok=True)
cycles = max(lengths) + arguments.margin
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
files = cell_models(arguments.kit) + [arguments.netlist, bench]
status, lines = simulate(arguments.simulator, files, "scan_shift_tb", [f"+cycles={cycles}"],
                         os.path.join(arguments.out, "scan_shift.log"))
shifted = []
for line in lines:
    words = line.split()
    if len(words) == 4 and words[0] == "SHIFT":
        shifted.append((words[2], words[3]))
done = "SHIFT DONE" in lines
result("simulation/run", status == 0 and done and len(shifted) == cycles,
       f"exit {status}, {len(shifted)} of {cycles} cycles{'' if done else ', no end line'}")
if not (status == 0 and done and len(shifted) == cycles):
    finish()

# COMPARE
# Bit i of a bus is the (8 - i)th character of its binary line.
for chain in chains:
    index = chain["index"]
    bits_in = [entry[0][7 - index] for entry in shifted]
    bits_out = [entry[1][7 - index] for entry in shifted]
    flip = {"0": "1", "1": "0"} if chain["inverted"] else {"0": "0", "1": "1"}
    length = chain["flops"]
    wrong = [k for k in range(length, cycles) if bits_out[k] != flip.get(bits_in[k - length], "?")]
    unknown = sum(1 for k in range(length, cycles) if bits_out[k] not in "01")
    measured = None
    for delay in range(1, cycles - arguments.margin // 2):
        if all(bits_out[k] == flip.get(bits_in[k - delay], "?") for k in range(delay, cycles)):
            measured = delay
            break
    detail = (f"{length} flops, {chain['latches']} lockup latches{', inverted' if chain['inverted'] else ''}; "
              f"shifted {cycles - length} bits through, {len(wrong)} wrong ({unknown} unknown), "
              f"scan_out follows scan_in after {measured if measured else 'no fixed number of'} cycles")
    result(f"shift/chain{index}", not wrong and measured == length, detail)

finish()
