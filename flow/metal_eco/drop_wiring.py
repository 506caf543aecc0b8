#!/usr/bin/env python3
"""A copy of a DEF with the wiring of the first net of a name prefix taken off (for the wiring check's test).

    drop_wiring.py IN.def PREFIX > OUT.def
"""
import re
import sys

path, prefix = sys.argv[1], sys.argv[2]
text = open(path).read()
match = re.search(rf"^(\s*- {re.escape(prefix)}\S+ .*?)\n\s*\+ ROUTED.*?;\s*$", text, flags=re.S | re.M)
if not match:
    sys.exit(f"drop_wiring: no routed net {prefix}* in {path}")
sys.stdout.write(text[:match.start()] + match.group(1).rstrip() + " ;\n" + text[match.end():].lstrip("\n"))
