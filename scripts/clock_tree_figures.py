#!/usr/bin/env python3
"""Clock buffers, inverters and clock gates of a routed DEF.

A buffer or inverter counts when its output drives a net that the DEF marks
USE CLOCK; a clock gate counts whatever it drives.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: clock_tree_figures.py NAME DEF")
        return 1
    name, path = sys.argv[1:]
    masters = {}
    drivers = set()
    section = None
    net_text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                net_text.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(net_text)
                    net_text = []
                    if "USE CLOCK" in text:
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                            if pin == "Y":
                                drivers.add(instance)
    if not masters:
        print(f"FAIL  {name}  no components read from {path}")
        return 1
    buffers = sum(1 for instance in drivers if re.match(r"(BUF|INV|HB)", masters.get(instance, "")))
    gates = sum(1 for master in masters.values() if master.startswith("ICG"))
    print(f"note  {name}  {buffers} clock buffers and inverters, {gates} clock gates, in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
