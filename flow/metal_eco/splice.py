#!/usr/bin/env python3
"""The nets that a scratch session routed, spliced into the patched DEF.

    splice.py PATCHED.def SCRATCH.def ROUTED_NETS.txt > SPLICED.def

Each routed net's statement in the patched DEF is replaced by its statement in the scratch session's DEF, where
only those nets are regular nets. Every other line of the patched DEF stays as it is. The splice fails when
a routed net is missing from either file, has other pins in the two, or when the scratch DEF has another regular
net.
"""
import re
import sys

import def_wires


def connections(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    patched_path, scratch_path, changed_path = sys.argv[1:4]
    patched = open(patched_path).read()
    scratch = open(scratch_path).read()
    changed = {line.split()[0] for line in open(changed_path) if line.strip()}

    # Held nets stand in the scratch DEF's NETS too, with their pins but without regular wiring.
    routed = dict(def_wires.net_statements(scratch, "NETS")[0])
    extra = sorted(name for name, statement in routed.items() if name not in changed and "+ ROUTED" in statement)
    if extra:
        sys.exit(f"splice: the scratch DEF routes nets that did not change: {' '.join(extra[:5])}")
    statements, match = def_wires.net_statements(patched, "NETS")
    names = {name for name, _ in statements}
    for name in sorted(changed):
        if name not in routed or name not in names:
            sys.exit(f"splice: changed net {name} is missing from the {'scratch' if name not in routed else 'patched'} DEF")
    body = []
    replaced = 0
    for name, statement in statements:
        if name in changed:
            if connections(statement) != connections(routed[name]):
                sys.exit(f"splice: net {name} has other pins in the scratch DEF")
            if "+ ROUTED" not in routed[name]:
                sys.exit(f"splice: net {name} has no wiring in the scratch DEF")
            statement = routed[name]
            replaced += 1
        body.append(statement)
    start, end = match.span(2)
    sys.stdout.write(patched[:start] + "\n".join(body) + "\n" + patched[end:])
    print(f"splice: {replaced} nets replaced", file=sys.stderr)


if __name__ == "__main__":
    sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
    main()
