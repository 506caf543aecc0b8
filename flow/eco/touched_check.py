#!/usr/bin/env python3
"""The ECO rounds' lists of touched cells against the layout.

Usage: touched_check.py FROZEN_DEF ECO_DEF TOUCHED_TSV...

Every standard cell that differs between the two DEFs (added, removed, of another cell, moved or turned) must
stand in a round's list, and every listed cell must differ. Fillers and decaps are placed anew in every round,
so they are left out; taps and SRAMs count like any other cell. Exits 1 on a mismatch or on a DEF that it
cannot read.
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
    for path in sys.argv[3:]:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                listed.add(line.split("\t")[1])
    differ = {name for name in frozen.keys() | eco.keys() if frozen.get(name) != eco.get(name)}
    unlisted = sorted(differ - listed)
    unchanged = sorted(listed - differ)
    for name in unlisted[:10]:
        print(f"changed but not listed: {name} {frozen.get(name)} -> {eco.get(name)}")
    for name in unchanged[:10]:
        print(f"listed but unchanged: {name}")
    if unlisted or unchanged:
        print(f"FAIL touched-cell check: {len(unlisted)} cells changed but not listed, {len(unchanged)} listed but unchanged")
        sys.exit(1)
    print(f"PASS touched-cell check: the {len(differ)} changed cells are the {len(listed)} listed ones")


if __name__ == "__main__":
    main()
