#!/usr/bin/env python3
"""Router violations left on the routed nets of the metal revision's scratch session.

    route_report.py ROUTE_DRC.rpt ROUTED_NETS.txt

The scratch session also reports the held wires among themselves, such as clock wires widened for their rule,
which the final check on the database sees as they are; those are counted apart. The report fails on a
violation that involves a routed net, or when the violation report is missing.
"""
import re
import sys


def main():
    report, routed_path = sys.argv[1], sys.argv[2]
    nets = set(open(routed_path).read().split())
    own = 0
    other = 0
    for block in re.split(r"(?m)^(?=violation type:)", open(report).read()):
        if not block.strip():
            continue
        if set(re.findall(r"net:(\S+)", block)) & nets:
            own += 1
        else:
            other += 1
    print(f"route: {len(nets)} nets routed, {own} violations on them, {other} among held wires alone")
    if own:
        print("FAIL route: violations left on routed nets")
        sys.exit(1)


if __name__ == "__main__":
    main()
