"""Nets and wiring of a DEF file, for the metal revision's splice and its layer report."""
import collections
import re

WIRING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
CHUNK_OPTIONS = ("SHAPE", "MASK", "STYLE")


def net_statements(text, section):
    """Statements of a NETS or SPECIALNETS section, in order: (name, text) with text from '-' to ';'."""
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\b", text, flags=re.S | re.M)
    if not match:
        return [], None
    body = match.group(2)
    statements = []
    for item in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, flags=re.S | re.M):
        statements.append((item.group(1), item.group(0)))
    if len(statements) != int(match.group(1)):
        raise ValueError(f"{section}: {len(statements)} statements read, the header says {match.group(1)}")
    return statements, match


def via_layers(tech_lef, def_text):
    """Bottom metal, cut and top metal of each via, from the technology LEF and the DEF's own VIAS."""
    lef = open(tech_lef).read()
    types = dict(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", lef, flags=re.M))
    vias = {}

    def ordered(layers):
        cuts = [layer for layer in layers if types.get(layer) == "CUT"]
        metals = [layer for layer in layers if types.get(layer) == "ROUTING"]
        if len(cuts) != 1 or len(set(metals)) != 2:
            return None
        bottom, top = sorted(set(metals), key=list(types).index)
        return bottom, cuts[0], top

    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, flags=re.S | re.M):
        found = ordered(list(dict.fromkeys(re.findall(r"LAYER (\S+)", body))))
        if found:
            vias[name] = found
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, flags=re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), flags=re.S | re.M):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            found = ordered(list(layers.groups()) if layers else list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", body))))
            if found:
                vias[name] = found
    return vias


def wiring(statement, special):
    """Elements of a net's wiring as (layer or via name, kind, key); a via's layer is looked up later."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    elements = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRING_STARTS:
            index += 2
            index = wiring_chunks(tokens, index, special, elements)
        else:
            index += 1
    return elements


def wiring_chunks(tokens, index, special, elements):
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        attributes = []
        if special:
            attributes.append(tokens[index])
            index += 1
        points = []
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in CHUNK_OPTIONS:
                attributes.append(tokens[index + 1] + " " + tokens[index + 2])
                index += 3
            elif token in ("TAPER",):
                attributes.append(token)
                index += 1
            elif token in ("TAPERRULE", "MASK", "STYLE"):
                attributes.append(token + " " + tokens[index + 1])
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = previous[0] if values[0] == "*" else values[0]
                y = previous[1] if values[1] == "*" else values[1]
                previous = (x, y)
                points.append((x, y) + tuple(values[2:]))
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                elements.append((layer, "rect", f"{layer} {' '.join(attributes)} at {previous} rect {' '.join(tokens[index + 2:end])}"))
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                previous = tuple(tokens[index + 2:end])
                index = end + 1
            elif token in ("NEW", ";") or token == "+":
                break
            else:
                # a via at the last point
                elements.append((token, "via", f"{token} at {previous}"))
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
        for start, end in zip(points, points[1:]):
            elements.append((layer, "wire", f"{layer} {' '.join(attributes)} {start} {end}"))
        if len(points) == 1 and not any(kind != "wire" for _, kind, _ in elements[-1:]):
            elements.append((layer, "point", f"{layer} {' '.join(attributes)} {points[0]}"))
        if index < len(tokens) and tokens[index] == "NEW":
            index += 1
            continue
        return index
    return index


def layer_shapes(text, tech_lef):
    """Counter of (layer, section, net, key) over every net, regular and special. A via counts on its cut layer and
    on both metal layers that it joins, as the sign-off command's frozen check counts it."""
    vias = via_layers(tech_lef, text)
    shapes = collections.Counter()
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        statements, _ = net_statements(text, section)
        for name, statement in statements:
            for layer, kind, key in wiring(statement, special):
                if kind == "point":
                    continue
                if kind == "via":
                    if layer not in vias:
                        raise ValueError(f"via {layer} of net {name} has no cut layer")
                    for via_layer in vias[layer]:
                        shapes[(via_layer, section, name, key)] += 1
                else:
                    shapes[(layer, section, name, key)] += 1
    return shapes
