#!/usr/bin/env python3
"""Copy of a netlist for eqcheck: output ports named PREFIX* become inner wires, and tap cells go."""
import re
import sys

source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\\?" + re.escape(prefix) + r"\b[^,)]*", "", header)
header = re.sub(r"\(\s*\\?" + re.escape(prefix) + r"\b[^,)]*,", "(", header)
text = header + text[header_end:]
text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?" + re.escape(prefix) + r")", r"\1wire\2", text, flags=re.M)
text = re.sub(r"^\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\([^;]*;\n", "", text, flags=re.M)
open(target, "w").write(text)
