#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("design")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    target = os.path.join(args.prefix, path)
    if not any(char in path for char in "*?[") and not os.path.exists(target):
        sys.exit(f"eco_sources: {target} does not exist")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc") or []]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc") or []]
bench["data"] = [moved(path) for path in bench.get("data") or []]

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
