#!/usr/bin/env python3
"""The cluster's timing view against the routed cluster, port by port.

Reads two tables of scripts/port_timing.tcl for one corner, one from the
routed netlist and one from the view, and fails where the slacks of a port,
check and edge differ by more than 5 ps or 3% of the view's arc, whichever
is larger, where one run has a path that the other lacks, or where the two
tables do not list the same lines.

usage: compare_port_timing.py NAME LAYOUT.tsv VIEW.tsv
"""

import sys

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.03
HEADER = ["port", "check", "edge", "slack_ps", "arc_ps"]


def read_table(name, path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        print(f"FAIL  {name}  cannot read {path}: {error}")
        sys.exit(1)
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            print(f"FAIL  {name}  {path} has no header {' '.join(HEADER)}")
            sys.exit(1)
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"FAIL  {name}  {path}:{number}: a line that is not read: {line.strip()}")
                sys.exit(1)
            port, check, edge, slack, arc = fields
            try:
                if slack == "none" and arc == "none":
                    values = None
                else:
                    values = (float(slack), None if arc == "-" else float(arc))
            except ValueError:
                print(f"FAIL  {name}  {path}:{number}: a line that is not read: {line.strip()}")
                sys.exit(1)
            rows[(port, check, edge)] = values
    if not rows:
        print(f"FAIL  {name}  {path} lists no port")
        sys.exit(1)
    return rows


def main():
    if len(sys.argv) != 4:
        print("usage: compare_port_timing.py NAME LAYOUT.tsv VIEW.tsv")
        sys.exit(2)
    name, layout_path, view_path = sys.argv[1:]
    layout = read_table(name, layout_path)
    view = read_table(name, view_path)

    failures = 0
    missing = sorted(set(layout) ^ set(view))
    for key in missing:
        side = "view" if key in layout else "layout"
        print(f"FAIL  {name}_{key[0]}_{key[1]}_{key[2]}  not in the {side} table")
        failures += 1

    compared = 0
    unconstrained = 0
    worst = {}
    for key in sorted(set(layout) & set(view)):
        port, check, edge = key
        label = f"{name}_{port}_{check}_{edge}"
        routed, modelled = layout[key], view[key]
        if routed is None and modelled is None:
            unconstrained += 1
            continue
        if routed is None or modelled is None:
            side = "layout" if routed is None else "view"
            print(f"FAIL  {label}  no path in the {side}")
            failures += 1
            continue
        if modelled[1] is None:
            print(f"FAIL  {label}  the view table gives no arc")
            failures += 1
            continue
        compared += 1
        difference = modelled[0] - routed[0]
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(modelled[1]))
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, edge, modelled[1], limit)
        if abs(difference) > limit:
            print(f"FAIL  {label}  view slack {modelled[0]:.2f} ps against {routed[0]:.2f} ps routed, "
                  f"{difference:+.2f} ps, limit {limit:.2f} ps (view arc {modelled[1]:.2f} ps)")
            failures += 1

    if compared == 0:
        print(f"FAIL  {name}  no port compared")
        failures += 1
    for check in ("setup", "hold", "max", "min"):
        if check in worst:
            difference, port, edge, arc, limit = worst[check]
            print(f"note  {name}_worst_{check}  {difference:+.2f} ps at {port} {edge} "
                  f"(view arc {arc:.2f} ps, limit {limit:.2f} ps)")
        else:
            print(f"FAIL  {name}_worst_{check}  no {check} arc compared")
            failures += 1
    verdict = "pass" if failures == 0 else "FAIL"
    print(f"{verdict}  {name}  {compared} arcs compared within 5 ps or 3%, {failures} failed, "
          f"{unconstrained} without a path in either run")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
