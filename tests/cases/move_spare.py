#!/usr/bin/env python3
"""Bad input for the floorplan check: the placed DEF with spare cell spare_c00_nand4 moved down into the rows kept
out under the hub's pins, two row heights under the lowest row, at the same x.

The rows there are gone, so the check must fail on the spare pool.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
rows = sorted(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.MULTILINE))
if len(rows) < 2:
    sys.exit(f"expected rows in {source}")
lowest = rows[0]
height = min(y - lowest for y in rows if y > lowest)
pattern = re.compile(r"(- spare_c00_nand4 \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) )(\S+)")
text, count = pattern.subn(lambda match: match.group(1) + str(lowest - 2 * height) + match.group(3) + "N", text)
if count != 1:
    sys.exit(f"expected one placed spare_c00_nand4 in {source}, found {count}")
open(target, "w").write(text)
