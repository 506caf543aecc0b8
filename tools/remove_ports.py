#!/usr/bin/env python3
"""Copy of a flat netlist for eqcheck: the named outputs become inner wires, and tap cells go."""
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: remove_ports.py SOURCE TARGET OUTPUT..")
source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# Header and declarations
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?" + re.escape(name) + r"\s*;)", re.M)
    if not declaration.search(body):
        sys.exit(f"remove_ports.py: {name} is no output of {source}")
    body = declaration.sub(r"\1wire\2", body, count=1)
    header, count = re.subn(r"(,\s*\\?" + re.escape(name) + r"\b(?=[\s,)]|$))|(\\?" + re.escape(name) + r"\s*,)",
                            "", header, count=1)
    if count != 1:
        sys.exit(f"remove_ports.py: {name} is not in the port list of {source}")
text = header + body

# Tap cells
text = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\([^;]*;\n", "", text, flags=re.M)
open(target, "w").write(text)
print(f"{target}: {', '.join(names)} turned into wires")
