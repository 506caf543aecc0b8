"""Port arcs of a block's timing model beside the same arcs in flat timing, as a table in ps."""

import argparse
import bisect
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces in the Liberty file")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^{}]*)\}", text):
        body = match.group(2)
        template = {"variables": re.findall(r"variable_\d\s*:\s*(\w+)", body)}
        template["indices"] = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[match.group(1)] = template
    return templates


def pin_timing_groups(text, pin):
    """The timing groups of one pin, each as its attributes and its tables."""
    match = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        raise KeyError("pin %s is not in the model" % pin)
    return body_timing_groups(text[match.end() - 1:group_end(text, match.end() - 1)])


def body_timing_groups(body):
    """The timing groups in the body of one pin group."""
    groups = []
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        block = body[timing.end() - 1:group_end(body, timing.end() - 1)]
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", block))
        tables = {}
        for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", block):
            table_body = block[table.end() - 1:group_end(block, table.end() - 1)]
            rows = re.findall(r'"([^"]*)"', table_body.split("values", 1)[1])
            own_indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', table_body)]
            tables[table.group(1)] = {"template": table.group(2), "rows": [numbers(row) for row in rows],
                                      "indices": own_indices}
        groups.append((attributes, tables))
    return groups


def interpolate(axis, values, point):
    """Linear interpolation along one axis, straight on beyond its ends."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(table, templates, conditions):
    template = templates[table["template"]]
    indices = table["indices"] or template["indices"]
    points = [conditions[variable] for variable in template["variables"]]
    rows = table["rows"]
    if len(points) == 1:
        return interpolate(indices[0], [value for row in rows for value in row], points[0])
    if len(rows) == 1 and len(indices[0]) > 1:
        rows = [rows[0][i:i + len(indices[1])] for i in range(0, len(rows[0]), len(indices[1]))]
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0])


def model_value(text, templates, pin, kind, edge, load):
    """The model's value for one arc, with the clock and data pins switching at zero slew."""
    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                  "input_net_transition": 0.0, "total_output_net_capacitance": load}
    if kind in ("setup", "hold"):
        timing_type, table_name, early = kind + "_rising", edge + "_constraint", None
    else:
        # The model keeps early clock-to-output times in the groups that carry an sdf_cond.
        timing_type, table_name, early = "rising_edge", "cell_" + edge, kind == "clock_to_out_min"
    values = []
    for attributes, tables in pin_timing_groups(text, pin):
        if attributes.get("timing_type") != timing_type or table_name not in tables:
            continue
        if early is not None and ("sdf_cond" in attributes) != early:
            continue
        values.append(table_value(tables[table_name], templates, conditions))
    if not values:
        return None
    return min(values) if kind == "clock_to_out_min" else max(values)


def read_sdc(sdc_path):
    """Output loads by port, and the clock periods."""
    loads = {}
    periods = []
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{([^}]*)\}\]", line)
            if match:
                loads[match.group(2)] = float(match.group(1))
            match = re.match(r"create_clock\s.*-period\s+(\S+)", line)
            if match:
                periods.append(float(match.group(1)))
    return loads, periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model of the block")
    parser.add_argument("sdc", help="the mode's written SDC, for the output loads")
    parser.add_argument("arcs", help="flat timing's arcs, one a line: arc PORT KIND EDGE PS ENDPOINT")
    parser.add_argument("--period", type=float, required=True, help="clock period that flat timing used, in ps")
    options = parser.parse_args()

    # The views must come from a hand-off at the period that flat timing used.
    loads, periods = read_sdc(options.sdc)
    if not any(abs(period - options.period) < 0.01 for period in periods):
        sys.exit("%s has no clock of period %s ps, so the model was not written at that period"
                 % (options.sdc, options.period))

    with open(options.liberty) as liberty:
        text = liberty.read()
    templates = read_templates(text)

    # The edge of each arc that flat timing finds worst
    worst = {}
    missing = []
    with open(options.arcs) as arcs:
        for line in arcs:
            fields = line.split()
            if not fields or fields[0] != "arc":
                continue
            port, kind, edge, value = fields[1:5]
            if value == "none":
                missing.append("%s %s" % (port, kind))
                continue
            value = float(value)
            earlier = worst.get((port, kind))
            later_is_worse = kind != "clock_to_out_min"
            if earlier is None or (value > earlier[1]) == later_is_worse:
                worst[(port, kind)] = (edge, value)

    print("Pins switch at zero slew and outputs carry the SDC's load. Flat timing leaves out the clock")
    print("uncertainty, and the OCV derate on clock to output, which the chip applies to the model itself.")
    print("The difference is the model's value less flat timing's, on the edge that flat timing finds worst.")
    print("%-36s %12s %12s %12s" % ("arc", "Liberty ps", "flat ps", "difference"))
    failures = 0
    for (port, kind), (edge, flat) in worst.items():
        load = loads.get(port, 0.0)
        liberty = model_value(text, templates, port, kind, edge, load)
        label = "%s %s %s" % (port, kind, edge)
        if liberty is None:
            print("%-36s %12s %12.1f %12s" % (label, "none", flat, "-"))
            failures += 1
            continue
        print("%-36s %12.1f %12.1f %12.1f" % (label, liberty, flat, liberty - flat))
    for arc in sorted(set(missing) - {"%s %s" % key for key in worst}):
        print("%-36s flat timing found no path" % arc)
        failures += 1
    if failures or not worst:
        sys.exit(1)


if __name__ == "__main__":
    main()
