"""Input capacitance of some pins in hand-off timing models, one column a model, in fF.

Usage: liberty_pin_caps.py --pins 'REGEX' NAME=MODEL.lib [NAME=MODEL.lib ...]

Every pin of the models whose name matches the regular expression gets a row with its 'capacitance'. A pin that a
model lacks, or that has no capacitance, stops the script with exit 1.
"""

import argparse
import re
import sys

from liberty_arcs import group_end


def pin_caps(path):
    """Each pin's direction and capacitance, read from the pin's own group and not from the groups inside it."""
    text = open(path).read()
    caps = {}
    for match in re.finditer(r'\bpin\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[match.end():group_end(text, match.end() - 1) - 1]
        own = body
        while "{" in own:
            own = re.sub(r"\{[^{}]*\}", "", own)
        cap = re.search(r'^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;', own, re.M)
        direction = re.search(r'^\s*direction\s*:\s*(\w+)\s*;', own, re.M)
        caps[match.group(1)] = (direction.group(1) if direction else None, float(cap.group(1)) if cap else None)
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    columns = []
    for entry in args.models:
        name, _, path = entry.partition("=")
        if not path:
            parser.error(f"{entry}: give NAME=MODEL.lib")
        columns.append((name, pin_caps(path)))
    pins = sorted({pin for _, caps in columns for pin in caps if re.fullmatch(args.pins, pin)})
    if not pins:
        print(f"no pin matches {args.pins}")
        return 1
    status = 0
    print("pin".ljust(20) + "".join(name.rjust(14) for name, _ in columns) + "   (fF)")
    for pin in pins:
        cells = []
        for name, caps in columns:
            direction, cap = caps.get(pin, (None, None))
            if cap is None:
                cells.append("missing".rjust(14))
                status = 1
            else:
                cells.append(f"{cap:14.4f}")
        print(pin.ljust(20) + "".join(cells))
    return status


if __name__ == "__main__":
    sys.exit(main())
