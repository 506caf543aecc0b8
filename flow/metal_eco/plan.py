#!/usr/bin/env python3
"""Binding of the metal revision's cone to free spare cells.

    plan.py CONE.v PORTS.map SPARES.tsv REGISTERS.tsv SOURCE_SLACK.tsv PLAN.txt USED.tsv TAP_CELLS TAP_REACH_UM

PORTS.map is the cone's map with every port numbered (cone_ports.py).

Each gate of the cone netlist is bound to a free spare of its own master. First every gate gets a target in a
spring layout of the cone: with the registers fixed, each gate stands at the mean place of the cells on its nets
(its inputs' drivers and its loads), found by repeated averaging. Gates are then bound level by level from the
registers (a gate's level is one more than the highest level of the gates that drive it). A gate's goal is the
mean place of its inputs' drivers, which are registers or spares bound already, and of its loads' targets.
Within a level, a gate that reads registers whose outputs have less setup slack in the base goes first, so that
the registers on the longest paths get the nearest spares and the shortest new wires; the rest follow by name.
Each takes the free spare of its master nearest (Manhattan) to its goal; ties go to the spare whose name sorts
first.

A register that stands farther than TAP_REACH_UM from the spare that reads it gets a tap where the free cell of
TAP_CELLS (a comma-separated list: the pool's buffer, and two-input AND or OR gates, which buffer with both inputs on
one net) nearest to the register stands at most half as far: the tap takes the register's output and drives the
long wire to the gate in its place. A cell earlier in the list wins a tie. A register's output is then never
loaded with a long wire, which slows its other paths and its edges. A gate whose output reaches a load (a gate or a rewired register) farther than TAP_REACH_UM gets a tap by the same
rule, nearest to the gate, and its far loads read the tap. On the derivative's layout F10 the reduction tree of
idle ran from one cluster to another over 110 to 127 um wires driven by NOR4xp75 outputs, which gave 0.57 ns slews
and missed setup at SS by 96 ps, and the buffers around the bank registers that the tree reads were all taken, which
left their outputs with 0.37 ns slews.

Lines of the plan, for flow/metal_eco/patch.tcl:
    use SPARE MASTER GATE         the spare that stands for the cone's gate
    pin SPARE PIN REF             its input or output, REF as db:NET (a net of the database) or new:NET
    end REGISTER D REF            the register's data pin moves to this net
The plan fails on a cone, map or table that it cannot read in full, and when a type runs out of free spares.
"""
import itertools
import math
import re
import sys

OUTPUT_PIN = "Y"
TAP_INPUTS = {"BUF": ["A"], "AND2": ["A", "B"], "OR2": ["A", "B"]}
SPRING_ROUNDS = 200


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def plain(name):
    """A database name without the escapes in front of brackets."""
    return name.replace("\\", "")


def read_cone(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if len(modules) != 1:
        sys.exit(f"plan: {path} holds {len(modules)} modules, not one flat module")
    body = modules[0][2]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);",
                                              body, flags=re.M):
        high, low = map(int, re.findall(r"\d+", width)) if width else (None, None)
        for name in names.split(","):
            name = strip(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body):
        aliases[strip(left)] = strip(right)
    gates = {}
    for master, name, pins in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", body,
                                          flags=re.S | re.M):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = {pin: strip(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins)}
        if list(connections).count(OUTPUT_PIN) != 1 or not all(connections.values()):
            sys.exit(f"plan: gate {strip(name)} ({master}) has no single output {OUTPUT_PIN} or an open pin")
        gates[strip(name)] = (master, connections)
    if not gates:
        sys.exit(f"plan: no gate in {path}")
    return ports, aliases, gates


def read_map(path):
    """Entries (port, register, pin) of a map, with the ranges filled in, in the order of the file."""
    entries = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (3, 4):
            sys.exit(f"plan: cannot read the map line '{line}'")
        port, register, pin = fields[:3]
        ranges = []
        for item in (fields[3].split() if len(fields) == 4 else []):
            match = re.fullmatch(r"(\w+)=(\d+):(\d+)", item)
            if not match:
                sys.exit(f"plan: cannot read the range '{item}'")
            ranges.append((match.group(1), range(int(match.group(2)), int(match.group(3)) + 1)))
        for values in itertools.product(*(values for _, values in ranges)):
            scope = dict(zip((name for name, _ in ranges), values))
            fill = lambda text: re.sub(r"\{([^}]*)\}", lambda m: str(eval(m.group(1), {}, scope)), text)
            entries.append((fill(port), fill(register), pin))
    return entries


def rtl_name(name):
    """A register's RTL name: the instance name without escapes and the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", plain(name))


def read_table(path, columns):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(columns):
            sys.exit(f"plan: cannot read the line '{line.strip()}' of {path}")
        rows.append(dict(zip(columns, fields)))
    return rows


def nearest(names, candidates, goals, distance, priority):
    """Spares for gates of one master: in the order of priority, each gate takes the free spare nearest its goal."""
    chosen = {}
    left = list(candidates)
    for name in sorted(names, key=lambda item: (priority(item), item)):
        if not left:
            sys.exit(f"plan: no free spare left for gate {name}")
        spare = min(left, key=lambda item: (distance(item, goals[name]), item["name"]))
        left.remove(spare)
        chosen[name] = spare
    return chosen


def main():
    cone_path, map_path, spares_path, registers_path, slack_path, plan_path, used_path = sys.argv[1:8]
    tap_cells, tap_reach = sys.argv[8].split(","), float(sys.argv[9]) * 1000
    for cell in tap_cells:
        if not any(cell.startswith(kind) for kind in TAP_INPUTS):
            sys.exit(f"plan: tap cell {cell} is not a buffer, AND2 or OR2")
    ports, aliases, gates = read_cone(cone_path)
    port_map = {}
    for port, register, pin in read_map(map_path):
        if port in port_map or port.endswith("[]"):
            sys.exit(f"plan: port {port} of the map is not numbered, or twice in it")
        port_map[port] = (register, pin)
    spares = read_table(spares_path, ["name", "master", "x", "y", "free", "tie_net"])
    registers = read_table(registers_path, ["name", "master", "x", "y", "output_pin", "output_net", "d_net"])
    slacks = {row["name"]: float(row["slack"]) for row in read_table(slack_path, ["name", "pin", "slack"])}

    # Registers by RTL name: the instance name without the suffix that synthesis gives for the kind of register
    by_rtl = {}
    for register in registers:
        by_rtl.setdefault(rtl_name(register["name"]), []).append(register)

    def register_of(port):
        if port not in port_map:
            sys.exit(f"plan: the map has no register for cone port {port}")
        name, pin = port_map[port]
        found = by_rtl.get(name, [])
        if len(found) != 1:
            sys.exit(f"plan: {len(found)} registers named {name} in the database, not one")
        register = found[0]
        if pin == "QN" and register["output_pin"] != "QN":
            sys.exit(f"plan: {name} has output {register['output_pin']}, not QN, so the cone's polarity is wrong")
        return register, pin

    for port in ports:
        register_of(port)
    unused = sorted(set(port_map) - set(ports))
    if unused:
        sys.exit(f"plan: registers of the map that the cone netlist reads nowhere: {' '.join(unused)}")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Database net of each cone net: source ports take the register's net, the rest are new
    drivers = {}
    for name, (master, pins) in gates.items():
        drivers[resolve(pins[OUTPUT_PIN])] = name
    outputs = {resolve(port): port for port, direction in ports.items() if direction == "output"}
    for net, port in outputs.items():
        if net not in drivers:
            sys.exit(f"plan: cone output {port} is driven by no gate")

    def reference(net):
        net = resolve(net)
        if net in drivers:
            return "new:" + (outputs.get(net) or net).replace("[", "_").replace("]", "").strip("_")
        if ports.get(net) != "input":
            sys.exit(f"plan: cone net {net} is neither a gate's output nor an input port")
        register, pin = register_of(net)
        return "db:" + (register["output_net"] if pin == "QN" else register["d_net"])

    def source_place(net):
        register, _ = register_of(resolve(net))
        return int(register["x"]), int(register["y"])

    # Levels from the registers
    levels = {}

    def level(name):
        if name not in levels:
            levels[name] = 0
            inputs = [resolve(net) for pin, net in gates[name][1].items() if pin != OUTPUT_PIN]
            levels[name] = 1 + max((level(drivers[net]) for net in inputs if net in drivers), default=0)
        return levels[name]

    # Spring layout: registers fixed, gates at the mean of their nets' other cells
    loads = {}
    for name, (master, pins) in gates.items():
        for pin, net in pins.items():
            if pin != OUTPUT_PIN:
                loads.setdefault(resolve(net), []).append(name)

    def neighbours(name, places):
        master, pins = gates[name]
        found = []
        for pin, net in pins.items():
            net = resolve(net)
            if pin == OUTPUT_PIN:
                found += [places[load] for load in loads.get(net, [])]
                if net in outputs:
                    register, _ = register_of(outputs[net])
                    found.append((int(register["x"]), int(register["y"])))
            elif net in drivers:
                found.append(places[drivers[net]])
            else:
                found.append(source_place(net))
        return found

    def mean(places):
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    targets = {name: (0.0, 0.0) for name in gates}
    for _ in range(SPRING_ROUNDS):
        targets = {name: mean(neighbours(name, targets)) for name in gates}

    free = {}
    for spare in spares:
        if spare["free"] == "1":
            free.setdefault(spare["master"], []).append(spare)
    bound = {}
    lines = []
    used_rows = []
    def source_slack(name):
        found = [math.inf]
        for pin, net in gates[name][1].items():
            net = resolve(net)
            if pin != OUTPUT_PIN and ports.get(net) == "input":
                register, kind = register_of(net)
                if kind == "QN":
                    if register["name"] not in slacks:
                        sys.exit(f"plan: no slack for register {register['name']}")
                    found.append(slacks[register["name"]])
        return min(found)

    def distance(spare, target):
        return abs(int(spare["x"]) - target[0]) + abs(int(spare["y"]) - target[1])

    for gate_level in sorted(set(level(gate) for gate in gates)):
        by_master = {}
        for name in gates:
            if level(name) == gate_level:
                by_master.setdefault(gates[name][0], []).append(name)
        places = dict(targets)
        places.update({gate: (int(spare["x"]), int(spare["y"])) for gate, spare in bound.items()})
        for master, names in sorted(by_master.items()):
            candidates = free.get(master, [])
            goals = {name: mean(neighbours(name, places)) for name in names}
            for name, spare in nearest(names, candidates, goals, distance, source_slack).items():
                candidates.remove(spare)
                bound[name] = spare
                used_rows.append((spare["name"], master, int(spare["x"]), int(spare["y"]), name, gate_level,
                                  distance(spare, goals[name]), spare["tie_net"]))

    def place(cell):
        return int(cell["x"]), int(cell["y"])

    def gap(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # The free tap cell nearest to a long wire's driver, if it stands at most half as far as the wire's far end
    def take_tap(here, reach, what, tap_level):
        found = [(distance(item, here), order, item["name"], item) for order, cell in enumerate(tap_cells)
                 for item in free.get(cell, [])]
        if not found:
            sys.exit(f"plan: no free tap cell left to tap {what}")
        tap = min(found, key=lambda entry: entry[:3])[3]
        if distance(tap, here) > reach / 2:
            return None
        free[tap["master"]].remove(tap)
        used_rows.append((tap["name"], tap["master"], *place(tap), f"tap:{what}", tap_level, distance(tap, here),
                          tap["tie_net"]))
        return tap

    # Taps: a register farther than the reach from the spare that reads it drives the free tap cell nearest to
    # it, and the tap drives the long wire.
    taps = {}
    for name in sorted(gates, key=lambda gate: (level(gate), gate)):
        spare = bound[name]
        for pin, net in sorted(gates[name][1].items()):
            net = resolve(net)
            if pin == OUTPUT_PIN or ports.get(net) != "input" or register_of(net)[1] != "QN":
                continue
            register = register_of(net)[0]
            here = place(register)
            if distance(spare, here) <= tap_reach or net in taps:
                continue
            tap = take_tap(here, distance(spare, here), rtl_name(register["name"]), 0)
            if tap:
                taps[net] = tap

    # Gate taps: far loads of a gate's output read the free tap cell nearest to the gate
    gate_taps = {}
    far_loads = {}
    for name in sorted(gates, key=lambda gate: (level(gate), gate)):
        here = place(bound[name])
        net = resolve(gates[name][1][OUTPUT_PIN])
        ends = {load: gap(place(bound[load]), here) for load in loads.get(net, [])}
        if net in outputs:
            ends["end"] = gap(place(register_of(outputs[net])[0]), here)
        far = {load for load, length in ends.items() if length > tap_reach}
        if not far:
            continue
        tap = take_tap(here, max(ends[load] for load in far), name, level(name))
        if tap:
            gate_taps[net] = tap
            far_loads[net] = far

    def tapped(net, load):
        net = resolve(net)
        if net in gate_taps and load in far_loads[net]:
            return f"new:tap_{gate_taps[net]['name']}"
        return f"new:tap_{taps[net]['name']}" if net in taps else reference(net)

    for net, tap in sorted(list(taps.items()) + list(gate_taps.items()), key=lambda item: item[1]["name"]):
        lines.append(f"use {tap['name']} {tap['master']} tap")
        kind = next(kind for kind in TAP_INPUTS if tap["master"].startswith(kind))
        for pin in TAP_INPUTS[kind]:
            lines.append(f"pin {tap['name']} {pin} {reference(net)}")
        lines.append(f"pin {tap['name']} {OUTPUT_PIN} new:tap_{tap['name']}")
    for name in sorted(gates, key=lambda gate: (level(gate), gate)):
        spare = bound[name]
        lines.append(f"use {spare['name']} {gates[name][0]} {name}")
        for pin, net in sorted(gates[name][1].items()):
            lines.append(f"pin {spare['name']} {pin} {reference(net) if pin == OUTPUT_PIN else tapped(net, name)}")
    for net, port in sorted(outputs.items(), key=lambda item: item[1]):
        register, _ = register_of(port)
        lines.append(f"end {register['name']} D {tapped(net, 'end')}")

    with open(plan_path, "w") as plan:
        plan.write("\n".join(lines) + "\n")
    with open(used_path, "w") as used:
        used.write("# spare\tmaster\tx_um\ty_um\tgate\tlevel\tfrom_target_um\ttie_net\n")
        for spare, master, x, y, gate, gate_level, distance, tie_net in used_rows:
            used.write(f"{spare}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{gate}\t{gate_level}\t"
                       f"{distance / 1000:.1f}\t{tie_net}\n")
    counts = {}
    for row in used_rows:
        counts[row[1]] = counts.get(row[1], 0) + 1
    print(f"plan: {len(used_rows)} spares bound in {len({row[7] for row in used_rows})} clusters, "
          f"{len(outputs)} registers rewired, {len(taps)} registers and {len(gate_taps)} gates tapped; "
          + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
    print(f"plan: mean distance from target {sum(row[6] for row in used_rows) / len(used_rows) / 1000:.1f} um, "
          f"largest {max(row[6] for row in used_rows) / 1000:.1f} um")


if __name__ == "__main__":
    main()
