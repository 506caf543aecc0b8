#!/usr/bin/env python3
"""Bad input for the floorplan check of a bank-row level: the placed DEF with bank 2's 256-bit data SRAM moved
10.8 um west, off the place that its arrangement gives. The check must fail on macro placement.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- u_bank2\.u_data\.\S+ fakeram7_256x256 \+ (?:FIRM|FIXED|PLACED) \( )(\d+)( \d+ \) )")
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) - round(10.8 * units)}{match.group(3)}", text)
if count != 1:
    sys.exit(f"expected one placed u_bank2.u_data SRAM in {source}, found {count}")
open(target, "w").write(text)
