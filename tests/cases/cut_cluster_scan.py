#!/usr/bin/env python3
"""Copies of the cluster and tile netlists with two scan links cut.

One flop of a spine chain and one flop of a tile chain get their SI tied
low, each chosen by its place in the order that the trace of the good
netlists wrote. The tile's cut goes into a copy of the tile module under
another name, which only the chosen tile instance takes.
"""

import re
import sys


def cut_input(text, flop, path):
    """The netlist with the SI pin of one scan flop tied low."""
    name = re.escape(f"\\{flop} ") if re.search(r"[^\w]", flop) else re.escape(flop) + r"\s"
    found = re.search(rf"^\s*SDF[HL]x\w+\s+{name}\s*\((.*?)\);", text, flags=re.MULTILINE | re.DOTALL)
    if found is None:
        raise ValueError(f"no scan flop {flop} in {path}")
    pin = re.search(r"\.SI\((\\\S+\s|[^()\s]+)\)", found.group(1))
    if pin is None:
        raise ValueError(f"{flop} has no SI connection in {path}")
    start = found.start(1) + pin.start(1)
    end = found.start(1) + pin.end(1)
    print(f"cut_cluster_scan.py: SI of {flop} tied low, was {pin.group(1).strip()}")
    return text[:start] + "1'b0" + text[end:]


def main():
    if len(sys.argv) != 9:
        print("usage: cut_cluster_scan.py ORDER NETLIST TILE_NETLIST SPINE_CHAIN SPINE_POSITION TILE_CHAIN TILE_POSITION OUTPUT_FOLDER")
        return 1
    order_path, netlist_path, tile_path = sys.argv[1:4]
    spine_chain, spine_position, tile_chain, tile_position = (int(value) for value in sys.argv[4:8])
    output = sys.argv[8]

    chains = {}
    with open(order_path) as stream:
        for line in stream:
            chain, flop = line.split(maxsplit=1)
            chains.setdefault(int(chain), []).append(flop.strip())
    try:
        spine_flop = chains[spine_chain][spine_position]
        tile_flop = chains[tile_chain][tile_position]
    except (KeyError, IndexError):
        print(f"cut_cluster_scan.py: no such place in the chains of {order_path}")
        return 1
    if "/" in spine_flop or "/" not in tile_flop:
        print(f"cut_cluster_scan.py: {spine_flop} is not in the spine or {tile_flop} not in a tile")
        return 1
    instance, tile_flop = tile_flop.split("/", 1)

    with open(netlist_path) as stream:
        netlist = stream.read()
    with open(tile_path) as stream:
        tile = stream.read()
    try:
        netlist = cut_input(netlist, spine_flop, netlist_path)
        tile = cut_input(tile, tile_flop, tile_path)
    except ValueError as error:
        print(f"cut_cluster_scan.py: {error}")
        return 1

    # the cut tile as a module of its own, for one instance
    tile, renamed = re.subn(r"^module\s+mma_tile\b", "module mma_tile_cut", tile, flags=re.MULTILINE)
    netlist, retargeted = re.subn(rf"^(\s*)mma_tile(\s+{re.escape(instance)}\s*\()", r"\1mma_tile_cut\2", netlist,
                                  flags=re.MULTILINE)
    if renamed != 1 or retargeted != 1:
        print(f"cut_cluster_scan.py: {renamed} tile modules renamed, {retargeted} instances {instance} retargeted")
        return 1
    print(f"cut_cluster_scan.py: {instance} takes the cut tile")

    with open(f"{output}/cut.v", "w") as stream:
        stream.write(netlist)
    with open(f"{output}/tile_cut.v", "w") as stream:
        stream.write(tile)
    return 0


if __name__ == "__main__":
    sys.exit(main())
