#!/usr/bin/env python3
"""Report of a raised clock's diagnosis from the files that flow/eco/diagnose.tcl writes in its folder.

Usage: diagnose_report.py FOLDER PERIOD_PS

Prints the timing of every session, the failing setup ends of the slow functional session by class, and
for each hold delay cell on a failing path the hold that it serves: the session where its hold slack is
least, that slack, and the slack less the cell's own delay. A missing or unreadable file fails the report.
"""

import sys
from pathlib import Path

SESSIONS = ["func_slow", "func_typical", "func_fast", "shift_slow", "shift_typical", "shift_fast"]
CLASSES = ["tag_sram", "data_sram", "port", "register"]


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    return [line.split("\t") for line in lines]


def session_timing(folder, session):
    report = folder / f"{session}.rpt"
    if not report.is_file():
        fail(f"{report} is missing")
    for line in report.read_text().splitlines():
        words = line.split()
        if words[:1] == ["corner"] and "setup_wns_ps" in words:
            figures = dict(zip(words[::2], words[1::2]))
            return [float(figures[key]) for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")]
    fail(f"{report} gives no timing line")


def main():
    if len(sys.argv) != 3:
        fail("usage: diagnose_report.py FOLDER PERIOD_PS")
    folder = Path(sys.argv[1])
    period = sys.argv[2]
    print(f"Diagnosis at {period} ps, from flat timing of the frozen database's hand-off netlist and SPEF")
    print("(written by flow/eco/diagnose_report.py, make eco-diagnose)")
    print()
    print(f"{'session':<15}{'setup WNS':>11}{'setup TNS':>12}{'hold WNS':>10}{'hold TNS':>10}  (ps)")
    for session in SESSIONS:
        setup_wns, setup_tns, hold_wns, hold_tns = session_timing(folder, session)
        print(f"{session:<15}{setup_wns:>11.1f}{setup_tns:>12.1f}{hold_wns:>10.1f}{hold_tns:>10.1f}")

    ends = rows(folder / "setup_ends.tsv")
    with_cells = {name: 0 for name in CLASSES}
    for end in ends:
        if len(end) < 4 or end[0] not in with_cells:
            fail(f"setup_ends.tsv: line not understood: {end}")
        if len(end) > 4 and end[4]:
            with_cells[end[0]] += 1
    print()
    print("Failing setup ends at the slow corner, functional mode, by class")
    print(f"{'class':<12}{'ends':>6}{'WNS ps':>9}{'TNS ps':>10}{'with a delay cell':>19}")
    seen = 0
    for name, count, wns, tns in rows(folder / "classes.tsv"):
        seen += int(count)
        print(f"{name:<12}{int(count):>6}{float(wns):>9.1f}{float(tns):>10.1f}{with_cells[name]:>19}")
    if seen != len(ends):
        fail(f"classes count {seen} ends, the list {len(ends)}")

    cells = rows(folder / "delay_cells.tsv")
    holds = {}
    for session in SESSIONS:
        for line in rows(folder / f"hold_{session}.tsv"):
            if len(line) != 5 or line[1] == "-":
                fail(f"hold_{session}.tsv: no hold path through {line[0]}")
            holds.setdefault(line[0], []).append((float(line[1]), float(line[2]), float(line[3]), session, line[4]))
    print()
    print(f"Hold delay cells on failing paths: {len(cells)}")
    print("instance, cell, class, worst setup slack through it, its delay, output slew and load at SS, then the")
    print("session of least hold slack through it, that slack, and the slack without the cell (least over sessions)")
    free = 0
    for name, kind, setup, cell, delay, slew, load, wire, end in sorted(cells, key=lambda c: float(c[2])):
        if name not in holds or len(holds[name]) != len(SESSIONS):
            fail(f"{name} is not timed for hold in every session")
        slack, _, _, session, hold_end = min(holds[name])
        without = min(entry[2] for entry in holds[name])
        free += without >= 0
        print(f"{name} {cell} {kind} setup {float(setup):.1f} delay {float(delay):.1f} slew {float(slew):.1f} "
              f"load {float(load):.2f} | hold {session} {slack:.1f}, without {without:.1f} at {hold_end}")
    print(f"cells whose ends would keep hold in every session without them: {free} of {len(cells)}")


if __name__ == "__main__":
    main()
