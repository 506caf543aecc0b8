#!/usr/bin/env python3
"""The ECO rounds' lists of touched cells against the layout.

Usage: touched_check.py FROZEN_DEF ECO_DEF TOUCHED_TSV...

Every standard cell that differs between the two DEFs (added, removed, of another cell, moved or turned) must
stand in a round's list, and every listed cell must differ, unless its listed changes, round after round, lead
it back to what it was (a cell that one round resized and a later one resized back): such a cell stays counted
as touched and is reported apart. Fillers and decaps are placed anew in every round, so they are left out; taps
and SRAMs count like any other cell. Exits 1 on a mismatch or on a DEF that it cannot read.
"""

import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL touched-cell check: no COMPONENTS section in {path}")
    cells = {}
    found = COMPONENT.findall(match.group(2))
    if len(found) != int(match.group(1)):
        sys.exit(f"FAIL touched-cell check: {path} declares {match.group(1)} components, {len(found)} read")
    for name, master, rest in found:
        if FILL.match(master):
            continue
        place = PLACE.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: touched_check.py FROZEN_DEF ECO_DEF TOUCHED_TSV...")
    frozen = components(sys.argv[1])
    eco = components(sys.argv[2])
    listed = set()
    history = {}
    for path in sys.argv[3:]:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                listed.add(fields[1])
                history.setdefault(fields[1], []).append(fields)
    differ = {name for name in frozen.keys() | eco.keys() if frozen.get(name) != eco.get(name)}
    unlisted = sorted(differ - listed)
    returned = []
    unchanged = []
    for name in sorted(listed - differ):
        changes = history[name]
        # Masters must chain from the first change's old one back to it; moves chain by place.
        chained = all(changes[i][3] == changes[i + 1][2] for i in range(len(changes) - 1))
        if len(changes) > 1 and chained and changes[0][2] == changes[-1][3]:
            returned.append(name)
        else:
            unchanged.append(name)
    for name in returned:
        print(f"changed and changed back: {name} " + " then ".join(f"{c[0]} {c[2]} -> {c[3]}" for c in history[name]))
    for name in unlisted[:10]:
        print(f"changed but not listed: {name} {frozen.get(name)} -> {eco.get(name)}")
    for name in unchanged[:10]:
        print(f"listed but unchanged: {name}")
    if unlisted or unchanged:
        print(f"FAIL touched-cell check: {len(unlisted)} cells changed but not listed, {len(unchanged)} listed but unchanged")
        sys.exit(1)
    print(f"PASS touched-cell check: the {len(differ)} changed cells are the {len(listed)} listed ones"
          + (f", but for {len(returned)} changed back to what they were" if returned else ""))


if __name__ == "__main__":
    main()
