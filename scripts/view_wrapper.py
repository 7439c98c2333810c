#!/usr/bin/env python3
"""A netlist that holds one instance of a block's timing view, with the
block's own ports, taken from the port declarations of its netlist.

usage: view_wrapper.py NETLIST.v MODULE WRAPPER.v
"""

import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def main():
    if len(sys.argv) != 4:
        print("usage: view_wrapper.py NETLIST.v MODULE WRAPPER.v")
        sys.exit(2)
    netlist, module, wrapper = sys.argv[1:]
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"^\s*module\s+{module}\b", line):
                inside = True
                continue
            if not inside:
                continue
            found = DECLARATION.match(line)
            if found:
                ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
            elif ports and line.strip() and not line.lstrip().startswith("//"):
                break
    if not ports:
        print(f"FAIL  view_wrapper  no port declarations of {module} in {netlist}")
        sys.exit(1)
    with open(wrapper, "w") as out:
        out.write(f"module {module}_view ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  {module} u_view (\n")
        out.write(",\n".join(f"    .{name}({name})" for _, _, name in ports))
        out.write("\n  );\nendmodule\n")
    print(f"view_wrapper  {len(ports)} ports of {module}")


if __name__ == "__main__":
    main()
