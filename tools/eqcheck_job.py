#!/usr/bin/env python3
"""eqcheck job for the placed netlist against the RTL reference; prints YAML."""
import os
import sys

findings = open(sys.argv[1]).read().split() if os.path.exists(sys.argv[1]) else []
libraries = os.environ["LIB_FILES"].split()
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{os.environ['DESIGN_NAME']}'",
    f"verilog_design2_top: '{os.environ['DESIGN_NAME']}'",
    "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['core_clk', 'fab_clk']",
    # Two clocks: glitches and crossings are left to the crossing check.
    "control_rule: off",
    # Scan is held off; the shift itself is tested by simulation.
    "constants: {scan_en: 0}",
    "hints: ['in/stages']",
    "budget_wall_s: 1200",
    "threads: 8",
    "report_json: report.json",
]
if any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case")):
    lines[lines.index("golden_x: free")] = "golden_x: dont_care"
print("\n".join(lines))
