#!/usr/bin/env python3
"""Design file of a patched copy of the RTL and bench: design.json with every source, bench file, include folder and
the reference model under the copy's folder, and core_clk at the level's period.

copy_design.py SOURCE PERIOD_PS [--runs RUN...] [--macros NAME...] [--flow CONFIG] > DESIGN_FILE
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("period", type=float)
parser.add_argument("--runs", nargs="*", default=[], help="bench runs added as one more run")
parser.add_argument("--macros", nargs="*", help="the copy's SRAMs, in place of the project's")
parser.add_argument("--flow", help="the copy's layout settings")
options = parser.parse_args()

source = options.source
design = json.load(open("design.json"))
bench = design["bench"]
design["files"] = [source + "/" + name for name in design["files"]]
bench["files"] = [source + "/" + name for name in bench["files"]]
bench["inc"] = [source + "/" + name for name in bench["inc"]]
if options.runs:
    bench["plusargs"].append(" ".join(options.runs))
design["model"] = source + "/" + design["model"]
if options.macros is not None:
    design["macros"] = options.macros
if options.flow:
    design["flow"]["config"] = options.flow
clock = [entry for entry in design["clocks"] if entry["port"] == "core_clk"][0]
clock["period_ns"] = clock["target_ns"] = round(options.period / 1000, 4)
json.dump(design, sys.stdout, indent=2)
print()
