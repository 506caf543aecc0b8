#!/usr/bin/env python3
"""Copy of a flat netlist with its first AND2 that drives an output port turned into an OR2."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
skipped = sys.argv[3:]
text = open(source).read()

outputs = set()
for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?\\?(\S+?)\s*;", text, re.M):
    outputs.add(match.group(2))

cell = re.compile(r"^ (AND2x\d+)(_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);", re.M)
for match in cell.finditer(text):
    driven = re.search(r"\.Y\(\\?([^\s\[)]+)", match.group(4))
    if driven and driven.group(1) in outputs and not any(driven.group(1).startswith(name) for name in skipped):
        swapped = f" OR2x2{match.group(2)} {match.group(3)} ({match.group(4)});"
        text = text[:match.start()] + swapped + text[match.end():]
        print(f"{match.group(3)}: {match.group(1)}{match.group(2)} -> OR2x2{match.group(2)}, drives {driven.group(1)}")
        break
else:
    sys.exit(f"swap_gate.py: no AND2 drives an output of {source}")
open(target, "w").write(text)
