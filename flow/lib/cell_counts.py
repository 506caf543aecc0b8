#!/usr/bin/env python3
"""Cell counts of a gate netlist by kind and threshold, and the SLVT share against its cap."""
import re
import sys
from collections import Counter

SLVT_CAP_PCT = 35.0

netlist, target = sys.argv[1], float(sys.argv[2])
cells = Counter()
for line in open(netlist):
    match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", line)
    if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
        cells[match.group(1)] += 1

flavour = Counter()
kind = Counter()
macros = Counter()
for name, count in cells.items():
    found = re.match(r"(.+)_ASAP7_75t_(R|L|SL|SRAM)$", name)
    if not found:
        macros[name] += count
        continue
    base = found.group(1)
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind["taps and fill"] += count
        continue
    flavour[found.group(2)] += count
    if base.startswith(("DFF", "SDF")):
        kind["flops"] += count
    elif base.startswith(("DHL", "DLL")):
        kind["latches"] += count
    elif base.startswith("ICG"):
        kind["clock gates"] += count
    elif base.startswith(("BUF", "HB")):
        kind["buffers"] += count
    elif base.startswith("INV"):
        kind["inverters"] += count
    elif base.startswith(("TIE")):
        kind["ties"] += count
    else:
        kind["logic"] += count

total = sum(flavour.values())
slvt = 100.0 * flavour["SL"] / total if total else 0.0
print(f"standard cells {total}, taps and fill {kind['taps and fill']} besides")
for name in ("flops", "latches", "clock gates", "logic", "inverters", "buffers", "ties"):
    print(f"  {name:12s} {kind[name]}")
for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"  {label:12s} {flavour[name]} ({100.0 * flavour[name] / total if total else 0:.1f}%)")
for name, count in sorted(macros.items()):
    print(f"macro {name} {count}")
print(f"SLVT {slvt:.1f}% of cells (target under {target:.0f}%, cap {SLVT_CAP_PCT:.0f}%)")
if slvt > SLVT_CAP_PCT:
    sys.exit("SLVT share is over the cap")
if slvt > target:
    print("warning: SLVT share is over the target")
