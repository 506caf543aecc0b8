#!/usr/bin/env python3
"""Copy of a flat netlist for eqcheck in which each named register bit takes its D from a new input port.

Takes gatesyn's cell netlists, where a bit is an instance named after it (u_regs.rdata_q[0]$_DFFE_PP_), and its
reference netlists, where a whole register is one $dff cell whose Q is the register's wire.
"""
import re
import sys
from collections import defaultdict

if len(sys.argv) < 4:
    sys.exit("usage: cut_registers.py SOURCE TARGET REGISTER[BIT]..")
source, target, registers = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]


def port_name(register):
    return "cut_" + re.sub(r"\W+", "_", register).strip("_")


def fail(message):
    sys.exit(f"cut_registers.py: {message} in {source}")


def replace_d(body, start, end, expression):
    pins, count = re.subn(r"\.D\((?:[^()]|\([^()]*\))*\)", lambda _: f".D({expression})", body[start:end])
    if count != 1:
        fail(f"{count} D pins on one register")
    return body[:start] + pins + body[end:]


# Bits of one register are cut together.
words = defaultdict(dict)
for register in registers:
    match = re.fullmatch(r"(.+)\[(\d+)\]", register)
    if not match:
        sys.exit(f"cut_registers.py: {register} names no bit")
    words[match.group(1)][int(match.group(2))] = port_name(register)

for word, bits in words.items():
    cells = [m for m in re.finditer(r"^\s*\w+\s+\\" + re.escape(word) + r"\[(\d+)\](\$\S*)?\s+\((.*?)\);", body,
                                    re.M | re.S) if int(m.group(1)) in bits]
    if cells:
        # One cell a bit
        if len(cells) != len(bits):
            fail(f"{len(cells)} cells for the {len(bits)} bits of {word}")
        for cell in sorted(cells, key=lambda m: m.start(), reverse=True):
            body = replace_d(body, cell.start(3), cell.end(3), bits[int(cell.group(1))])
        continue

    # One $dff for the word
    found = [m for m in re.finditer(r"\\\$dff\s+#\((.*?)\)\s*\S+\s*\((.*?)\);", body, re.S)
             if re.search(r"\.Q\(\s*\\" + re.escape(word) + r"\s*\)", m.group(2))]
    if len(found) != 1:
        fail(f"{len(found)} registers named {word}")
    cell = found[0]
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", cell.group(1)).group(1))
    source_d = re.search(r"\.D\(\s*([^()]*?)\s*\)", cell.group(2))
    if not source_d or not re.fullmatch(r"\\\S+|\w+", source_d.group(1)):
        fail(f"the D of {word} is no plain wire")
    wire = source_d.group(1) + (" " if source_d.group(1).startswith("\\") else "")
    parts = [bits.get(bit, f"{wire}[{bit}]") for bit in range(width - 1, -1, -1)]
    body = replace_d(body, cell.start(2), cell.end(2), "{ " + ", ".join(parts) + " }")

ports = [port for bits in words.values() for port in bits.values()]
header += "".join(f", {port}" for port in ports)
declarations = "".join(f"\n  input {port};\n  wire {port};" for port in ports)
body = body[:2] + declarations + body[2:]
open(target, "w").write(header + body)
print(f"{target}: {', '.join(registers)} take their D from {', '.join(ports)}")
