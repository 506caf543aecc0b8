#!/usr/bin/env python3
"""Bad input for the floorplan check: the placed DEF with bank 2's data SRAM A turned upright.

Its pins then face the outer edge of the bank instead of the channel, and the check must fail
on macro orientation.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(- u_bank2\.u_data_a\.\S+ fakeram_256x128 \+ (?:FIRM|FIXED|PLACED) \( \d+ \d+ \) )FN")
text, count = pattern.subn(r"\1N", text)
if count != 1:
    sys.exit(f"expected one placed u_bank2.u_data_a SRAM in {source}, found {count}")
open(target, "w").write(text)
