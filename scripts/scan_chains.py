#!/usr/bin/env python3
"""Traces the scan chains of a netlist of the kit's cells.

Each chain runs from scan_in[i] through the scan flops' SI and QN pins to
scan_out[i], with buffers and inverters allowed on every link. A hardened
block given with --block is entered at its scan_in pins and left at its
scan_out pins, and its own netlist is traced in between. Writes the length
and polarity of each chain as plusargs for the shift simulation.
"""

import argparse
import fnmatch
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
TIE = {"TIELO": ("L", 0), "TIEHI": ("H", 1)}
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
PIN_START = re.compile(r"(?:^|[\s,])\.[A-Za-z_]\w*\s*\(")
CONSTANT = re.compile(r"^1'b([01])$")


class CheckError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\")


class Netlist:
    """One flat module: its ports, instances and the loads and drivers of each net."""

    def __init__(self, path, blocks):
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL)
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.path = path
        self.module, body = modules[0]
        self.ports = {}
        self.instances = {}
        aliases = []
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in ("wire", "endmodule"):
                continue
            if statement.split()[0] in ("input", "output", "inout"):
                self.declare(statement)
            elif statement.startswith("assign"):
                found = re.match(r"^assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^=\s]+)\s*$", statement + " ")
                if found is None:
                    raise CheckError(f"{path}: unparsed assignment '{statement[:80]}'")
                aliases.append((net_name(found.group(1)), net_name(found.group(2))))
            else:
                self.instance(statement, blocks)

        # nets joined by assignments share one name, and constants keep theirs
        self.parent = {}
        self.constants = {}
        for left, right in aliases:
            value = CONSTANT.match(right)
            if value:
                self.constants[left] = int(value.group(1))
            else:
                self.parent[self.find(left)] = self.find(right)
        self.constants = {self.find(net): value for net, value in self.constants.items()}

        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net:
                    pins[pin] = net = self.find(net)
                    self.loads.setdefault(net, []).append((name, pin))
            if (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
                self.drivers[pins["Y"]] = (name, pins.get("A", ""), 1 if INVERTER.match(master) else 0)
            for prefix, (pin, value) in TIE.items():
                if master.startswith(prefix) and pins.get(pin):
                    self.constants[pins[pin]] = value
        self.bits = set(self.port_bits())
        self.port_of = {}
        for port in self.bits:
            self.port_of.setdefault(self.find(port), []).append(port)

    def declare(self, statement):
        found = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, flags=re.DOTALL)
        if found is None:
            raise CheckError(f"{self.path}: unparsed declaration '{statement[:80]}'")
        bounds = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        for name in found.group(4).split(","):
            self.ports[net_name(name)] = bounds

    def port_bits(self):
        for name, bounds in self.ports.items():
            if bounds is None:
                yield name
            else:
                high, low = bounds
                for index in range(min(high, low), max(high, low) + 1):
                    yield f"{name}[{index}]"

    def instance(self, statement, blocks):
        found = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, flags=re.DOTALL)
        if found is None:
            raise CheckError(f"{self.path}: unparsed statement '{statement[:80]}'")
        master, name, body = found.group(1), net_name(found.group(2)), found.group(3)
        connections = CONNECTION.findall(body)
        if len(connections) != len(PIN_START.findall(body)):
            raise CheckError(f"{self.path}: unparsed connection of {name} ({master})")
        pins = {}
        for pin, net in connections:
            if master in blocks and pin not in blocks[master].ports:
                raise CheckError(f"{self.path}: {master} has no pin {pin} ({name})")
            if not net.startswith("{"):
                if master in blocks and blocks[master].ports.get(pin) is not None:
                    raise CheckError(f"{self.path}: bus pin {name}/{pin} takes a single net")
                pins[pin] = net_name(net)
                continue

            # concatenations list the bits from the most significant down
            bits = [net_name(bit) for bit in net[1:-1].split(",")]
            bounds = blocks[master].ports.get(pin) if master in blocks else (len(bits) - 1, 0)
            if bounds is None or abs(bounds[0] - bounds[1]) + 1 != len(bits):
                raise CheckError(f"{self.path}: {len(bits)} nets on pin {name}/{pin}")
            step = -1 if bounds[0] >= bounds[1] else 1
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{bounds[0] + step * offset}]"] = bit
        self.instances[name] = (master, pins)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def net_of_port(self, port):
        if port not in self.bits:
            raise CheckError(f"{self.path}: no port {port}")
        return self.find(port)

    def tied_value(self, net):
        """The constant that drives a net through buffers and inverters, if any."""
        inverted = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.constants:
                return self.constants[net] ^ inverted
            if CONSTANT.match(net):
                return int(net[-1]) ^ inverted
            if net not in self.drivers:
                return None
            _, net, link_inverted = self.drivers[net]
            net = self.find(net) if net else ""
            inverted ^= link_inverted
        return None

    def scan_flops(self):
        return {name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)}

    def plain_flops(self):
        return {name for name, (master, _) in self.instances.items() if PLAIN_FLOP.match(master)}


def next_stops(netlist, net, blocks):
    """Scan inputs, block scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions on the way."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.port_of.get(current, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inverted))
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inverted))
            elif master in blocks and pin.startswith("scan_in["):
                stops.append(("block", (name, pin), inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
                pending.append((pins["Y"], inverted ^ (1 if INVERTER.match(master) else 0)))
    return stops


def describe(stop):
    kind, target, _ = stop
    return f"{target[0]}/{target[1]}" if kind == "block" else target


def trace(chain, top, blocks):
    """Flops of one chain in shift order, the blocks that it passes, and whether its output is the complement of its input."""
    flops = []
    seen = set()
    passed = []
    inverted = 0
    netlist = top
    inside = None
    prefix = ""
    net = top.net_of_port(f"scan_in[{chain}]")
    where = f"scan_in[{chain}]"
    while True:
        stops = next_stops(netlist, net, blocks)
        if not stops:
            raise CheckError(f"chain {chain} is cut after {len(flops)} flops: {where} reaches no scan input or output")
        if len(stops) > 1:
            names = ", ".join(prefix + describe(stop) for stop in stops[:4])
            raise CheckError(f"chain {chain} forks after {len(flops)} flops at {where} ({names})")
        kind, target, link_inverted = stops[0]
        inverted ^= link_inverted

        if kind == "port" and inside is None:
            if target != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends at {target}")
            return flops, passed, inverted

        # out of a block through its scan output pin
        if kind == "port":
            net = top.instances[inside][1].get(target, "")
            where = f"{inside}/{target}"
            if not net:
                raise CheckError(f"chain {chain} is cut after {len(flops)} flops: {where} is not connected")
            netlist, inside, prefix = top, None, ""
            continue

        # into a block through its scan input pin
        if kind == "block":
            if inside is not None:
                raise CheckError(f"chain {chain} meets a block inside the block {inside}")
            inside, pin = target
            netlist = blocks[top.instances[inside][0]]
            prefix = f"{inside}/"
            net = netlist.net_of_port(pin)
            where = f"{inside}/{pin}"
            passed.append(inside)
            continue

        name = prefix + target
        if name in seen:
            raise CheckError(f"chain {chain} loops back to {name}")
        seen.add(name)
        flops.append(name)

        # the scan flop's only output is inverted
        inverted ^= 1
        net = netlist.instances[target][1].get("QN", "")
        where = name


def rtl_tied_chains(paths):
    """Chains whose scan output the RTL assigns a constant low, from its integer parameters and assignments."""
    parameters = {}
    tied = set()
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"{path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", " ", text)
        for name, expression in re.findall(r"\blocalparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            parameters[name] = evaluate(expression, parameters, path)
        for high, low, value in re.findall(r"\bassign\s+scan_out\s*\[([^\]:]+):([^\]]+)\]\s*=\s*([^;]+);", text):
            if value.strip() not in ("'0", "0", "1'b0"):
                raise CheckError(f"{path}: scan_out is assigned '{value.strip()}'")
            high, low = evaluate(high, parameters, path), evaluate(low, parameters, path)
            tied.update(range(min(high, low), max(high, low) + 1))
    return tied


def evaluate(expression, parameters, path):
    expression = expression.strip()
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise CheckError(f"{path}: unparsed expression '{expression}'")
    names = {word: parameters[word] for word in re.findall(r"[A-Za-z_]\w*", expression) if word in parameters}
    try:
        return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, names))
    except (NameError, SyntaxError, ZeroDivisionError):
        raise CheckError(f"{path}: unparsed expression '{expression}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", help="prefix of the items, such as tile_scan")
    parser.add_argument("netlist")
    parser.add_argument("plusargs", help="file that receives the chains' plusargs")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="flat netlist of a hardened block that the top instantiates")
    parser.add_argument("--rtl", action="append", default=[], metavar="FILE",
                        help="RTL that may tie scan outputs low; only those chains may be tied in the netlist")
    parser.add_argument("--outside", action="append", default=[], metavar="PATTERN",
                        help="names of plain flops that stay out of the chains")
    parser.add_argument("--order", help="file that receives every chain's flops in shift order")
    arguments = parser.parse_args()

    failures = 0
    try:
        blocks = {}
        for entry in arguments.block:
            master, _, path = entry.partition("=")
            blocks[master] = Netlist(path, {})
            if blocks[master].module != master:
                raise CheckError(f"{path} holds {blocks[master].module}, not {master}")
        top = Netlist(arguments.netlist, blocks)
        width = top.ports.get("scan_in")
        if width is None:
            raise CheckError(f"{arguments.netlist}: no input vector scan_in")
        chains = abs(width[0] - width[1]) + 1
        tied_in_rtl = rtl_tied_chains(arguments.rtl)

        # every flop must be a scan flop, but for those named as staying out
        outside = sorted(name for name in top.plain_flops()
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.outside))
        plain = top.plain_flops() - set(outside)
        for master, block in blocks.items():
            plain.update(f"{master}/{name}" for name in block.plain_flops())
        if plain:
            raise CheckError(f"{len(plain)} flops have no scan input, first {sorted(plain)[0]}")
        scan_flops = set(top.scan_flops())
        for name, (master, _) in top.instances.items():
            if master in blocks:
                scan_flops.update(f"{name}/{flop}" for flop in blocks[master].scan_flops())
    except CheckError as error:
        print(f"FAIL  {arguments.key}_trace  {error}")
        return 1
    if outside:
        print(f"note  {arguments.key}_trace  {len(outside)} plain flops stay out of the chains as named: {', '.join(outside)}")

    plusargs = [f"+chains={chains}"]
    order = []
    stitched = set()
    tied = 0
    for chain in range(chains):
        try:
            # a chain that the RTL ties low may stay without flops
            value = top.tied_value(top.net_of_port(f"scan_out[{chain}]"))
            if value is not None:
                reached = [describe(stop) for stop in next_stops(top, top.net_of_port(f"scan_in[{chain}]"), blocks)]
                if value != 0 or chain not in tied_in_rtl or reached:
                    what = f"scan_in[{chain}] reaches {reached[0]}" if reached else "the RTL does not tie it"
                    raise CheckError(f"chain {chain} has scan_out[{chain}] tied {'high' if value else 'low'}, but {what}")
                plusargs += [f"+length{chain}=0", f"+inverted{chain}=0", f"+tied{chain}=1"]
                print(f"note  {arguments.key}_trace_{chain}  scan_out[{chain}] is tied low as in the RTL, "
                      f"and scan_in[{chain}] reaches no flop")
                tied += 1
                continue

            flops, passed, inverted = trace(chain, top, blocks)
            if not flops:
                raise CheckError(f"chain {chain} has no flops between scan_in[{chain}] and scan_out[{chain}]")
        except CheckError as error:
            print(f"FAIL  {arguments.key}_trace  {error}")
            failures += 1
            continue

        stitched.update(flops)
        order += [f"{chain} {flop}" for flop in flops]
        plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={inverted}", f"+tied{chain}=0"]
        polarity = "its complement" if inverted else "unchanged"
        through = f" through {', '.join(passed)}" if passed else ""
        print(f"pass  {arguments.key}_trace_{chain}  {len(flops)} flops from scan_in[{chain}]{through} to scan_out[{chain}], "
              f"data comes out {polarity}")

    missing = scan_flops - stitched
    if missing:
        print(f"FAIL  {arguments.key}_trace  {len(missing)} of {len(scan_flops)} scan flops are in no traced chain, "
              f"first {sorted(missing)[0]}")
        failures += 1
    elif failures == 0:
        print(f"pass  {arguments.key}_trace  all {len(scan_flops)} scan flops in {chains - tied} chains")
    if failures:
        return 1

    with open(arguments.plusargs, "w") as stream:
        stream.write(" ".join(plusargs) + "\n")
    if arguments.order:
        with open(arguments.order, "w") as stream:
            stream.write("\n".join(order) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
