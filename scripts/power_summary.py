#!/usr/bin/env python3
"""Both levels' power by class from the reports of power_by_class.tcl.

RUN holds tile/class_mma_tb_dut_u_tile_K.txt for the eight tiles (each on
the tile's netlist under its own scope of the cluster's activity) and
spine/class_mma_tb_dut.txt (the cluster's netlist, tiles left out). The
tile's figure is tile 0's, as sign-off measures dut.u_tile_0; the cluster is
given twice: the spine with its eight tiles each at its own activity, and
the spine with eight copies of tile 0, as sign-off charges each tile copy
with the tile's own run. With sign-off's report.json of a level given, its
power_mw is set beside ours.

usage: power_summary.py RUN [--signoff-tile REPORT.json] [--signoff-cluster REPORT.json]
"""

import argparse
import json
import os
import re
import sys

CLASSES = ["clock_buffers_inverters", "clock_gates", "flop_clock_pins", "clock_network", "registers_other",
           "combinational", "standard_cells", "sram_liberty", "sram_charged"]
LINE = re.compile(r"^(CLASS|TOTAL)\s+(\S+)\s+(-?[0-9.]+) mW$")


def read(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  power_summary  cannot read {path}: {error}")
        sys.exit(1)
    for line in text.splitlines():
        found = LINE.match(line)
        if found:
            figures[found.group(2)] = float(found.group(3))
    for name in CLASSES + ["cells_and_sram_charged", "cells_and_sram_liberty"]:
        if name not in figures:
            print(f"FAIL  power_summary  {path} has no figure {name}")
            sys.exit(1)
    # sign-off adds each SRAM's charged power to its Liberty power
    figures["cells_sram_liberty_and_charged"] = figures["standard_cells"] + figures["sram_liberty"] + figures["sram_charged"]
    return figures


def signoff_power(path):
    if not path:
        return None
    report = json.load(open(path))
    figures = report.get("figures", report)
    for key in ("power_mw",):
        if key in figures:
            value = figures[key]
            return value.get("value") if isinstance(value, dict) else value
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--signoff-tile")
    parser.add_argument("--signoff-cluster")
    options = parser.parse_args()

    tiles = [read(os.path.join(options.run, "tile", f"class_mma_tb_dut_u_tile_{k}.txt")) for k in range(8)]
    spine = read(os.path.join(options.run, "spine", "class_mma_tb_dut.txt"))
    tile = tiles[0]

    print(f"power by class, mW, from {options.run}")
    print(f"{'class':28s} {'tile 0':>9s} {'tiles mean':>11s} {'spine':>9s} {'cluster':>9s}")
    for name in CLASSES + ["cells_and_sram_liberty", "cells_and_sram_charged", "cells_sram_liberty_and_charged"]:
        mean = sum(t[name] for t in tiles) / len(tiles)
        cluster = spine[name] + sum(t[name] for t in tiles)
        print(f"{name:28s} {tile[name]:9.3f} {mean:11.3f} {spine[name]:9.3f} {cluster:9.3f}")
    print()
    total = "cells_sram_liberty_and_charged"
    print("the totals below count each SRAM at its Liberty power plus its charged power, as sign-off does")
    print("tiles: " + ", ".join(f"{t[total]:.3f}" for t in tiles) + " mW")
    own = spine[total] + sum(t[total] for t in tiles)
    copies = spine[total] + 8 * tile[total]
    print(f"tile 0: {tile[total]:.3f} mW")
    print(f"spine (the tiles left out): {spine[total]:.3f} mW")
    print(f"cluster, spine and its eight tiles each at its own activity: {own:.3f} mW")
    print(f"cluster, spine and eight copies of tile 0 (as sign-off charges the tiles): {copies:.3f} mW")

    # A sign-off run of the cluster made without the tile's own run beside it
    # counts the tiles at no power: its figure is then the spine's.
    for level, path in (("tile", options.signoff_tile), ("cluster", options.signoff_cluster)):
        theirs = signoff_power(path)
        if theirs is None:
            continue
        if level == "tile":
            ours = tile[total]
        elif abs(theirs - spine[total]) < abs(theirs - copies):
            level, ours = "cluster (tiles at no power: the spine)", spine[total]
        else:
            level, ours = "cluster (spine and eight copies of tile 0)", copies
        if True:
            print(f"sign-off {level} power_mw {theirs:.3f}, ours {ours:.3f}, difference {ours - theirs:+.3f} mW "
                  f"({100.0 * (ours - theirs) / theirs:+.2f}%)")


if __name__ == "__main__":
    main()
