#!/usr/bin/env python3
"""The metal revision's changed nets by kind, from the patch step's list: nets_report.py CHANGED_NETS.txt"""
import collections
import sys

rows = [line.split() for line in open(sys.argv[1]) if line.strip()]
kinds = collections.Counter(kind for _, kind, _ in rows)
print(f"nets changed: {len(rows)} ({kinds['new']} new, {kinds['gained']} gained pins only, "
      f"{kinds['lost']} lost a pin and gained or kept others)")
print("highest layer of the base's wire on the nets that were there: "
      + ", ".join(f"{layer} {count}" for layer, count in
                  sorted(collections.Counter(top for _, kind, top in rows if kind != "new").items())))
print("# net\tkind\tbase_top_layer")
for name, kind, top in rows:
    print(f"{name}\t{kind}\t{top}")
