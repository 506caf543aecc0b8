"""Copy of a timing model with one port's arc made worse by a number of ps, for the arc table's failing twin.

setup and hold: every rise and fall constraint of the pin's setup_rising or hold_rising groups grows by PS.
clock_to_out_max: every cell_rise and cell_fall of its latest rising_edge groups (without sdf_cond) grows by PS.
clock_to_out_min: every cell_rise and cell_fall of its earliest groups (with sdf_cond) shrinks by PS.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_arcs import group_end  # noqa: E402


def shift_values(block, tables, delta):
    """The block with every value of the named tables moved by delta."""
    def shift_table(match):
        start = match.end() - 1
        end = group_end(block, start)
        # Only the numbers of values(...): the word itself holds no digit, and the indices stay.
        body = re.sub(r'values\s*\((.*?)\)\s*;',
                      lambda values: re.sub(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?",
                                            lambda number: "%.4f" % (float(number.group(0)) + delta),
                                            values.group(0)),
                      block[start:end], flags=re.S)
        return match.group(0)[:-1] + body, end

    out = []
    position = 0
    count = 0
    for match in re.finditer(r"(%s)\(\w+\)\s*\{" % "|".join(tables), block):
        if match.start() < position:
            continue
        out.append(block[position:match.start()])
        text, position = shift_table(match)
        out.append(text)
        count += 1
    out.append(block[position:])
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty")
    parser.add_argument("port")
    parser.add_argument("kind", choices=("setup", "hold", "clock_to_out_max", "clock_to_out_min"))
    parser.add_argument("ps", type=float)
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.liberty) as liberty:
        text = liberty.read()
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(options.port), text)
    if not match:
        sys.exit("pin %s is not in %s" % (options.port, options.liberty))
    pin_start = match.end() - 1
    pin_end = group_end(text, pin_start)
    body = text[pin_start:pin_end]

    if options.kind in ("setup", "hold"):
        wanted = options.kind + "_rising"
        tables, delta = ("rise_constraint", "fall_constraint"), options.ps
    else:
        wanted = "rising_edge"
        tables = ("cell_rise", "cell_fall")
        delta = options.ps if options.kind == "clock_to_out_max" else -options.ps

    out = []
    position = 0
    changed = 0
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        start = timing.end() - 1
        end = group_end(body, start)
        block = body[start:end]
        if not re.search(r"timing_type\s*:\s*\"?%s\"?\s*;" % wanted, block):
            continue
        if options.kind.startswith("clock_to_out") and ("sdf_cond" in block) != (options.kind == "clock_to_out_min"):
            continue
        new_block, count = shift_values(block, tables, delta)
        out.append(body[position:start])
        out.append(new_block)
        position = end
        changed += count
    out.append(body[position:])
    if not changed:
        sys.exit("pin %s has no %s table to change" % (options.port, options.kind))

    with open(options.output, "w") as copy:
        copy.write(text[:pin_start] + "".join(out) + text[pin_end:])
    print("%s: %s %s moved by %+.1f ps in %d tables" % (options.output, options.port, options.kind, delta, changed))


if __name__ == "__main__":
    main()
