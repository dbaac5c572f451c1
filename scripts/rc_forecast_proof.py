#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spef import read_spef  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--final", required=True, help="proof folder of the routed database")
parser.add_argument("--stage", required=True, help="proof folder of the global-route stage's database")
parser.add_argument("--factor", type=float, default=1.12, help="slow corner's capacitance factor")
parser.add_argument("--changed", type=float, default=0.01, help="a net's change that counts as a difference")
parser.add_argument("--same", type=float, default=1e-4, help="a net's change that still counts as the same")
parser.add_argument("--rules-share", type=float, default=0.5, help="least share of nets that the rules change")
parser.add_argument("--stage-share", type=float, default=0.99, help="least share of nets that must agree exactly")
parser.add_argument("--small", type=float, default=1e-15, help="F; nets below this are left out of the ratios")
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


def spef(folder, name):
    return read_spef(os.path.join(folder, name))


def routes(folder):
    with open(os.path.join(folder, "routes.tsv")) as handle:
        header = handle.readline().split()
        values = [int(word) for word in handle.readline().split()]
    if len(values) != len(header):
        raise ValueError(f"{folder}/routes.tsv has no row of {len(header)} counts")
    return dict(zip(header, values))


def ratio(first, second, name):
    return first[name]["cap"] / second[name]["cap"] - 1.0


def total(nets):
    return sum(net["cap"] for net in nets.values())


forecast = spef(arguments.final, "forecast_typ.spef")
rules_off = spef(arguments.final, "rules_off_typ.spef")
slow = spef(arguments.final, "forecast_slow.spef")
after_spef = spef(arguments.final, "forecast_after_spef.spef")
stage_forecast = spef(arguments.stage, "forecast_typ.spef")
stage_rules_off = spef(arguments.stage, "rules_off_typ.spef")
final_routes = routes(arguments.final)
stage_routes = routes(arguments.stage)
if not forecast:
    print(f"FAIL proof/nets: no nets in {arguments.final}/forecast_typ.spef")
    sys.exit(1)

# RULES IN USE
# The forecast must move most nets away from the per-layer values.
names = [name for name in forecast if name in rules_off and rules_off[name]["cap"] >= arguments.small]
moved = sum(1 for name in names if abs(ratio(forecast, rules_off, name)) > arguments.changed)
share = moved / len(names) if names else 0.0
result("proof/rules", share >= arguments.rules_share,
       f"{moved} of {len(names)} nets ({100 * share:.1f}%) differ by over {100 * arguments.changed:g}% "
       f"from the estimate without rules (at least {100 * arguments.rules_share:g}%); "
       f"totals {1e12 * total(forecast):.3f} pF against {1e12 * total(rules_off):.3f} pF")

# SLOW CORNER
# A few nets scale by a slightly other factor, so the nets are judged by
# share and the total exactly.
names = [name for name in forecast if name in slow and forecast[name]["cap"] >= arguments.small]
ratios = {name: slow[name]["cap"] / forecast[name]["cap"] for name in names}
offsets = [(abs(value - arguments.factor), name) for name, value in ratios.items()]
scaled = sum(1 for offset, _ in offsets if offset <= arguments.changed * arguments.factor)
worst = max(offsets) if offsets else (float("inf"), "none")
worst_ratio = ratios.get(worst[1], float("nan"))
scale = total(slow) / total(forecast)
share = scaled / len(names) if names else 0.0
result("proof/corner", len(slow) == len(forecast) and abs(scale - arguments.factor) <= arguments.same * arguments.factor
       and share >= arguments.stage_share,
       f"slow total {1e12 * total(slow):.3f} pF is {scale:.5f} of nominal (wanted {arguments.factor}); "
       f"{scaled} of {len(names)} nets ({100 * share:.2f}%) within {100 * arguments.changed:g}% of the factor, "
       f"worst {worst[1]} at {worst_ratio:.4f}")

# EXTRACTION NOT READ
names = [name for name in forecast if forecast[name]["cap"] >= arguments.small]
differ = [name for name in names if name not in after_spef or abs(ratio(after_spef, forecast, name)) > arguments.same]
result("proof/extraction", not differ,
       f"{len(differ)} of {len(names)} nets change when OpenRCX's parasitics are read first"
       + (f" ({', '.join(differ[:3])})" if differ else ""))

# DETAILED ROUTES NOT READ
# A net whose pins and estimate without rules are the same on both databases
# kept its global route, so its forecast must be the same too.
unchanged = [name for name in names if name in stage_rules_off and name in rules_off and name in stage_forecast
             and stage_rules_off[name]["pins"] == rules_off[name]["pins"]
             and abs(ratio(stage_rules_off, rules_off, name)) <= arguments.same]
alike = sum(1 for name in unchanged if abs(ratio(stage_forecast, forecast, name)) <= arguments.same)
share = alike / len(unchanged) if unchanged else 0.0
result("proof/routes", final_routes["detailed"] > 0 and stage_routes["detailed"] == 0,
       f"{final_routes['detailed']} of {final_routes['nets']} nets detail-routed in {arguments.final}, "
       f"{stage_routes['detailed']} in {arguments.stage} (wanted some, and none)")
result("proof/stage", bool(unchanged) and share >= arguments.stage_share,
       f"{alike} of {len(unchanged)} unchanged nets ({100 * share:.1f}%) estimated alike on both databases "
       f"(at least {100 * arguments.stage_share:g}%); {len(names) - len(unchanged)} nets changed after global routing")

print(f"rc forecast proof of {arguments.final}: {failures} failed")
sys.exit(1 if failures else 0)
