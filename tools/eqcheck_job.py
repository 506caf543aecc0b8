#!/usr/bin/env python3
"""eqcheck job file, printed as YAML."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--golden", default="in/ref.v")
parser.add_argument("--candidate", default="in/net.v")
parser.add_argument("--boxes", default="in/ref.v.boxes")
parser.add_argument("--hints", default="in/stages")
parser.add_argument("--top", default=os.environ.get("DESIGN_NAME"))
parser.add_argument("--clocks", default="core_clk fab_clk")
parser.add_argument("--constants", default="scan_en=0")
parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE",
                    help="a further key of the job, as eqcheck reads it")
parser.add_argument("--mode", choices=["replace", "reset", "strict"], default="replace")
parser.add_argument("--reset", default="core_rst_n=0 fab_rst_n=0")
parser.add_argument("--reset-cycles", type=int, default=4)
parser.add_argument("--cell-golden", action="store_true",
                    help="the golden is a netlist of library cells, not a reference of word-level cells")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1200)
arguments = parser.parse_args()

libraries = os.environ["LIB_FILES"].split()
top = arguments.top
boxes = f", '{arguments.boxes}'" if arguments.boxes else ""
lines = [
    "input_paths:",
    f"  - ['{arguments.golden}'{boxes}]",
    f"  - ['{arguments.candidate}'{boxes}]",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
]

# Mode
# A layout netlist is proved for every power-up. A mutant is judged from the reset, as the testbench
# sees it, so that a register which differs only where the outputs never read it is no difference.
# Mode strict pairs the registers by name and compares each one's next state and each output.
lines.append(f"mode: {arguments.mode}")
if arguments.mode == "reset":
    levels = dict(pair.split("=") for pair in arguments.reset.split())
    lines.append("reset: {" + ", ".join(f"{name}: {level}" for name, level in levels.items()) + "}")
    lines.append(f"reset_cycles: {arguments.reset_cycles}")

# An x of the reference is never a don't-care, whatever its findings name: the netlist has to agree
# for every value of it. The x that gatesyn writes are the open defaults of if/else chains.
lines.append("golden_x: free")
if not arguments.cell_golden:
    lines.append("coarse_cells: true")
lines += [
    "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clocks.split()) + "]",
    # Two clocks: glitches and crossings are left to the crossing check.
    "control_rule: off",
]
# Scan is held off; the shift itself is tested by simulation.
constants = dict(pair.split("=") for pair in arguments.constants.split())
if constants:
    lines.append("constants: {" + ", ".join(f"{name}: {level}" for name, level in constants.items()) + "}")
if arguments.hints:
    lines.append(f"hints: ['{arguments.hints}']")
lines += [
    f"budget_wall_s: {arguments.budget}",
    f"threads: {arguments.threads}",
    "report_json: report.json",
]
lines += [": ".join(pair.split("=", 1)) for pair in arguments.set]
print("\n".join(lines))
