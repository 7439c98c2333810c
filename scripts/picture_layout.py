#!/usr/bin/env python3
"""Draws the routed tile or cluster from its final DEF for the documents.

usage: picture_layout.py tile|cluster DEF PNG [WIDTH]

Run with the Python that has the klayout module ($PYTHON_EXE); PLATFORM_DIR
names the kit's platform, and for the cluster TILE_LEF the tile's abstract
and BUMPS the bump map of the grid stage.
"""

import collections
import csv
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
dbu = 0.001


# sizes of the cells, SRAMs and hardened blocks, from their LEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


# components, pins and net connections of the DEF
def read_def(path):
    components = []
    pins = []
    nets = []
    die = None
    section = None
    units = 1000.0
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if found:
                die = pya.DBox(*(int(value) / units for value in found.groups()))
            found = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s", text)
            if found:
                section = found.group(1)
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    name, cell, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), cell, int(x) / units, int(y) / units, orient))
            elif section == "PINS":
                if text.startswith("- "):
                    pin = [text.split()[1], None]
                    pins.append(pin)
                found = re.search(r"\+ LAYER (\S+)", text)
                if found and pin and pin[1] is None:
                    pin[1] = found.group(1)
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if found and pin:
                    pin.extend([int(found.group(1)) / units, int(found.group(2)) / units])
            elif section == "NETS":
                if text.startswith("- "):
                    net = []
                    nets.append(net)
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if net is not None and not text.startswith(("+", "NEW")):
                    for found in re.finditer(r"\( (\S+) (\S+) \)", text.split(" + ")[0]):
                        if found.group(1) != "PIN":
                            net.append((found.group(1).replace("\\", ""), found.group(2)))
                if net is not None and (" + " in text or text.startswith("+") or text.endswith(";")):
                    net = None
    if die is None:
        raise SystemExit(f"picture_layout: {path} has no DIEAREA")
    return die, components, [tuple(pin) for pin in pins if len(pin) == 4], nets


def box_of(component, sizes):
    _, cell, x, y, orient = component
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# units of the cells: named cells by their names, the others by the named
# cells that they share nets with, clock, scan and high-fanout nets left out
def cell_units(components, nets, unit_of, rounds=8):
    units = {name: unit_of(name) for name, *_ in components}
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [name for name, pin in net if pin not in ("CLK", "SI", "SE", "GCLK", "ENA", "SE_N")]
        if len(members) < 2 or len(members) > 40:
            continue
        for name in members:
            neighbours[name].extend(other for other in members if other != name)
    for _ in range(rounds):
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            counts = collections.Counter(units.get(other) for other in neighbours[name])
            counts.pop(None, None)
            if counts:
                found[name] = counts.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    return units


# shapes of routing layers from the DEF, split by net where asked
def routing_shapes(path, lef_files, layers):
    config = pya.LEFDEFReaderConfiguration()
    config.dbu = dbu
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    config.routing_datatype = 0
    config.special_routing_datatype = 10
    config.net_property_name = 1
    options = pya.LoadLayoutOptions()
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name.split(".")[0].split(";")[0] if info.name else ""
        special = info.datatype == 10
        for key in layers:
            layer, kind, net = key
            if name != layer or special != (kind == "special"):
                continue
            region = regions.setdefault(key, pya.Region())
            if net is None:
                region.insert(pya.Region(top.begin_shapes_rec(index)))
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.property(1) == net and shape.polygon is not None:
                    region.insert(shape.polygon.transformed(shapes.trans()))
                shapes.next()
    return regions


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.generator = pya.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, pattern=0, width=1):
        number = len(self.layers) + 1
        index = self.layout.layer(pya.LayerInfo(number, 0, name))
        self.layers.append((number, name, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def measure(self, string, height):
        return self.generator.text(string, dbu, height / self.generator.dheight()).bbox().width() * dbu

    # text as polygons, so that its size follows the layout
    def text(self, layer, halo, string, x, y, height, anchor="centre", upright=False):
        region = self.generator.text(string, dbu, height / self.generator.dheight())
        if upright:
            region.transform(pya.ICplxTrans(1.0, 90.0, False, 0, 0))
        bbox = region.bbox()
        shift_x = {"centre": -bbox.center().x, "left": -bbox.left, "right": -bbox.right}[anchor]
        region.move(int(x / dbu) + shift_x, int(y / dbu) - bbox.center().y)
        if halo is not None:
            self.top.shapes(halo).insert(region.sized(int(height * 0.18 / dbu)))
        self.top.shapes(layer).insert(region)
        return region.bbox().width() * dbu

    def save(self, path, area, width):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for number, name, fill, frame, pattern, line_width in self.layers:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.name = name
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(width * area.height() / area.width()))
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


# a legend in rows from (x, y) down, each row no wider than right
def legend(picture, label_layer, entries, x, y, size, right):
    start = x
    for layer, text in entries:
        width = size * 3.0 + picture.measure(text, size * 0.9)
        if x > start and x + width > right:
            x = start
            y -= size * 1.8
        picture.box(layer, pya.DBox(x, y - size / 2, x + size, y + size / 2))
        picture.text(label_layer, None, text, x + size * 1.4, y, size * 0.9, "left")
        x += width
    return y


def tile_picture(def_path, png, width):
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
        + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L")] \
        + [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeregfile_128x64")]
    sizes = read_sizes(lef_files[1:])
    die_box, components, pins, nets = read_def(def_path)

    groups = [
        ("u_array", "PE array", 0x3b6fb6),
        ("u_queue", "queues", 0x2e9e4f),
        ("u_accumulate", "accumulators", 0x8e5bb5),
        ("u_results", "result buffer", 0xe07b1a),
        ("u_regs u_bist u_seq u_weights", "registers, sequencer, march test", 0x9b6b43),
    ]

    def unit_of(name):
        for prefixes, label, _ in groups:
            if any(name.startswith(prefix + ".") for prefix in prefixes.split()):
                return label
        return None

    units = cell_units([entry for entry in components if not entry[1].startswith(("FILL", "DECAP", "TAP"))],
                       nets, unit_of)

    picture = Picture()
    routing = picture.layer("M6 signal wires", 0xc9d6ea, pattern=1)
    other = picture.layer("other cells", 0xb4b4b4)
    unit_layers = {label: picture.layer(label, colour) for _, label, colour in groups}
    sram = picture.layer("SRAMs", 0x333333, 0x111111)
    die = picture.layer("die", 0xffffff, 0x111111, pattern=1, width=2)
    pin_layer = picture.layer("pins", 0xd62728)
    halo = picture.layer("halo", 0xffffff)
    label = picture.layer("labels", 0x111111)
    white_label = picture.layer("labels on SRAMs", 0xffffff)

    wires = routing_shapes(def_path, lef_files, [("M6", "signal", None)])
    picture.region(routing, wires.get(("M6", "signal", None), pya.Region()))

    names = {"fakeram_256x128": "weights", "fakeregfile_128x64": None}
    for component in components:
        name, cell, *_ = component
        if cell.startswith(("FILL", "DECAP", "TAP")):
            continue
        box = box_of(component, sizes)
        if cell in names:
            picture.box(sram, box)
            kind = names[cell] or ("queue" if name.startswith("u_queue") else "accumulator")
            picture.text(white_label, None, f"{kind} SRAM", box.center().x, box.center().y, 2.6,
                         upright=box.height() > box.width())
            continue
        unit = units.get(name)
        picture.box(unit_layers[unit] if unit else other, box)

    picture.box(die, die_box)
    for name, _, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        picture.box(pin_layer, pya.DBox(x - 0.15, y - 0.6, x + 0.15, y + 1.4))

    # labels of the array and the port edge
    array = pya.DBox()
    for component in components:
        if units.get(component[0]) == "PE array" and component[0].startswith("u_array"):
            array += box_of(component, sizes)
    picture.text(label, halo, "PE array, 8 rows x 4 columns", array.center().x, array.center().y, 3.2)
    picture.text(label, None, "port edge: dispatch, results, clock and test, configuration",
                 die_box.center().x, -3.0, 2.6)

    bottom = legend(picture, label, [(layer, text) for text, layer in unit_layers.items()]
                    + [(other, "buffers and other cells"), (sram, "SRAMs")], 0.0, -8.0, 2.4, die_box.right)
    area = pya.DBox(-2.0, bottom - 3.0, die_box.right + 2.0, die_box.top + 2.0)
    picture.save(png, area, width)


def cluster_picture(def_path, png, width):
    tile_lef = os.path.abspath(os.environ["TILE_LEF"])
    lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
        + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] \
        + [f"{platform}/lef/fakeregfile_64x64.lef", tile_lef]
    sizes = read_sizes(lef_files[1:])
    die_box, components, pins, nets = read_def(def_path)

    groups = [
        (r"g_port\[\d\]\.u_ingress\.|u_dispatch\.", "ingress and dispatch", 0x2e9e4f),
        (r"u_combine\.", "combine", 0xe07b1a),
        (r"g_port\[\d\]\.u_reorder\.", "reorder", 0x8e5bb5),
        (r"(u_axil|u_bridge|u_registers|u_reorder_bist|u_core_reset|u_control_reset|u_startup)\.",
         "control", 0x9b6b43),
    ]

    def unit_of(name):
        for pattern, label, _ in groups:
            if re.match(pattern, name):
                return label
        return None

    units = cell_units([entry for entry in components if not entry[1].startswith(("FILL", "DECAP", "TAP"))],
                       nets, unit_of)

    picture = Picture()
    tile_layer = picture.layer("tiles", 0xdfe7f2, 0x5a6f8f)
    other = picture.layer("other cells", 0xb4b4b4)
    unit_layers = {label: picture.layer(label, colour) for _, label, colour in groups}
    sram = picture.layer("reorder SRAMs", 0x333333, 0x111111)
    straps = {net: picture.layer(f"M9 {net}", colour, pattern=2)
              for net, colour in (("VDD", 0xd62728), ("VSS", 0x1f4fb4))}
    m8 = {net: picture.layer(f"M8 {net}", colour, pattern=3)
          for net, colour in (("VDD", 0xd62728), ("VSS", 0x1f4fb4))}
    pads = {net: picture.layer(f"bumps {net}", colour, colour, pattern=1, width=2)
            for net, colour in (("VDD", 0xb01010), ("VSS", 0x10308f))}
    die = picture.layer("die", 0xffffff, 0x111111, pattern=1, width=2)
    frame = picture.layer("strap window", 0xffffff, 0x111111, pattern=1, width=3)
    pin_layer = picture.layer("pins", 0xd62728)
    halo = picture.layer("halo", 0xffffff)
    label = picture.layer("labels", 0x111111)

    for component in components:
        name, cell, *_ = component
        if cell.startswith(("FILL", "DECAP", "TAP")):
            continue
        box = box_of(component, sizes)
        if cell == "mma_tile":
            picture.box(tile_layer, box)
            picture.text(label, halo, f"tile {name[-1]}", box.center().x, box.center().y, 14.0)
        elif cell == "fakeregfile_64x64":
            picture.box(sram, box)
        else:
            unit = units.get(name)
            picture.box(unit_layers[unit] if unit else other, box)
    picture.box(die, die_box)

    # the upper straps and bumps over the north-west corner only, so that the
    # floorplan stays readable
    corner = pya.DBox(die_box.left, die_box.top - 110.0, die_box.left + 140.0, die_box.top)
    window = pya.Region(corner.to_itype(dbu))
    picture.box(frame, corner)
    wanted = [("M9", "special", net) for net in straps] + [("M8", "special", net) for net in m8]
    shapes = routing_shapes(def_path, lef_files, wanted)
    for net in straps:
        picture.region(straps[net], shapes.get(("M9", "special", net), pya.Region()) & window)
        picture.region(m8[net], shapes.get(("M8", "special", net), pya.Region()) & window)

    with open(os.environ["BUMPS"]) as stream:
        sites = {(row["net"], float(row["bump_x_um"]), float(row["bump_y_um"])) for row in csv.DictReader(stream)}
    for net, x, y in sites:
        pad = pya.DBox(x - 10, y - 10, x + 10, y + 10)
        if corner.contains(pad.p1) and corner.contains(pad.p2):
            picture.box(pads[net], pad)

    for name, _, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        if x <= 0.5:
            marker = pya.DBox(x - 3.0, y - 0.1, x + 1.0, y + 0.1)
        elif x >= die_box.right - 0.5:
            marker = pya.DBox(x - 1.0, y - 0.1, x + 3.0, y + 0.1)
        else:
            marker = pya.DBox(x - 0.1, y - 3.0, x + 0.1, y + 1.0)
        picture.box(pin_layer, marker)

    spine_y = die_box.center().y
    picture.text(label, None, "source ports", -12.0, spine_y, 10.0, upright=True)
    picture.text(label, None, "output ports", die_box.right + 12.0, spine_y, 10.0, upright=True)
    picture.text(label, None, "control, clocks, resets and test", die_box.center().x, -10.0, 10.0)
    bottom = legend(picture, label, [(layer, text) for text, layer in unit_layers.items()]
                    + [(other, "buffers and other cells"), (sram, "reorder SRAMs"),
                       (straps["VDD"], "VDD straps and bumps"), (straps["VSS"], "VSS straps and bumps"),
                       (frame, "straps and bumps drawn in this corner only")],
                    die_box.left, -30.0, 10.0, die_box.right)
    area = pya.DBox(-22.0, bottom - 10.0, die_box.right + 22.0, die_box.top + 6.0)
    picture.save(png, area, width)


def main(argv):
    if len(argv) < 4 or argv[1] not in ("tile", "cluster"):
        raise SystemExit("usage: picture_layout.py tile|cluster DEF PNG [WIDTH]")
    width = int(argv[4]) if len(argv) > 4 else 1000
    if argv[1] == "tile":
        tile_picture(argv[2], argv[3], width)
    else:
        cluster_picture(argv[2], argv[3], width)


if __name__ == "__main__":
    main(sys.argv)
