#!/usr/bin/env python3
"""Copy of a flat netlist with its first AND2 that drives an output port turned into an OR2, or, where no AND2
drives an output, its first inverter that drives one turned into a buffer."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
skipped = sys.argv[3:]
text = open(source).read()

outputs = set()
for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?\\?(\S+?)\s*;", text, re.M):
    outputs.add(match.group(2))

cells = [
    (re.compile(r"^ (AND2x\d+)(_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);", re.M), "OR2x2"),
    (re.compile(r"^ (INVx[\dp]+)(_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);", re.M), "BUFx2"),
]
for cell, replacement in cells:
    found = None
    for match in cell.finditer(text):
        driven = re.search(r"\.Y\(\s*\\?([^\s)]+)", match.group(4))
        if driven and driven.group(1).split("[")[0] in outputs and not any(driven.group(1).startswith(skip) for skip in skipped):
            found = match, driven.group(1)
            break
    if found:
        match, net = found
        swapped = f" {replacement}{match.group(2)} {match.group(3)} ({match.group(4)});"
        text = text[:match.start()] + swapped + text[match.end():]
        print(f"{match.group(3)}: {match.group(1)}{match.group(2)} -> {replacement}{match.group(2)}, drives {net}")
        break
else:
    sys.exit(f"swap_gate.py: no AND2 or inverter drives an output of {source}")
open(target, "w").write(text)
