#!/usr/bin/env python3
"""Frozen and patched copies of the RTL with every bank's data array cut at one 256-bit black box, for the
derivative's patch proof, and the patch from the one to the other that the mutant proof applies."""
import difflib
import json
import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: w256_cut.py FROZEN PATCHED ID_HEX DIFF")
frozen, patched = Path(sys.argv[1]), Path(sys.argv[2])
derivative_id, diff_path = sys.argv[3], sys.argv[4]
CUT_MODULE = "dsc_data_cut"


def fail(message):
    sys.exit(f"w256_cut.py: {message}")


def replace_once(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        fail(f"{path}: the text to replace is found {count} times, not once:\n{old}")
    path.write_text(text.replace(old, new))


# Frozen side: the pair of 128-bit SRAMs becomes one 256-bit cut. Both halves take the same ce, we and addr, and
# wdata and rdata split at bit 128, so the pair is one 256x256 array by construction.
FROZEN_PAIR = """\
  dsc_sram_data u_data_a (
    .clk(clk),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(fill_data[127:0]),
    .rdata(data_rd[127:0])
  );

  dsc_sram_data u_data_b (
    .clk(clk),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(fill_data[255:128]),
    .rdata(data_rd[255:128])
  );
"""
FROZEN_CUT = f"""\
  {CUT_MODULE} u_data (
    .clk(clk),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(fill_data),
    .rdata(data_rd)
  );
"""
replace_once(frozen / "rtl/dsc_bank.sv", FROZEN_PAIR, FROZEN_CUT)

# Patched side: the one SRAM becomes the same cut, with the patch's own connections
replace_once(patched / "rtl/dsc_bank.sv", "  dsc_sram_data u_data (\n", f"  {CUT_MODULE} u_data (\n")

# ID constant
# The patched side takes the frozen ID_VALUE back, so that every bit of the read data stays compared. Only this
# line may differ, and it must hold the derivative's value.
id_line = re.compile(r"^ *localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f_]+);\n", re.M)
regs = {side: (side / "rtl/dsc_regs.sv").read_text() for side in (frozen, patched)}
found = {side: id_line.findall(text) for side, text in regs.items()}
for side, values in found.items():
    if len(values) != 1:
        fail(f"{side}/rtl/dsc_regs.sv: {len(values)} ID_VALUE lines")
patched_id = found[patched][0].replace("_", "").upper()
if patched_id != derivative_id.replace("_", "").upper():
    fail(f"the patched ID_VALUE is 32'h{found[patched][0]}, not 0x{derivative_id}")
frozen_line = id_line.search(regs[frozen]).group(0)
reverted = id_line.sub(lambda _: frozen_line, regs[patched])
if reverted != regs[frozen]:
    fail("the patch changes dsc_regs.sv beyond the ID_VALUE line")
(patched / "rtl/dsc_regs.sv").write_text(reverted)

# Cut module
# A stub with ports only, which both sides keep as a black box: its inputs are compared and its outputs are free
# inputs of the proof, paired by instance name.
stub = f"""module {CUT_MODULE} (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);
endmodule
"""
for side in (frozen, patched):
    (side / f"rtl/{CUT_MODULE}.sv").write_text(stub)

# No SRAM wrapper left
files = json.load(open("design.json"))["files"] + [f"rtl/{CUT_MODULE}.sv"]
instance = re.compile(r"^\s*dsc_sram_data\s+\w+\s*\(", re.M)
for side in (frozen, patched):
    for name in files:
        if instance.search((side / name).read_text()):
            fail(f"{side}/{name} still instantiates dsc_sram_data")

# Patch from the frozen copy to the patched one, on the frozen copy's paths
lines = []
for name in files:
    before = (frozen / name).read_text().splitlines(keepends=True)
    after = (patched / name).read_text().splitlines(keepends=True)
    lines += difflib.unified_diff(before, after, f"a/{frozen / name}", f"b/{frozen / name}")
Path(diff_path).write_text("".join(lines))
changed = sorted({line[6:].strip() for line in lines if line.startswith("+++ ")})
print(f"{frozen}: u_data_a and u_data_b cut as one {CUT_MODULE} u_data")
print(f"{patched}: u_data cut as {CUT_MODULE}, ID_VALUE 32'h{found[patched][0]} taken back to 32'h{found[frozen][0]}")
print(f"{diff_path}: {len(changed)} files differ: {' '.join(changed)}")
