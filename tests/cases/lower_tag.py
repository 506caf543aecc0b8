#!/usr/bin/env python3
"""Bad input for the floorplan check: the placed DEF with bank 1's tag SRAM moved down by one height step (2.16 um).

It then leaves the north edge, and the check must fail on macro placement.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- u_bank1\.u_tag\.\S+ fakeram7_128x64 \+ (?:FIRM|FIXED|PLACED) \( \d+ )(\d+)( \))")
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) - round(2.16 * units)) + match.group(3), text)
if count != 1:
    sys.exit(f"expected one placed u_bank1.u_tag SRAM in {source}, found {count}")
open(target, "w").write(text)
