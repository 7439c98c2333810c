#!/usr/bin/env python3
"""Generates the tables of synthesized cells by unit in the plan (section Size).

usage: cells_by_unit.py [--expand UNIT]... [--groups N] NETLIST RTL_DIR LIBERTY...

Flip-flops, clock gates and SRAMs keep their hierarchical names through
synthesis, so each goes to the unit that its name gives: the first
instance of its path, or the second within a unit named by --expand where
that instance holds registers. The other cells have generated names. Each
goes to the unit that most of the cells it drives belong to, worked back
from the registers and SRAMs, and a cell that drives only ports or hardened
blocks goes to the unit that most of its inputs come from.
"""

import collections
import glob
import gzip
import os
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# pin directions of every cell, from Liberty
def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found.group(1))
    return directions


# the instances of every module of the RTL
def read_modules(folder):
    modules = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.sv"))):
        with open(path) as stream:
            text = stream.read()
        for body in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            instances = modules.setdefault(body.group(1), {})
            for found in re.finditer(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(u_\w+)\s*\(", body.group(2), re.M):
                instances[found.group(2)] = found.group(1)
    return modules


# the module of an instance path, walked down from the top
def module_of(path, top, modules):
    module = top
    for part in path.split("."):
        if part.startswith("u_"):
            module = modules.get(module, {}).get(part, "?")
    return module


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


# cells of the netlist: name, cell type and (pin, nets) pairs
def read_netlist(path):
    cells = []
    with open(path) as stream:
        text = stream.read()
    if text.count("endmodule") != 1:
        raise SystemExit(f"cells_by_unit: {path} must hold exactly one module")
    top = re.search(r"module\s+(\w+)", text).group(1)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    for statement in (part.strip() for part in body.split(";")):
        if not statement or re.match(r"(input|output|inout|wire)\s", statement):
            continue
        found = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise SystemExit(f"cells_by_unit: unparsed statement: {statement[:120]}")
        cell_type, name, connections = found.groups()
        pins = [(pin.group(1), split_connection(pin.group(2)))
                for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections)]
        if not pins and connections.strip():
            raise SystemExit(f"cells_by_unit: no pins read on {name}")
        cells.append((name.lstrip("\\"), cell_type, pins))
    return top, cells


def collapse(path):
    return re.sub(r"\[\d+\]", "[N]", path)


# the instance path of a named cell, down to its first instance, or its
# second in a unit to expand
def instance_of(name, expand):
    parts = re.split(r"\.(?![^\[]*\])", re.sub(r"\$.*$", "", name))
    path = "top"
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            if path != "top":
                return ".".join(parts[:index + 1]), path
            path = ".".join(parts[:index + 1])
            if collapse(path) not in expand:
                return path, path
    return path, path


def kind_of(cell_type, blocks):
    if cell_type in blocks:
        return "block"
    if not re.search(r"_ASAP7_75t_[LRS]$", cell_type):
        return "macro"
    if cell_type.startswith(("DFF", "SDF")):
        return "flop"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith(("BUF", "TIE")):
        return "buffer"
    return "logic"


def majority(found):
    counts = collections.Counter(unit for unit in found if unit)
    if not counts:
        return None
    best = max(counts.values())
    return sorted(unit for unit, count in counts.items() if count == best)[0]


def main(argv):
    groups_shown = 12
    expand = set()
    while len(argv) > 2 and argv[1] in ("--groups", "--expand"):
        if argv[1] == "--groups":
            groups_shown = int(argv[2])
        else:
            expand.add(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) < 4:
        raise SystemExit("usage: cells_by_unit.py [--expand UNIT]... [--groups N] NETLIST RTL_DIR LIBERTY...")
    netlist, rtl_folder, liberty = argv[1], argv[2], argv[3:]

    directions = read_directions(liberty)
    modules = read_modules(rtl_folder)
    blocks = set(modules)
    top, cells = read_netlist(netlist)
    kinds = [kind_of(cell_type, blocks) for _, cell_type, _ in cells]

    # drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for index, (name, cell_type, pins) in enumerate(cells):
        if cell_type not in directions:
            raise SystemExit(f"cells_by_unit: no Liberty cell {cell_type} for {name}")
        for pin, nets in pins:
            direction = directions[cell_type].get(pin)
            if direction is None:
                raise SystemExit(f"cells_by_unit: {cell_type} has no pin {pin}")
            for net in nets:
                if re.match(r"\d+'[bh]", net):
                    continue
                if direction == "output":
                    driver[net] = index
                    outputs_of[index].append(net)
                else:
                    loads[net].append(index)
                    inputs_of[index].append(net)

    # named cells by their names; an instance of an expanded unit that holds
    # no register (a clock gate or SRAM wrapper) stays with its parent
    found = [instance_of(name, expand) if kind in ("flop", "gate", "macro") else (None, None)
             for (name, _, _), kind in zip(cells, kinds)]
    holding = {collapse(path) for (path, _), kind in zip(found, kinds) if kind == "flop"}
    instances = [path if path is None or collapse(path) in holding else parent for path, parent in found]
    units = [collapse(path) if path else None for path in instances]

    # unnamed cells by the cells they drive, from the registers and SRAMs backwards
    done = set()
    for start in range(len(cells)):
        if units[start] is not None or kinds[start] == "block" or start in done:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in done:
                continue
            if expanded:
                sinks = [load for net in outputs_of[index] for load in loads[net]]
                units[index] = majority(units[load] for load in sinks if kinds[load] != "block")
                done.add(index)
                continue
            stack.append((index, True))
            for net in outputs_of[index]:
                for load in loads[net]:
                    if units[load] is None and kinds[load] != "block" and load not in done:
                        stack.append((load, False))

    # cells that drive only ports or hardened blocks, by their inputs
    changed = True
    while changed:
        changed = False
        for index in range(len(cells)):
            if units[index] is None and kinds[index] != "block":
                sources = [driver[net] for net in inputs_of[index] if net in driver]
                found = majority(units[source] for source in sources if kinds[source] != "block")
                if found:
                    units[index] = found
                    changed = True
    for index in range(len(cells)):
        if units[index] is None and kinds[index] != "block":
            units[index] = "top"

    # counts
    counts = collections.defaultdict(collections.Counter)
    register_groups = collections.Counter()
    copies = collections.defaultdict(set)
    not_counted = collections.Counter()
    for (name, cell_type, _), kind, unit, path in zip(cells, kinds, units, instances):
        if path:
            copies[unit].add(path)
        if kind in ("block", "macro"):
            not_counted[cell_type] += 1
            continue
        counts[unit][kind] += 1
        if kind == "flop":
            register = collapse(re.sub(r"\$.*$", "", name))
            register_groups[(unit, register[len(unit) + 1:] if unit != "top" else register)] += 1
    logic = {unit: count["flop"] + count["gate"] + count["logic"] for unit, count in counts.items()}
    logic_total = sum(logic.values())
    flops = sum(count["flop"] for count in counts.values())
    buffers = sum(count["buffer"] for count in counts.values())

    # table by unit
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("unit", "module", "flops", "other cells", "logic cells", "share"):
        print(f"   {'*' if heading == 'unit' else ' '} - {heading}")
    for unit in sorted((unit for unit in logic if logic[unit]), key=lambda unit: (-logic[unit], unit)):
        module = "(top level)" if unit == "top" else module_of(unit, top, modules)
        if len(copies[unit]) > 1:
            module = f"{module} x {len(copies[unit])}"
        print(f"   * - ``{unit}``")
        print(f"     - {module}")
        print(f"     - {counts[unit]['flop']:,}")
        print(f"     - {logic[unit] - counts[unit]['flop']:,}")
        print(f"     - {logic[unit]:,}")
        print(f"     - {100.0 * logic[unit] / logic_total:.1f}%")
    print("   * - all")
    print("     -")
    print(f"     - {flops:,}")
    print(f"     - {logic_total - flops:,}")
    print(f"     - {logic_total:,}")
    print("     - 100%")
    print()
    blocks_text = ", ".join(f"{count} {cell_type}" for cell_type, count in sorted(not_counted.items()))
    print(f"Not counted: {buffers} buffers and ties, and {blocks_text}.")
    print()

    # largest registers
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - register")
    print("     - flops")
    shown = register_groups.most_common(groups_shown)
    for (unit, register), count in shown:
        print(f"   * - ``{unit}``")
        print(f"     - ``{register}``")
        print(f"     - {count:,}")
    print("   * - the other registers")
    print("     -")
    print(f"     - {flops - sum(count for _, count in shown):,}")


if __name__ == "__main__":
    main(sys.argv)
