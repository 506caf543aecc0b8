#!/usr/bin/env python3
"""A copy of a DEF with the first wire segment on a layer moved by one track (for the layer check's test).

    move_shape.py IN.def LAYER > OUT.def
"""
import re
import sys

path, layer = sys.argv[1], sys.argv[2]
# A segment without a via at its end, so that only its own layer changes
pattern = re.compile(rf"^(\s*(?:\+ ROUTED|NEW) {layer} )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(\s*)$")
moved = False
with open(path) as handle:
    for line in handle:
        match = None if moved else pattern.match(line)
        if match:
            head, x, y, x2, y2, tail = match.groups()
            # 80 nm is a track of M7; the segment moves across its own direction.
            if x2 == "*":
                line = f"{head}( {int(x) + 80} {y} ) ( * {y2} ){tail}\n"
            else:
                line = f"{head}( {x} {int(y) + 80} ) ( {x2} * ){tail}\n"
            moved = True
        sys.stdout.write(line)
if not moved:
    sys.exit(f"move_shape: no segment on {layer} in {path}")
