"""Arc table: every signal port's arcs of a layout against those of a reference layout (R16).

For each side it reads the SS and FF timing models and functional SDC of a hand-off folder, and flat timing's port
arcs at SS and FF (flow/lib/port_arcs.tcl) of the same netlist and SPEF. Each input has a setup and a hold arc, each
output a latest (clock_to_out_max) and an earliest (clock_to_out_min) clock to output, and each arc four values:
model SS, model FF, flat SS and flat FF, each the worse of the rising and falling edge. An arc is worse by
  setup, hold, clock_to_out_max: layout - reference      clock_to_out_min: reference - layout
since a later or longer arc leaves the chip less of the cycle, and an earlier output less hold.

The table fails on an arc worse than the reference's by more than the tolerance, on a port that one side lacks,
on an arc that one side has and the other lacks, on a port whose arcs relate to another clock in the models of the
two sides, and on an arc that it can't read: a value that the model or flat
timing lacks where the other source has the arc. A port without any arc on both sides passes only if it is a clock
port, held constant by set_case_analysis or an input that drives nothing, on both sides.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_arcs import body_timing_groups, group_end, read_templates, table_value  # noqa: E402

KINDS = ("setup", "hold", "clock_to_out_max", "clock_to_out_min")
SOURCES = ("model_ss", "model_ff", "flat_ss", "flat_ff")
FALSE = "false"
LATER_IS_WORSE = {"setup": True, "hold": True, "clock_to_out_max": True, "clock_to_out_min": False}


def interface(port):
    """The port's interface, for the summary."""
    for pattern, name in ((r"ret(\d)_", "return {}"), (r"lkp(\d)_", "lookup {}"), (r"miss_", "miss"),
                          (r"fill_", "fill"), (r"ahb_", "register bus"), (r"ntc_", "notices"),
                          (r"scan_", "scan"), (r".*_rst_n$", "resets"), (r".*_clk$", "clocks")):
        match = re.match(pattern, port)
        if match:
            return name.format(*match.groups())
    return "other"


def worst(values, kind):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return max(values) if LATER_IS_WORSE[kind] else min(values)


def read_model(path, loads):
    """Each pin's direction and its arcs' values at zero slew and the SDC's output load."""
    with open(path) as liberty:
        text = liberty.read()
    templates = read_templates(text)
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = text[match.end() - 1:group_end(text, match.end() - 1)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = {}
        conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                      "input_net_transition": 0.0, "total_output_net_capacitance": loads.get(name, 0.0)}
        for attributes, tables in body_timing_groups(body):
            timing_type = attributes.get("timing_type")
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                names = ("rise_constraint", "fall_constraint")
            elif timing_type == "rising_edge":
                # The model keeps the earliest clock to output in the groups that carry an sdf_cond.
                kind = "clock_to_out_min" if "sdf_cond" in attributes else "clock_to_out_max"
                names = ("cell_rise", "cell_fall")
            else:
                continue
            for table in names:
                if table in tables:
                    arcs.setdefault(kind, []).append(table_value(tables[table], templates, conditions))
        related = sorted(set(re.findall(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)))
        pins[name] = {"direction": direction.group(1) if direction else None, "clocks": related,
                      "arcs": {kind: worst(values, kind) for kind, values in arcs.items()}}
    return pins


def read_sdc(path):
    """Output loads by port, ports held by case analysis, and the set_max_delay values by port (-from a list of
    ports) and by launch and capture clock (-from one clock -to another)."""
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    loads = {}
    constants = set()
    max_delays = {}
    for line in text.splitlines():
        match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{([^}]*)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
        match = re.match(r"set_case_analysis\s+\S+\s+\[get_ports \{([^}]*)\}\]", line)
        if match:
            constants.add(match.group(1))
        match = re.match(r"set_max_delay\s.*-from\s+\[list\s+(.*)\]\s+([-0-9.]+)\s*$", line)
        if match and "-to" not in line:
            for port in re.findall(r"get_ports \{([^}]*)\}", match.group(1)):
                max_delays[port] = float(match.group(2))
            continue
        match = re.match(r"set_max_delay\s.*-from\s+\[get_clocks \{([^}]*)\}\]\s+-to\s+\[get_clocks \{([^}]*)\}\]"
                         r"\s+([-0-9.]+)\s*$", line)
        if match:
            max_delays[(match.group(1), match.group(2))] = float(match.group(3))
        elif line.startswith("set_max_delay"):
            sys.exit("%s: unparsed set_max_delay: %s" % (path, line))
    return loads, constants, max_delays


def read_flat(path, max_delays):
    """Flat timing's arcs of each port, the worse edge of each, the clock ports and the inputs that drive nothing.
    A hold arc without a path on either edge, from an input whose setup arc has one, is false by the constraints
    (set_false_path -hold), since a pin that reaches a register on a long path reaches it on a short one too."""
    arcs = {}
    clocks = set()
    unloaded = set()
    complete = False
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "clock":
                clocks.add(fields[1])
            elif fields[0] == "unloaded":
                unloaded.add(fields[1])
            elif fields[0] == "ports":
                complete = True
            elif fields[0] == "arc":
                port, kind, edge, value = fields[1:5]
                entry = arcs.setdefault(port, {})
                if value == "none":
                    entry.setdefault(kind, [])
                    continue
                value = float(value)
                # A path under set_max_delay counts from the delay, not from the capture edge.
                if kind == "setup":
                    edge_time, pair = float(fields[6]), tuple(fields[7:9])
                    limit = max_delays.get(port, max_delays.get(pair))
                    if limit is not None:
                        value += limit - edge_time
                entry.setdefault(kind, []).append(value)
            else:
                sys.exit("%s: unparsed line: %s" % (path, line.strip()))
    if not complete:
        sys.exit("%s ends before its count of ports: the flat timing session did not finish" % path)
    table = {port: {kind: worst(values, kind) for kind, values in kinds.items()} for port, kinds in arcs.items()}
    for kinds in table.values():
        if "hold" in kinds and kinds["hold"] is None and kinds.get("setup") is not None:
            kinds["hold"] = FALSE
    return table, clocks, unloaded


def read_side(handoff, arcs_dir, design):
    loads, constants, max_delays = read_sdc(os.path.join(handoff, design + "_func.sdc"))
    model_ss = read_model(os.path.join(handoff, design + "_slow.lib"), loads)
    model_ff = read_model(os.path.join(handoff, design + "_fast.lib"), loads)
    flat_ss, clocks, unloaded = read_flat(os.path.join(arcs_dir, "flat_slow.txt"), max_delays)
    flat_ff, clocks_ff, unloaded_ff = read_flat(os.path.join(arcs_dir, "flat_fast.txt"), max_delays)
    ports = set(model_ss) | set(model_ff) | set(flat_ss) | set(flat_ff) | clocks
    side = {"ports": {}, "clocks": clocks | clocks_ff, "constants": constants, "unloaded": unloaded & unloaded_ff,
            "problems": [], "clocks_of": {}}
    for port in ports:
        values = {}
        for source, table in (("model_ss", model_ss), ("model_ff", model_ff), ("flat_ss", flat_ss),
                              ("flat_ff", flat_ff)):
            if port not in table and port not in side["clocks"]:
                side["problems"].append("%s is missing from %s" % (port, source))
                continue
            entry = table.get(port, {})
            if "direction" in entry:
                side["clocks_of"].setdefault(port, set()).update(entry["clocks"])
            arcs = entry["arcs"] if "direction" in entry else entry
            for kind, value in arcs.items():
                values.setdefault(kind, {})[source] = value
        side["ports"][port] = values
    return side


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", nargs=3, metavar=("NAME", "HANDOFF", "ARCS"), required=True,
                        help="the reference's name, hand-off folder and flat timing arcs folder")
    parser.add_argument("--layout", nargs=3, metavar=("NAME", "HANDOFF", "ARCS"), required=True,
                        help="the layout's name, hand-off folder and flat timing arcs folder")
    parser.add_argument("--design", default="dsc", help="the design's name, which the hand-off files carry")
    parser.add_argument("--tolerance", type=float, default=20.0, help="ps that an arc may be worse")
    parser.add_argument("--table", required=True, help="file for the whole table, tab-separated")
    options = parser.parse_args()

    reference_name, layout_name = options.reference[0], options.layout[0]
    reference = read_side(options.reference[1], options.reference[2], options.design)
    layout = read_side(options.layout[1], options.layout[2], options.design)

    failures = []
    for name, side in ((reference_name, reference), (layout_name, layout)):
        failures += ["%s: %s" % (name, problem) for problem in side["problems"]]
    for port in sorted(set(reference["ports"]) - set(layout["ports"])):
        failures.append("port %s: %s has it, %s lacks it" % (port, reference_name, layout_name))
    for port in sorted(set(layout["ports"]) - set(reference["ports"])):
        failures.append("port %s: %s has it, %s lacks it" % (port, layout_name, reference_name))

    # The arcs of a port must relate to the same clock on both sides, or their values don't compare.
    for port in sorted(set(reference["ports"]) & set(layout["ports"])):
        theirs = reference["clocks_of"].get(port, set())
        ours = layout["clocks_of"].get(port, set())
        if theirs != ours:
            failures.append("port %s: its arcs relate to %s in %s and to %s in %s"
                            % (port, "/".join(sorted(theirs)) or "no clock", reference_name,
                               "/".join(sorted(ours)) or "no clock", layout_name))

    rows = []
    worse = []
    arcless = []
    false_arcs = set()
    for port in sorted(set(reference["ports"]) & set(layout["ports"])):
        kinds = set(reference["ports"][port]) | set(layout["ports"][port])
        # A kind that no model has and flat timing finds no path for, or only a false one, is no arc.
        kinds = {kind for kind in kinds
                 if any(side["ports"][port].get(kind, {}).get(source) not in (None, FALSE)
                        for side in (reference, layout) for source in SOURCES)}
        if not kinds:
            allowed = all(port in side["clocks"] or port in side["constants"] or port in side["unloaded"]
                          for side in (reference, layout))
            arcless.append(port)
            if not allowed:
                failures.append("port %s: no arc on either side, and it is not a clock, constant or unloaded" % port)
            continue
        for kind in sorted(kinds, key=KINDS.index):
            row = {"port": port, "interface": interface(port), "kind": kind}
            for source in SOURCES:
                ours = layout["ports"][port].get(kind, {}).get(source)
                theirs = reference["ports"][port].get(kind, {}).get(source)
                row[source] = (theirs, ours)
                for name, value in ((reference_name, theirs), (layout_name, ours)):
                    if value is None:
                        failures.append("port %s %s: %s has no %s value" % (port, kind, name, source))
                if ours is None or theirs is None:
                    continue
                if FALSE in (ours, theirs):
                    if ours != theirs:
                        failures.append("port %s %s: false by the constraints in %s on one side only"
                                        % (port, kind, source))
                    false_arcs.add("%s %s" % (port, kind))
                    continue
                delta = ours - theirs if LATER_IS_WORSE[kind] else theirs - ours
                row[source + "_worse"] = delta
                if delta > options.tolerance:
                    worse.append((delta, port, kind, source, theirs, ours))
            rows.append(row)

    with open(options.table, "w") as table:
        header = ["port", "interface", "arc"]
        for source in SOURCES:
            header += ["%s %s" % (reference_name, source), "%s %s" % (layout_name, source), "%s worse" % source]
        table.write("# generated by flow/lib/arc_table.py; ps; 'worse' is how much later the layout's arc is\n")
        table.write("\t".join(header) + "\n")
        for row in rows:
            fields = [row["port"], row["interface"], row["kind"]]
            for source in SOURCES:
                theirs, ours = row[source]
                delta = row.get(source + "_worse")
                fields += ["-" if value is None else value if value == FALSE else "%.1f" % value
                           for value in (theirs, ours, delta)]
            table.write("\t".join(fields) + "\n")

    # Summary: the worst arc of each interface and kind, in each source
    print("Arc table of %s against %s: %d ports, %d arcs, tolerance %.0f ps (ps; worse = %s later, or earlier for"
          " the earliest clock to output)" % (layout_name, reference_name, len(layout["ports"]), len(rows),
                                              options.tolerance, layout_name))
    print("%-14s %-17s %s" % ("interface", "arc", "  ".join("%-26s" % source for source in SOURCES)))
    groups = {}
    for row in rows:
        groups.setdefault((row["interface"], row["kind"]), []).append(row)
    for (name, kind), members in sorted(groups.items(), key=lambda item: (item[0][0], KINDS.index(item[0][1]))):
        cells = []
        for source in SOURCES:
            scored = [row for row in members if row.get(source + "_worse") is not None]
            if not scored:
                cells.append("%-26s" % "-")
                continue
            row = max(scored, key=lambda member: member[source + "_worse"])
            theirs, ours = row[source]
            cells.append("%-26s" % ("%.1f/%.1f %+.1f" % (theirs, ours, row[source + "_worse"])))
        print("%-14s %-17s %s" % (name, kind, "  ".join(cells)))
    print("Each cell: %s/%s and how much worse, for the arc of the group that is worst against %s"
          % (reference_name, layout_name, reference_name))
    if arcless:
        print("no arc on either side (clock, constant or unloaded input): %s" % " ".join(arcless))
    if false_arcs:
        print("false in flat timing on both sides (set_false_path -hold), compared on the models: %s"
              % ", ".join(sorted(false_arcs)))

    for delta, port, kind, source, theirs, ours in sorted(worse, reverse=True):
        failures.append("arc %s %s %s: %s %.1f ps, %s %.1f ps, %.1f ps worse"
                        % (port, kind, source, reference_name, theirs, layout_name, ours, delta))
    for failure in failures:
        print("FAIL " + failure)
    print("arcs worse by more than %.0f ps: %d" % (options.tolerance, len(worse)))
    print("result %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
