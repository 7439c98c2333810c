#!/usr/bin/env python3
"""The netlist that a functional ECO takes a routed block to.

usage: eco_target.py ROUTED.v OLD_SYNTH.v NEW_SYNTH.v TARGET.v REPORT LEF...

ROUTED.v is the block's final netlist, with its scan chains, clock tree and
repair buffers. OLD_SYNTH.v and NEW_SYNTH.v are the synthesized netlists of
the frozen and the patched RTL. An endpoint (a data input of a register or
block, or an output port) has changed when its fan-in reaches other
registers, blocks or ports in the new netlist than in the old one, or when
it is new. Only the changed endpoints' fan-in cones are copied from
NEW_SYNTH.v into ROUTED.v, as new cells; everything else stays as routed,
so that the change touches nothing that the patch leaves alone. Registers
that the patch removes leave their chains, which close over them. New
registers stay plain flops, to be stitched once they are placed.

The cones end at registers, blocks, ports and tie cells, whose routed nets
the copies read. Synthesis restructures the whole block between the two
RTL versions, so cones are compared by what they reach, not gate by gate.
"""

import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")
PREFIX = "md_"


def plain(token):
    return token[1:].strip() if token.startswith("\\") else token


def escape(name, buses=frozenset()):
    """a net as written: a bit of a declared bus, a plain name, or escaped"""
    if name in buses or re.fullmatch(r"[A-Za-z_][\w$]*|\d+'b[01]", name):
        return name
    return "\\" + name + " "


def statements(text):
    """each statement's tokens and its span in the text"""
    current = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if start is None:
            start = match.start()
        if token == ";":
            yield current, start, match.end()
            current = []
            start = None
        else:
            current.append(token)


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        self.cells = {}
        self.spans = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.buses = set()
        body = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), self.text)
        for tokens, start, end in statements(body):
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output"):
                self.declare(tokens)
                continue
            if head == "wire" and len(tokens) > 1 and tokens[1].startswith("["):
                high, low = map(int, tokens[1][1:-1].split(":"))
                for token in tokens[2:]:
                    if token != ",":
                        self.buses.update(f"{plain(token)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                continue
            if head == "assign":
                self.assigns.append(tokens)
                continue
            if head in ("module", "wire", "endmodule", "inout") or len(tokens) < 3 or tokens[2] != "(":
                continue
            name = plain(tokens[1])
            self.cells[name] = (tokens[0], self.connections(tokens))
            self.spans[name] = (start, end)
        if self.assigns:
            raise SystemExit(f"eco_target: {path} holds assign statements, which are not read")

    def declare(self, tokens):
        ports = self.inputs if tokens[0] == "input" else self.outputs
        width = None
        for token in tokens[1:]:
            if token.startswith("["):
                width = token
            elif token == ",":
                continue
            elif token not in ("wire",):
                name = plain(token)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append(f"{name}[{bit}]")
                        self.buses.add(f"{name}[{bit}]")
                else:
                    ports.append(name)

    @staticmethod
    def connections(tokens):
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and tokens[index + 2] == "(":
                close = index + 3
                net = []
                while tokens[close] != ")":
                    net.append(tokens[close])
                    close += 1
                pin = tokens[index + 1]
                if net and net[0] == "{":
                    elements = []
                    for token in net[1:-1]:
                        if token == ",":
                            continue
                        if token.startswith("[") and elements:
                            elements[-1] += token
                        else:
                            elements.append(plain(token))
                    for position, element in enumerate(elements):
                        pins[f"{pin}[{len(elements) - 1 - position}]"] = element
                else:
                    name = ""
                    for token in net:
                        name += token if token.startswith("[") else plain(token)
                    pins[pin] = name
                index = close + 1
            else:
                index += 1
        return pins


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def is_storage(cell):
    """registers, clock gates and blocks end cones"""
    return re.match(r"(DFF|SDF|ICG|DHL|DLL|ASYNC)", cell) is not None or "ASAP7" not in cell


def is_clock_pin(pin):
    return pin in ("CLK", "clk")


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        for name, (cell, pins) in netlist.cells.items():
            if cell not in directions:
                raise SystemExit(f"eco_target: no LEF gives the pins of {cell}")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_target: {cell} has no pin {pin} in its LEF")
                if direction == "OUTPUT" and net:
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.inputs = set(netlist.inputs)

    def leaf(self, net):
        """the start of a net's cone, or None for a gate's output"""
        if re.fullmatch(r"\d+'b[01]", net):
            return f"constant {net}"
        if net in self.inputs:
            return f"port {net}"
        if net not in self.driver:
            raise SystemExit(f"eco_target: nothing drives {net}")
        name, pin = self.driver[net]
        cell = self.netlist.cells[name][0]
        if is_storage(cell):
            return f"cell {name} {pin}"
        if cell.startswith("TIE"):
            return f"tie {cell[:5]}"
        return None

    def gate_inputs(self, name):
        cell, pins = self.netlist.cells[name]
        return [net for pin, net in sorted(pins.items()) if self.directions[cell][pin] == "INPUT" and net]

    def endpoints(self):
        """every data input of a register or block, and every output port"""
        found = {}
        for name, (cell, pins) in self.netlist.cells.items():
            if not is_storage(cell):
                continue
            for pin, net in pins.items():
                if self.directions[cell][pin] == "INPUT" and not is_clock_pin(pin) and pin not in ("SE", "SI") and net:
                    found[f"{name} {pin}"] = net
        for port in self.netlist.outputs:
            found[f"port {port}"] = port
        return found

    def supports(self, nets):
        """what each net's cone reaches"""
        memo = {}
        for start in nets:
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo:
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    memo[net] = frozenset([leaf])
                    continue
                name = self.driver[net][0]
                inputs = self.gate_inputs(name)
                if not expanded:
                    stack.append((net, True))
                    stack.extend((input_net, False) for input_net in inputs if input_net not in memo)
                else:
                    memo[net] = frozenset().union(*(memo[input_net] for input_net in inputs))
        return memo


def main():
    routed_path, old_path, new_path, target_path, report_path = sys.argv[1:6]
    directions = read_directions(sys.argv[6:])
    routed = Netlist(routed_path)
    old = Graph(Netlist(old_path), directions)
    new = Graph(Netlist(new_path), directions)
    routed_graph = Graph(routed, directions)

    # changed endpoints: other reach, or new
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_support = old.supports(old_ends.values())
    new_support = new.supports(new_ends.values())
    changed = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends or new_support[net] != old_support[old_ends[key]]:
            changed.append(key)
    new_registers = sorted(name for name, (cell, _) in new.netlist.cells.items()
                           if is_storage(cell) and name not in routed.cells)
    removed = sorted(name for name, (cell, _) in routed.cells.items()
                     if is_storage(cell) and cell.startswith(("SDF", "DFF")) and name not in new.netlist.cells
                     and name in old.netlist.cells)

    # routed nets that the copies read
    def routed_net(leaf):
        kind, *rest = leaf.split(" ")
        if kind in ("port", "constant"):
            return rest[0]
        name, pin = rest
        if name in new_registers:
            return PREFIX + new.netlist.cells[name][1][pin]
        if name not in routed.cells:
            raise SystemExit(f"eco_target: the cones read {name}, which the routed netlist lacks")
        return routed.cells[name][1][pin]

    # copy the changed cones
    copies = {}
    ties = {}
    added_lines = []
    wires = set()

    def copy_net(net):
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf.startswith("tie "):
                cell = new.netlist.cells[new.driver[net][0]][0]
                if cell not in ties:
                    tie_net = f"{PREFIX}tie_{len(ties)}"
                    pin = next(pin for pin, direction in directions[cell].items() if direction == "OUTPUT")
                    added_lines.append(f"  {cell} {PREFIX}tie_cell_{len(ties)} (.{pin}({tie_net}));\n")
                    wires.add(tie_net)
                    ties[cell] = tie_net
                return ties[cell]
            return routed_net(leaf)
        name = new.driver[net][0]
        if name not in copies:
            copies[name] = None
            cell, pins = new.netlist.cells[name]
            mapped = {}
            for pin, pin_net in pins.items():
                if not pin_net:
                    continue
                if directions[cell][pin] == "OUTPUT":
                    mapped[pin] = PREFIX + pin_net
                    wires.add(PREFIX + pin_net)
                else:
                    mapped[pin] = copy_net(pin_net)
            copies[name] = (cell, mapped)
        return PREFIX + net

    edits = {}
    for key in changed:
        owner, pin = key.rsplit(" ", 1) if not key.startswith("port ") else (key, None)
        if owner.startswith("port "):
            raise SystemExit(f"eco_target: output {owner} changed, which this script does not rewire")
        source = copy_net(new_ends[key])
        if owner in new_registers:
            continue
        if owner not in routed.cells:
            raise SystemExit(f"eco_target: changed endpoint {key} is not in the routed netlist")
        edits.setdefault(owner, {})[pin] = source

    # new registers as synthesized, reading the copies
    for name in new_registers:
        cell, pins = new.netlist.cells[name]
        mapped = {}
        for pin, net in pins.items():
            if directions[cell][pin] == "OUTPUT":
                mapped[pin] = PREFIX + net
                wires.add(PREFIX + net)
            elif is_clock_pin(pin):
                if net not in new.inputs:
                    raise SystemExit(f"eco_target: new register {name} is clocked by {net}, not by a port")
                mapped[pin] = net
            else:
                mapped[pin] = copy_net(net)
        copies[name] = (cell, mapped)

    # a removed register's successor in its chain takes its scan input
    def scan_load(net):
        loads = [(name, pin) for name, (cell, pins) in routed.cells.items() for pin, pin_net in pins.items()
                 if pin_net == net and pin == "SI"]
        return loads

    for name in removed:
        cell, pins = routed.cells[name]
        loads = scan_load(pins["QN"])
        if len(loads) != 1:
            raise SystemExit(f"eco_target: removed register {name} feeds {len(loads)} scan inputs directly")
        successor = loads[0][0]
        edits.setdefault(successor, {})["SI"] = pins["SI"]

    # the target: the routed netlist with the edits, the removals and the copies
    text = routed.text
    pieces = []
    position = 0
    for name, (start, end) in sorted(routed.spans.items(), key=lambda item: item[1][0]):
        if name not in edits and name not in removed:
            continue
        pieces.append(text[position:start])
        if name in edits:
            statement = text[start:end]
            for pin, net in edits[name].items():
                statement, count = re.subn(r"\.(" + pin + r")\s*\(\s*[^)]*\)", lambda m: f".{m.group(1)}({escape(net, routed.buses)})", statement)
                if count != 1:
                    raise SystemExit(f"eco_target: pin {pin} of {name} not found once")
            pieces.append(statement)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    lines = [f"  wire {escape(net)};\n" for net in sorted(wires)]
    for name, (cell, mapped) in sorted(copies.items()):
        connections = ", ".join(f".{pin}({escape(net, routed.buses)})" for pin, net in sorted(mapped.items()))
        lines.append(f"  {cell} {escape(PREFIX + name if name not in new_registers else name)} ({connections});\n")
    match = re.search(r"\bendmodule\s*$", text)
    if not match:
        raise SystemExit("eco_target: no endmodule at the end of the routed netlist")
    text = text[:match.start()] + "".join(lines) + "".join(added_lines) + "endmodule\n"
    with open(target_path, "w") as stream:
        stream.write(text)

    with open(report_path, "w") as stream:
        stream.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            stream.write(f"changed {key}\n")
        stream.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            stream.write(f"new {name}\n")
        stream.write(f"removed registers {len(removed)}\n")
        for name in removed:
            stream.write(f"removed {name}\n")
        stream.write(f"copied cells {len(copies)}\n")
    print(f"eco_target: {len(changed)} changed endpoints, {len(new_registers)} new and {len(removed)} removed "
          f"registers, {len(copies)} cells copied")


if __name__ == "__main__":
    main()
