#!/usr/bin/env python3
"""Bad input for the floorplan check of a level with port bands: the placed DEF with the fence of port 1's return
registers moved 60 um east, off its pins, its cells left where they stand. The check must fail on port bands.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shift = round(60 * units)
pattern = re.compile(r"(- port_band_return1 \( )(\d+) (\d+)( \) \( )(\d+) (\d+)( \))")
text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + shift} {m.group(3)}{m.group(4)}"
                                     f"{int(m.group(5)) + shift} {m.group(6)}{m.group(7)}", text)
if count != 1:
    sys.exit(f"expected one fence port_band_return1 in {source}, found {count}")
open(target, "w").write(text)
