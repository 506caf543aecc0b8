#!/usr/bin/env python3
"""Plan of a logic ECO: which cells of a resynthesized flat netlist a routed database needs so that some of
its registers get the new netlist's next state, for flow/eco/fix_epoch_logic.tcl.

    cone_plan.py DATABASE.v NEW.v 'REGEX' LIBERTY... > plan.txt

REGEX matches the instance names of the registers whose data pins are rewired. In both netlists the fan-in
cone of each such register's data pin runs back through logic cells to the outputs of registers and SRAMs, to
input ports and to constants (the leaves, which both netlists name alike).

Each net of the new cone is simulated with the database's nets on the same random values of the leaves. A new
net that behaves like a database net which stays in any case, or which depends on registers alone, is taken
from the database; the rest of the new cone is copied. Database cells that only the old cones needed, and that
the new cone does not take, are to be removed. Random values do not prove a match: the round's netlist is
proved equal to the RTL afterwards.

Lines of the plan:
    cell NAME MASTER              a cell to copy
    pin CELL PIN REF              its connections
    end REGISTER D REF            the register's new data net
    near CELL NAME                a new cell to place beside a database cell
    remove NAME                   a database cell that the new cone leaves without loads
A port that the database carries in the needed polarity only on the port's own buffer reaches the new cells
through a new buffer beside that one (a port tap), so that the fixed port buffer gains one load, not many. A
database net that registers alone drive and that would gain NET_TAP_LOADS or more loads reaches them through a
buffer of its own among them (a net tap).
where REF is new:NET (a net of the copied cells), db:NET (a database net), port:NAME, reg:INSTANCE:PIN or
const:0 / const:1. The last line gives the counts. The plan fails on a netlist that it cannot read in full.
"""
import gzip
import random
import re
import sys

# On R16 a slot's begin load (begin valid with the command's slot) came out 0 on all of 4,096 patterns, so it
# told nothing and its chain was copied; 16,384 patterns make it true often enough to be found.
PATTERNS = 16384
# Buffer between a port's fixed buffer and the new cells that read the port
PORT_TAP = "BUFx4f_ASAP7_75t_SL"
# Buffer between a heavily loaded register-driven net and the new cells, placed among its loads
NET_TAP = "BUFx6f_ASAP7_75t_SL"
NET_TAP_LOADS = 16


def liberty_cells(files):
    """Function of each output pin, by cell, and the cells that hold state."""
    functions = {}
    sequential = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                direction = None
                continue
            if not (cell and pin):
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line):
                    sequential.add(cell)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match:
                direction = match.group(1)
                if direction == "output":
                    functions[cell].setdefault(pin, None)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and direction == "output":
                functions[cell][pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line):
                sequential.add(cell)
    return functions, sequential


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", text):
        sys.exit(f"cone_plan: cannot read the function {expression}")
    return text


def leaf_values(refs):
    """Random values of the leaves, as one integer of PATTERNS bits each. Bits of a word are drawn in groups of
    four, each group as zero, one, all ones or at random, so that compares of counts and indices (a count of
    one, a slot that is free, a draw that equals another) come true often enough to tell nets apart. An output
    QN carries the complement of its register's value."""
    draw = random.Random(1)
    groups = {}
    for ref in refs:
        kind, rest = ref.split(":", 1)
        name, pin = (rest.rsplit(":", 1) if kind == "reg" else (rest, ""))
        name = register_base(name)
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        word, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        groups.setdefault((word, index // 4), []).append((ref, index % 4, pin == "QN"))
    values = {ref: 0 for ref in refs}
    for pattern in range(PATTERNS):
        for members in groups.values():
            mode = draw.randrange(4)
            nibble = (0, 1, 15, draw.randrange(16))[mode]
            for ref, bit, inverted in members:
                if ((nibble >> bit) & 1) != inverted:
                    values[ref] |= 1 << pattern
    return values


def port_bits(body, direction):
    """Every bit of the ports that a module body declares in one direction, as NAME or NAME[BIT]."""
    bits = set()
    for statement in body.split(";"):
        match = re.match(rf"\s*{direction}\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, flags=re.S)
        if match:
            for name in match.group(4).split(","):
                name = strip_name(name)
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    bits.add(name)
    return bits


def register_base(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]+_$", "", name)


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, functions, sequential):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
        if len(modules) != 1:
            sys.exit(f"cone_plan: {path} holds {len(modules)} modules, not one flat module")
        body = modules[0][2]
        self.inputs = port_bits(body, "input")
        self.outputs = port_bits(body, "output")
        self.aliases = {}
        for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", body):
            self.aliases[strip_name(left)] = strip_name(right)
        self.cells = {}
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", flags=re.S | re.M)
        for master, name, ports in pattern.findall(body):
            if master in ("input", "output", "wire", "assign", "inout", "reg"):
                continue
            pins = {pin: self.resolve(strip_name(net))
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports)}
            if master not in functions:
                if any(pins.values()):
                    sys.exit(f"cone_plan: no Liberty cell for {master} ({strip_name(name)})")
                continue
            self.cells[strip_name(name)] = (master, pins)
        self.functions = functions
        self.sequential = sequential
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in functions[master]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def rename(self, names):
        """Renames cells: names maps old names to new ones."""
        self.cells = {names.get(name, name): entry for name, entry in self.cells.items()}
        self.drivers = {net: (names.get(name, name), pin) for net, (name, pin) in self.drivers.items()}
        self.loads = {net: [(names.get(name, name), pin) for name, pin in loads] for net, loads in self.loads.items()}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf(self, net):
        """Leaf reference of a net, or None if a logic cell drives it."""
        if net in ("1'b0", "1'h0", "0"):
            return "const:0"
        if net in ("1'b1", "1'h1", "1"):
            return "const:1"
        if net in self.drivers:
            name, pin = self.drivers[net]
            if self.cells[name][0] in self.sequential:
                return f"reg:{name}:{pin}"
            return None
        if net in self.inputs:
            return f"port:{net}"
        sys.exit(f"cone_plan: net {net} has no driver, is no input and no constant")

    def cone(self, ends):
        """Logic cells of the cones of the ends' data pins, each after the cells that drive it."""
        order = []
        state = {}
        for end in ends:
            stack = [(self.cells[end][1]["D"], False)]
            while stack:
                net, done = stack.pop()
                if self.leaf(net) is not None:
                    continue
                cell = self.drivers[net][0]
                if done:
                    if state.get(cell) != 2:
                        state[cell] = 2
                        order.append(cell)
                    continue
                if cell in state:
                    continue
                state[cell] = 1
                stack.append((net, True))
                master, pins = self.cells[cell]
                for pin, input_net in pins.items():
                    if pin not in self.functions[master] and input_net:
                        stack.append((input_net, False))
        return order

    def simulate(self, order, values, full):
        """Value of every net of the cone on the patterns; values holds the leaves' and is extended."""
        for cell in order:
            master, pins = self.cells[cell]
            scope = {}
            for pin, net in pins.items():
                if pin in self.functions[master] or not net:
                    continue
                ref = self.leaf(net)
                scope[pin] = values[ref] if ref is not None else values["net:" + net]
            for pin, function in self.functions[master].items():
                if pin not in pins or not pins[pin]:
                    continue
                if function is None:
                    sys.exit(f"cone_plan: output {pin} of {master} has no function")
                values["net:" + pins[pin]] = eval(python_function(function), {}, scope) & full


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    database_path, new_path, regex = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
    functions, sequential = liberty_cells(sys.argv[4:])
    database = Netlist(database_path, functions, sequential)
    new = Netlist(new_path, functions, sequential)

    # Registers pair by name, without the suffix that synthesis gives for their kind ($_DFF_P_, $_SDFFE_PP0P_).
    database_registers = {}
    for name, (master, _) in database.cells.items():
        if master in sequential:
            database_registers[register_base(name)] = name
    new.rename({name: database_registers.get(register_base(name), name)
                for name, (master, _) in new.cells.items() if master in sequential})
    ends = sorted(name for name, (master, _) in new.cells.items() if master in sequential and regex.search(name))
    if not ends:
        sys.exit("cone_plan: no register matches " + regex.pattern)
    for end in ends:
        if end not in database.cells or "D" not in database.cells[end][1] or "D" not in new.cells[end][1]:
            sys.exit(f"cone_plan: register {end} is not in both netlists with a data pin D")
    old_order = database.cone(ends)
    new_order = new.cone(ends)

    # Leaves of both cones, on the same random values
    leaves = set()
    for netlist, order in ((database, old_order), (new, new_order)):
        for cell in order:
            master, pins = netlist.cells[cell]
            for pin, net in pins.items():
                if pin not in functions[master] and net:
                    ref = netlist.leaf(net)
                    if ref is not None:
                        leaves.add(ref)
        for end in ends:
            ref = netlist.leaf(netlist.cells[end][1]["D"])
            if ref is not None:
                leaves.add(ref)
    for ref in leaves:
        if ref.startswith("reg:") and ref.split(":")[1] not in database.cells:
            sys.exit(f"cone_plan: leaf {ref} of the new cone is not in the database")
        if ref.startswith("port:") and ref[5:] not in database.inputs:
            sys.exit(f"cone_plan: leaf {ref} of the new cone is no input of the database")
    full = (1 << PATTERNS) - 1
    values = {"const:0": 0, "const:1": full}
    values.update(leaf_values(sorted(ref for ref in leaves if not ref.startswith("const:"))))
    old_values = dict(values)
    database.simulate(old_order, old_values, full)
    new_values = dict(values)
    new.simulate(new_order, new_values, full)

    # Database cells that the old cones alone need: every load is such a cell or a rewired data pin
    in_old = set(old_order)
    end_set = set(ends)
    dead = set()
    changed = True
    while changed:
        changed = False
        for cell in reversed(old_order):
            if cell in dead:
                continue
            master, pins = database.cells[cell]
            outputs = [net for pin, net in pins.items() if pin in functions[master] and net]
            alive = False
            for net in outputs:
                for load, pin in database.loads.get(net, []):
                    if not ((load in dead) or (load in end_set and pin == "D")):
                        alive = True
                if net in database.outputs:
                    alive = True
            if not alive:
                dead.add(cell)
                changed = True

    # Depth of each net in cells from the leaves
    def depths(netlist, order):
        depth = {}
        for cell in order:
            master, pins = netlist.cells[cell]
            level = 1 + max([depth.get(net, 0) for pin, net in pins.items()
                             if pin not in functions[master] and net], default=0)
            for pin, net in pins.items():
                if pin in functions[master] and net:
                    depth[net] = level
        return depth

    depth = depths(database, old_order)
    new_depth = depths(new, new_order)

    # Any net of the old cones may serve but the old data nets themselves; a net that is always 0 or always 1
    # on the patterns tells nothing.
    old_data = {database.cells[end][1]["D"] for end in ends}
    reusable = {}
    for cell in old_order:
        master, pins = database.cells[cell]
        for pin, net in pins.items():
            if pin in functions[master] and net and net not in old_data:
                signature = old_values["net:" + net]
                if signature not in (0, full):
                    reusable.setdefault(signature, []).append(net)

    def behind_port(net):
        """Whether a port drives the net's driver directly, as it drives the port's buffer."""
        master, pins = database.cells[database.drivers[net][0]]
        return any(pin not in functions[master] and (database.leaf(input_net) or "").startswith("port:")
                   for pin, input_net in pins.items() if input_net)

    def pick(signature, most_depth):
        """The database net for a signature that lies no deeper than the new net: one that stays anyway before
        one to be kept alive, then the one nearest the leaves."""
        names = [net for net in reusable.get(signature, []) if depth[net] <= most_depth]
        if not names:
            return None
        return min(names, key=lambda net: (database.drivers[net][0] in dead, depth[net], net))

    def pick_port(signature):
        """The database net that carries a port: not the port buffer's own output where another net carries
        the port with its polarity, since that buffer's size is fixed and every load slows all of its paths."""
        names = reusable.get(signature, [])
        if not names:
            return None
        return min(names, key=lambda net: (behind_port(net), database.drivers[net][0] in dead, depth[net], net))

    # The copy: from the ends back, each net taken from the database where one behaves alike
    copied = []
    taps = []
    taken = {}
    kept = set()
    refs = {}

    def ref_of(net):
        if net in refs:
            return refs[net]
        leaf = new.leaf(net)
        signature = new_values[leaf] if leaf is not None else new_values["net:" + net]
        # A register's output is taken as it is; a port is taken behind its buffer in the database.
        if leaf is None:
            match = pick(signature, new_depth[net])
        elif leaf.startswith("port:"):
            match = pick_port(signature)
            if match is not None and behind_port(match):
                # The new loads hang on a buffer of their own beside the port's buffer.
                tap = "eco_port_tap_" + re.sub(r"\W", "_", leaf[5:])
                taps.append((tap, match, database.drivers[match][0]))
                refs[net] = "new:" + tap
                return refs[net]
        else:
            match = None
        if match is not None:
            refs[net] = "db:" + match
            taken[match] = net
            kept.add(database.drivers[match][0])
        elif leaf is not None:
            refs[net] = leaf
        else:
            refs[net] = "new:" + net
            cell = new.drivers[net][0]
            if cell not in copied:
                copied.append(cell)
                master, pins = new.cells[cell]
                for pin, input_net in pins.items():
                    if pin not in functions[master] and input_net:
                        ref_of(input_net)
        return refs[net]

    sys.setrecursionlimit(100000)
    end_lines = [f"end {end} D {ref_of(new.cells[end][1]['D'])}" for end in ends]

    # Cells kept alive by a match keep their own inputs alive too.
    revived = set()
    stack = [cell for cell in kept if cell in dead]
    while stack:
        cell = stack.pop()
        if cell in revived:
            continue
        revived.add(cell)
        master, pins = database.cells[cell]
        for pin, net in pins.items():
            if pin not in functions[master] and net and database.leaf(net) is None:
                driver = database.drivers[net][0]
                if driver in dead:
                    stack.append(driver)
    removed = sorted(dead - revived)

    # A database net that registers alone drive and that gains many loads (the core reset reaches every bit of
    # the counters) feeds them through a tap of its own, so that the paths it already carries keep their delay.
    port_driven = {}

    def from_port(net):
        if net not in port_driven:
            leaf = database.leaf(net)
            if leaf is not None:
                port_driven[net] = leaf.startswith("port:")
            else:
                port_driven[net] = False
                master, pins = database.cells[database.drivers[net][0]]
                port_driven[net] = any(from_port(input_net) for pin, input_net in pins.items()
                                       if pin not in functions[master] and input_net)
        return port_driven[net]

    gained = {}
    for cell in copied:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if pin not in functions[master] and net and ref_of(net).startswith("db:"):
                gained[ref_of(net)[3:]] = gained.get(ref_of(net)[3:], 0) + 1
    net_taps = {net: "eco_net_tap_" + re.sub(r"\W", "_", net) for net, count in sorted(gained.items())
                if count >= NET_TAP_LOADS and not from_port(net)}

    lines = []
    for cell in copied:
        master, pins = new.cells[cell]
        lines.append(f"cell {cell} {master}")
        for pin in sorted(pins):
            net = pins[pin]
            if not net:
                continue
            ref = "new:" + net if pin in functions[master] else ref_of(net)
            if ref.startswith("db:") and ref[3:] in net_taps:
                ref = "new:" + net_taps[ref[3:]]
            lines.append(f"pin {cell} {pin} {ref}")
    for tap, source, beside in taps:
        lines += [f"cell {tap} {PORT_TAP}", f"pin {tap} A db:{source}", f"pin {tap} Y new:{tap}", f"near {tap} {beside}"]
    for source, tap in net_taps.items():
        lines += [f"cell {tap} {NET_TAP}", f"pin {tap} A db:{source}", f"pin {tap} Y new:{tap}"]
    lines += end_lines
    lines += [f"remove {cell}" for cell in removed]
    lines.append(f"copied {len(copied)} port_taps {len(taps)} net_taps {len(net_taps)} removed {len(removed)} ends {len(ends)} new_cone {len(new_order)} "
                 f"old_cone {len(old_order)} old_only {len(dead)} taken {len(taken)} revived {len(revived)}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
