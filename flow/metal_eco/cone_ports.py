#!/usr/bin/env python3
"""The cone's ports for its synthesis and binding: the map with every port numbered, and a floorplan with each
port at its register in the base's die.

    cone_ports.py CONE.map REGISTERS.tsv SPARES.tsv MACROS.tsv BASE.def PORTS.map > CONE.def

It also lists the source registers and their output pins in sources.txt beside REGISTERS.tsv, for the query of
their slack in the base.

The bits of a bus written with empty brackets (quiet_n[]) are numbered in the order of the registers' places:
each register goes to its nearest spare cluster, and the clusters are walked row by row, west to east in one row
and back in the next. Synthesis builds a wide AND from neighbouring bits, so neighbouring registers meet in the
first gates and their new wires stay short. The floorplan holds the base's die and rows, its macros as placement
blockages and each port at its register; it fails on a register that the base lacks or has twice.
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan  # noqa: E402

CONE_TOP = "dsc_3x2_metal_eco_cone"
# Clusters whose centres lie within this many um in y are one row of the walk.
ROW_TOLERANCE = 5000


def main():
    map_path, registers_path, spares_path, macros_path, base_def, ports_path = sys.argv[1:7]
    registers = plan.read_table(registers_path, ["name", "master", "x", "y", "output_pin", "output_net", "d_net"])
    spares = plan.read_table(spares_path, ["name", "master", "x", "y", "free", "tie_net"])
    macros = plan.read_table(macros_path, ["name", "xmin", "ymin", "xmax", "ymax"])
    by_rtl = collections.defaultdict(list)
    for register in registers:
        by_rtl[plan.rtl_name(register["name"])].append(register)

    def register_of(name):
        if len(by_rtl[name]) != 1:
            sys.exit(f"cone_ports: {len(by_rtl[name])} registers named {name} in the base, not one")
        return by_rtl[name][0]

    # Spare clusters by tie net, and the walk over them
    members = collections.defaultdict(list)
    for spare in spares:
        members[spare["tie_net"]].append((int(spare["x"]), int(spare["y"])))
    centres = {net: (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for net, places in members.items() if net != "-"}
    if not centres:
        sys.exit("cone_ports: no spare cluster in the base")
    rows = []
    for net in sorted(centres, key=lambda item: centres[item][1]):
        if rows and centres[net][1] - centres[rows[-1][0]][1] <= ROW_TOLERANCE:
            rows[-1].append(net)
        else:
            rows.append([net])
    walk = {}
    for index, row in enumerate(rows):
        for net in sorted(row, key=lambda item: centres[item][0], reverse=index % 2 == 1):
            walk[net] = len(walk)

    def walk_key(register):
        x, y = int(register["x"]), int(register["y"])
        nearest = min(centres, key=lambda net: (abs(centres[net][0] - x) + abs(centres[net][1] - y), net))
        return walk[nearest], x, y, register["name"]

    numbered = []
    buses = collections.defaultdict(list)
    for port, name, pin in plan.read_map(map_path):
        if port.endswith("[]"):
            buses[port[:-2]].append((name, pin))
        else:
            numbered.append((port, name, pin))
    for bus, items in buses.items():
        items.sort(key=lambda item: walk_key(register_of(item[0])))
        numbered += [(f"{bus}[{index}]", name, pin) for index, (name, pin) in enumerate(items)]
    with open(ports_path, "w") as out:
        out.write("# port\tregister\tpin\n")
        for port, name, pin in numbered:
            out.write(f"{port}\t{name}\t{pin}\n")
    with open(os.path.join(os.path.dirname(registers_path), "sources.txt"), "w") as out:
        for port, name, pin in numbered:
            if pin == "QN":
                out.write(f"{register_of(name)['name']}\tQN\n")
    print(f"cone_ports: {len(numbered)} ports, " + ", ".join(f"{bus} {len(items)} bits" for bus, items in buses.items())
          + f" along {len(walk)} clusters in {len(rows)} rows", file=sys.stderr)

    # Floorplan
    die = units = None
    row_lines = []
    with open(base_def) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            if line.startswith("DIEAREA"):
                die = line
            elif line.startswith("ROW "):
                row_lines.append(line)
            elif line.startswith("UNITS"):
                units = line
    if not (die and row_lines and units):
        sys.exit(f"cone_ports: no die, rows or units in {base_def}")
    width, height = map(int, re.findall(r"\d+", die)[2:4])
    pins = []
    for port, name, pin in numbered:
        register = register_of(name)
        direction = "OUTPUT" if port.endswith("_next") else "INPUT"
        pins.append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + LAYER M2 ( -9 -9 ) ( 9 9 ) + PLACED ( {register['x']} {register['y']} ) N ;")
    out = sys.stdout
    out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {CONE_TOP} ;\n{units}{die}")
    out.writelines(row_lines)
    out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
    out.write(f"BLOCKAGES {len(macros)} ;\n")
    for macro in macros:
        box = (max(0, int(macro["xmin"])), max(0, int(macro["ymin"])), min(width, int(macro["xmax"])),
               min(height, int(macro["ymax"])))
        out.write("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;\n" % box)
    out.write("END BLOCKAGES\nEND DESIGN\n")


if __name__ == "__main__":
    main()
