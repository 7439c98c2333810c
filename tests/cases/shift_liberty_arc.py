#!/usr/bin/env python3
"""A copy of a Liberty file with one table of one arc moved by a delay.

usage: shift_liberty_arc.py IN.lib PIN TIMING_TYPE TABLE DELTA OUT.lib
The first timing group of PIN with TIMING_TYPE has every value of its TABLE
(rise_constraint, cell_fall, ...) moved by DELTA in the library's time unit.
"""

import re
import sys


def main():
    if len(sys.argv) != 7:
        print("usage: shift_liberty_arc.py IN.lib PIN TIMING_TYPE TABLE DELTA OUT.lib")
        sys.exit(2)
    source, pin, timing_type, table, delta, target = sys.argv[1:]
    delta = float(delta)
    lines = open(source).read().split("\n")
    state = "pin"
    changed = 0
    for number, line in enumerate(lines):
        if state == "pin" and re.match(rf'^\s*pin\("?{re.escape(pin)}"?\)\s*{{', line):
            state = "timing"
        elif state == "timing" and re.match(rf"^\s*timing_type\s*:\s*{timing_type}\s*;", line):
            state = "table"
        elif state == "timing" and re.match(r"^\s*pin\(", line):
            break
        elif state == "table" and re.match(rf"^\s*{table}\(", line):
            state = "values"
        elif state == "values":
            if "}" in line:
                break
            moved = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: f"{float(value.group(0)) + delta:.2f}", line)
            if moved != line:
                lines[number] = moved
                changed += 1
    if changed == 0:
        print(f"no {table} of {timing_type} on pin {pin} in {source}")
        sys.exit(1)
    open(target, "w").write("\n".join(lines))
    print(f"{pin} {timing_type} {table}: {changed} lines moved by {delta:g}")


if __name__ == "__main__":
    main()
