#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py : design file naming the fixed sources
# ----------------------------------------------------------------------------
"""Writes a copy of the design file whose RTL and bench paths point into the
folder that holds the patched sources."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    copy = os.path.join(args.prefix, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco_design: {copy} is missing from the fixed sources")
    return copy


design["files"] = [moved(path) for path in design["files"]]
bench = design["bench"]["files"]
design["bench"]["files"] = [moved(path) if path.startswith("tb/") else path for path in bench]
if not any(path.startswith(args.prefix) for path in design["bench"]["files"]):
    sys.exit("eco_design: the design file names no bench under tb/")

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
