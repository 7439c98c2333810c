#!/usr/bin/env python3
"""Draws where a functional ECO changed a routed level, for the documents.

usage: picture_eco.py tile|cluster START_DEF ECO_DEF RECORD PNG [WIDTH]

The ECO's layout is drawn with its standing cells in grey, the cells that
the ECO added in red and those that it removed, at their places in the
start layout, in blue. RECORD is the ECO stage's list of cells added and
removed. Run with the Python that has the klayout module ($PYTHON_EXE);
for the cluster, TILE_LEF names the tile's abstract.
"""

import os
import sys

import pya

from picture_layout import Picture, box_of, legend, platform, read_def, read_sizes


def main(argv):
    if len(argv) < 6 or argv[1] not in ("tile", "cluster"):
        raise SystemExit("usage: picture_eco.py tile|cluster START_DEF ECO_DEF RECORD PNG [WIDTH]")
    level, start_path, eco_path, record_path, png = argv[1:6]
    width = int(argv[6]) if len(argv) > 6 else 1000

    lef_files = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    if level == "tile":
        lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeregfile_128x64")]
    else:
        lef_files += [f"{platform}/lef/fakeregfile_64x64.lef", os.path.abspath(os.environ["TILE_LEF"])]
    sizes = read_sizes(lef_files)

    added = set()
    removed = set()
    with open(record_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 3 or words[0] not in ("added", "removed"):
                raise SystemExit(f"picture_eco: unread line in {record_path}: {line.strip()}")
            (added if words[0] == "added" else removed).add(words[1].replace("\\", ""))

    die_box, components, _, _ = read_def(eco_path)
    _, start_components, _, _ = read_def(start_path)

    picture = Picture()
    block = picture.layer("tiles", 0xdfe7f2, 0x5a6f8f)
    standing = picture.layer("standing cells", 0xc8c8c8)
    sram = picture.layer("SRAMs", 0x333333, 0x111111)
    old = picture.layer("removed", 0x1f4fb4)
    new = picture.layer("added", 0xd62728)
    die = picture.layer("die", 0xffffff, 0x111111, pattern=1, width=2)
    label = picture.layer("labels", 0x111111)

    # the changed cells are drawn a little larger, so that single ones show
    grow = 0.4 if level == "tile" else 1.5
    found_added = 0
    for component in components:
        name, cell, *_ = component
        if cell.startswith(("FILL", "DECAP", "TAP")):
            continue
        box = box_of(component, sizes)
        if cell == "mma_tile":
            picture.box(block, box)
        elif cell.startswith("fake"):
            picture.box(sram, box)
        elif name in added:
            found_added += 1
        else:
            picture.box(standing, box)
    found_removed = 0
    for component in start_components:
        if component[0] in removed:
            picture.box(old, box_of(component, sizes).enlarged(grow, grow))
            found_removed += 1
    for component in components:
        if component[0] in added:
            picture.box(new, box_of(component, sizes).enlarged(grow, grow))
    if found_added != len(added) or found_removed != len(removed):
        raise SystemExit(f"picture_eco: {found_added} of {len(added)} added and {found_removed} of "
                         f"{len(removed)} removed cells found in the layouts")
    picture.box(die, die_box)

    size = 2.4 if level == "tile" else 10.0
    bottom = legend(picture, label, [(standing, "standing cells"), (sram, "SRAMs"),
                                     (new, f"{len(added)} cells added"), (old, f"{len(removed)} cells removed")]
                    + ([(block, "tiles")] if level == "cluster" else []),
                    0.0, -size * 3.0, size, die_box.right)
    area = pya.DBox(-size, bottom - size * 1.5, die_box.right + size, die_box.top + size)
    picture.save(png, area, width)


if __name__ == "__main__":
    main(sys.argv)
