"""Port constraints that hold a layout's port arcs to a reference layout's, one SDC a corner.

From the reference's arc table sources (its SS or FF timing model and flat timing, flow/lib/port_arcs.tcl) each
port arc gets a target inside the arc table's tolerance, less a margin: the smaller of the two sources plus
(tolerance - margin) for setup, hold and the latest clock to output, the larger less (tolerance - margin) for the
earliest clock to output. Where an output's two targets lie closer than the spread that its padded path will have
between earliest and latest (--spread, a share of the clock to output), both are set that spread apart around the
middle of the reference's window, so that the latest and the earliest miss by the same. The SDC states the targets
as port delays against the clock edge at the clock port, added to the functional SDC's own budgets (-add_delay), so
that repair meets both:

  input setup  S: set_input_delay  -max  T - Us - S        input hold   H: set_input_delay  -min  H + Uh
  output latest X: set_output_delay -max T - Us - Dl * X   output earliest Y: set_output_delay -min -(De * Y - Uh)

Each bound then gives way by the flow's own margins (--setup-margin, --hold-margin; see below). T is the clock's
period, Us and Uh its setup and hold uncertainty, and Dl and De the late and early cell and net
derates, all read from the functional SDC, since the arc table measures setup and hold with the derates and without
uncertainty, and clock to output without either. The flow reads the file after the functional SDC without its
driving cells (flow/lib/modes.tcl), since the arc table times the pins switching at zero slew. A port always gets both -max and -min; where the reference has only
one of the two arcs, the other takes the same value, which leaves it loose. Ports without arcs, the resets (bounded by set_max_delay) and
arcs that flat timing finds false get no target.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from arc_table import FALSE, read_flat, read_model, read_sdc  # noqa: E402

def sdc_settings(path, period):
    """Periods, uncertainties and derates of the functional SDC at the layout's core period."""
    with open(path) as sdc:
        text = sdc.read()

    def find(pattern):
        match = re.search(pattern, text, re.M)
        if not match:
            sys.exit("%s: no line matches %s" % (path, pattern))
        return float(match.group(1))

    fab_period = find(r"^set fab_period\s+([0-9.]+)")
    core_setup_share = find(r"^set_clock_uncertainty -setup \[expr \{ceil\(([0-9.]+) \* \$core_period \* 10\.0\) / 10\.0\}\] "
                            r"\[get_clocks core_clk\]")
    settings = {
        "core_clk": {"period": period, "setup": math.ceil(core_setup_share * period * 10.0) / 10.0,
                     "hold": find(r"^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]")},
        "fab_clk": {"period": fab_period,
                    "setup": find(r"^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks fab_clk\]"),
                    "hold": find(r"^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks fab_clk\]")},
    }
    late = {find(r"^set_timing_derate -late -cell_delay ([0-9.]+)$"), find(r"^set_timing_derate -late -net_delay ([0-9.]+)$")}
    early = {find(r"^set_timing_derate -early -cell_delay ([0-9.]+)$"), find(r"^set_timing_derate -early -net_delay ([0-9.]+)$")}
    if len(late) != 1 or len(early) != 1:
        sys.exit("%s: cell and net derates differ, which the targets do not allow for" % path)
    return settings, late.pop(), early.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", nargs=2, metavar=("HANDOFF", "ARCS"), required=True,
                        help="the reference's hand-off folder and flat timing arcs folder")
    parser.add_argument("--corner", choices=("slow", "fast"), required=True)
    parser.add_argument("--sdc", required=True, help="the layout's functional SDC")
    parser.add_argument("--period", type=float, required=True, help="the layout's core_clk period in ps")
    parser.add_argument("--tolerance", type=float, default=20.0)
    parser.add_argument("--margin", type=float, required=True, help="ps kept back from the tolerance")
    parser.add_argument("--setup-margin", type=float, default=0.0,
                        help="setup slack that the flow's hold repair keeps (HOLD_SETUP_MARGIN)")
    parser.add_argument("--hold-margin", type=float, default=0.0,
                        help="hold slack that the flow's hold repair adds (HOLD_SLACK_MARGIN)")
    parser.add_argument("--spread", type=float,
                        help="earliest to latest clock to output of a padded output path, as a share of its earliest;"
                             " 0.10 at the slow corner and 0.07 at the fast one unless given")
    parser.add_argument("--design", default="dsc")
    parser.add_argument("--name", default="R16", help="the reference's name, for the file's header")
    options = parser.parse_args()

    settings, late, early = sdc_settings(options.sdc, options.period)
    handoff, arcs_dir = options.reference
    loads, _, max_delays = read_sdc(os.path.join(handoff, options.design + "_func.sdc"))
    model = read_model(os.path.join(handoff, "%s_%s.lib" % (options.design, options.corner)), loads)
    flat, clocks, _ = read_flat(os.path.join(arcs_dir, "flat_%s.txt" % options.corner), max_delays)
    allowance = options.tolerance - options.margin
    spread = options.spread if options.spread is not None else {"slow": 0.10, "fast": 0.07}[options.corner]

    lines = []
    counts = {}
    balanced = 0
    for port in sorted(set(model) | set(flat)):
        if port in clocks or port.endswith("_rst_n"):
            continue
        if (port in model) != (port in flat):
            sys.exit("port %s is in only one of the reference's model and flat timing" % port)
        targets = {}
        for kind in set(model[port]["arcs"]) | set(flat[port]):
            values = [model[port]["arcs"].get(kind), flat[port].get(kind)]
            if FALSE in values or None in values:
                continue
            if kind == "clock_to_out_min":
                targets[kind] = max(values) - allowance
            else:
                targets[kind] = min(values) + allowance
        if not targets:
            continue
        # Padded outputs open their rise and fall apart: on W9, 9% of the clock to output at SS and 7% at FF.
        if "clock_to_out_max" in targets and "clock_to_out_min" in targets:
            latest, earliest = targets["clock_to_out_max"], targets["clock_to_out_min"]
            width = spread * earliest
            if latest - earliest < width:
                middle = (latest + earliest) / 2.0
                targets["clock_to_out_max"] = middle + width / 2.0
                targets["clock_to_out_min"] = middle - width / 2.0
                balanced += 1
        # The clock of the port's arcs in the model
        if len(model[port]["clocks"]) != 1 or model[port]["clocks"][0] not in settings:
            sys.exit("port %s: its arcs in the model relate to %s, not to one known clock"
                     % (port, model[port]["clocks"] or "no clock"))
        clock = model[port]["clocks"][0]
        period, setup, hold = (settings[clock][key] for key in ("period", "setup", "hold"))
        # The flow's hold repair pads each end to hold_margin of slack and stops where setup would keep less than
        # setup_margin, so the bounds give way by those margins, which then fall on the targets.
        ms, mh = options.setup_margin, options.hold_margin
        if model[port]["direction"] == "input":
            high = period - setup - targets["setup"] - ms if "setup" in targets else None
            low = targets["hold"] + hold + mh if "hold" in targets else None
            command = "set_input_delay"
        else:
            high = period - setup - late * targets["clock_to_out_max"] - ms if "clock_to_out_max" in targets else None
            low = -(early * targets["clock_to_out_min"] - mh - hold) if "clock_to_out_min" in targets else None
            command = "set_output_delay"
        # A missing bound takes the other one's value: the router times an added delay given with -max alone
        # in min analysis too, and one given with -min alone in max analysis, so a far value would bind.
        high = low if high is None else high
        low = high if low is None else low
        if low > high:
            sys.exit("port %s: its -min delay %.2f lies above its -max delay %.2f" % (port, low, high))
        for kind in targets:
            counts[kind] = counts.get(kind, 0) + 1
        lines.append("%s -clock %s -add_delay -max %.2f [get_ports {%s}]" % (command, clock, high, port))
        lines.append("%s -clock %s -add_delay -min %.2f [get_ports {%s}]" % (command, clock, low, port))

    print("# Port arcs held to %s's at the %s corner, added to the functional SDC's budgets. Generated by"
          % (options.name, options.corner))
    print("# flow/lib/arc_constraints.py from %s's SS and FF models and flat timing (make w256-arc-sdc); do not edit."
          % options.name)
    print("# Targets: %s's arc %+.0f ps for setup, hold and the latest clock to output, %+.0f ps for the earliest;"
          % (options.name, allowance, -allowance))
    print("# core_clk at %.1f ps, uncertainty %.1f / %.1f ps, fab_clk at %.1f ps, %.1f / %.1f ps, derates %.2f / %.2f."
          % (settings["core_clk"]["period"], settings["core_clk"]["setup"], settings["core_clk"]["hold"],
             settings["fab_clk"]["period"], settings["fab_clk"]["setup"], settings["fab_clk"]["hold"], late, early))
    print("# Bounds eased by the flow's margins: %.0f ps of setup kept by hold repair, %.0f ps of hold added by it."
          % (options.setup_margin, options.hold_margin))
    print("# Arcs: %s" % ", ".join("%d %s" % (counts[kind], kind) for kind in sorted(counts)))
    print("# Outputs whose targets lie the spread apart around the middle of %s's window (%.2f of the clock to"
          " output): %d" % (options.name, spread, balanced))
    print("# The arc table times the functional mode as the sign-off command does, with scan_en held low.")
    print("set_case_analysis 0 [get_ports scan_en]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
