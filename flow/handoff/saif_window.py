#!/usr/bin/env python3
"""The cluster's activity over the virus window, from the simulator's SAIF files.

The simulator opens its SAIF at the window's start but counts the time
before it into T0 and its duration, and it counts a net that is high at the
start as having toggled once. A second file, opened at the same time and
closed 1 ps later, holds exactly those toggles, which are taken off. Only the
cluster's own subtree is kept, as mma_tb/dut. Instance names get their
brackets escaped, as the timer names them.

usage: saif_window.py WINDOW.saif START.saif START_NS END_NS OUT.saif
"""

import re
import sys

SCOPE = ["virus_window", "bench", "dut"]
ROOT = ["mma_tb", "dut"]
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
NET_OPEN = re.compile(r"^\s*\(NET\s*$")
ENTRY = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE 1ps\)\s*$")
CLOSE = re.compile(r"^\s*\)\s*$")


def fail(message):
    print(f"FAIL  virus_activity  {message}")
    sys.exit(1)


def read_entries(path, handle):
    """Calls handle(kind, stack, line, entry) for every line, with the instance stack."""
    stack = []
    in_net = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            found = INSTANCE.match(line)
            if found:
                stack.append(found.group(1))
                handle("instance", stack, line, None)
            elif NET_OPEN.match(line):
                in_net = True
                handle("net", stack, line, None)
            elif ENTRY.match(line):
                if not in_net:
                    fail(f"{path}:{number}: a net outside a NET list")
                handle("entry", stack, line, ENTRY.match(line))
            elif CLOSE.match(line) and in_net:
                in_net = False
                handle("end_net", stack, line, None)
            elif CLOSE.match(line) and stack:
                handle("end_instance", stack, line, None)
                stack.pop()
            else:
                handle("other", stack, line, None)
    if stack:
        fail(f"{path}: {len(stack)} instances left open")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def in_scope(stack):
    return stack[: len(SCOPE)] == SCOPE


def main():
    if len(sys.argv) != 6:
        fail("usage: saif_window.py WINDOW.saif START.saif START_NS END_NS OUT.saif")
    window_path, start_path, start_ns, end_ns, out_path = sys.argv[1:]
    start_ps = round(float(start_ns) * 1000)
    end_ps = round(float(end_ns) * 1000)
    window_ps = end_ps - start_ps
    if window_ps <= 0:
        fail(f"window from {start_ns} to {end_ns} ns is empty")

    # toggles counted at the opening
    opening = {}
    header = {"duration": None, "timescale": False}

    def take_opening(kind, stack, line, entry):
        if DURATION.match(line):
            header["duration"] = int(DURATION.match(line).group(1))
        if entry and in_scope(stack) and int(entry.group(7)):
            opening["/".join(stack) + "/" + entry.group(1)] = int(entry.group(7))

    read_entries(start_path, take_opening)
    if header["duration"] != start_ps + 1:
        fail(f"{start_path}: duration {header['duration']} ps, not 1 ps past the window's start {start_ps} ps")

    counts = {"nets": 0, "toggles": 0, "opening": 0, "instances": 0}
    header = {"duration": None, "timescale": False}
    out = open(out_path, "w")
    out.write(f"// virus window of the bench's run +test=virus +seed=4 on the final netlists\n")
    out.write(f"// window_start_ns {float(start_ns):.1f}\n")
    out.write(f"// window_end_ns {float(end_ns):.1f}\n")
    out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
    out.write("(DIVIDER / )\n(TIMESCALE 1ps)\n")
    out.write(f"(DURATION {window_ps})\n")
    out.write(f" (INSTANCE {ROOT[0]}\n")

    def write_window(kind, stack, line, entry):
        if DURATION.match(line):
            header["duration"] = int(DURATION.match(line).group(1))
            return
        if TIMESCALE.match(line):
            header["timescale"] = True
            return
        if not in_scope(stack):
            return
        indent = " " * (len(stack) - len(SCOPE) + 2)
        if kind == "instance":
            name = ROOT[1] if len(stack) == len(SCOPE) else escaped(stack[-1])
            out.write(f"{indent}(INSTANCE {name}\n")
            counts["instances"] += 1
        elif kind == "net":
            out.write(f"{indent} (NET\n")
        elif kind == "end_net":
            out.write(f"{indent} )\n")
        elif kind == "end_instance":
            out.write(f"{indent})\n")
        elif kind == "entry":
            name, t0, t1, tz, tx, tb, tc = entry.groups()
            t0, t1, tz, tx, tc = int(t0) - start_ps, int(t1), int(tz), int(tx), int(tc)
            at_opening = opening.get("/".join(stack) + "/" + name, 0)
            tc -= at_opening
            if t0 < 0 or tc < 0 or t0 + t1 + tz + tx != window_ps:
                fail(f"{'/'.join(stack)}/{name}: T0 {t0} T1 {t1} TZ {tz} TX {tx} TC {tc} do not fit {window_ps} ps")
            counts["nets"] += 1
            counts["toggles"] += tc
            counts["opening"] += at_opening
            out.write(f"{indent}  ({name} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
        elif line.strip():
            fail(f"{window_path}: a line that is not read: {line.strip()}")

    read_entries(window_path, write_window)
    out.write(" )\n)\n")
    out.close()

    if header["duration"] != end_ps:
        fail(f"{window_path}: duration {header['duration']} ps, not the window's end {end_ps} ps")
    if not header["timescale"]:
        fail(f"{window_path}: no timescale of 1 ps")
    if counts["instances"] == 0 or counts["nets"] == 0:
        fail(f"{window_path}: nothing under {'/'.join(SCOPE)}")
    print(f"virus_activity  {counts['nets']} nets in {counts['instances']} instances over {window_ps} ps, "
          f"{counts['toggles']} toggles, {counts['opening']} taken off at the opening")


if __name__ == "__main__":
    main()
