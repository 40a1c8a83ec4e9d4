#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  Picture of an ECO: spares taken and wires drawn again
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

WIRE_COLOURS = {"Metal1": "#7f7f7f", "Metal2": "#1f63b4", "Metal3": "#2ca02c",
                "Metal4": "#d9529f", "Metal5": "#ff7f0e"}
WIRE_WIDTH_UM = 1.2
MARK_UM = 4.0

# ----------------------------------------------------------------------------
# Routed wires of some nets
# ----------------------------------------------------------------------------


def read_wires(text, names):
    """Centre-line segments of the named nets, as (layer, x1, y1, x2, y2) in DEF units."""
    block = unit_picture.section(text, "NETS")
    segments = []
    for entry in block.split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-" or fields[1].replace("\\", "") not in names:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT":
                    index += 7
                    continue
                if tokens[index] != "(":
                    index += 1
                    continue
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and (x, y) != previous:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
                index = close + 1
    return segments


def main():
    parser = argparse.ArgumentParser(description="Picture of the spares and wires of an ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO'd routed DEF")
    parser.add_argument("--patch", required=True, help="connections of the patch")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    spares_taken = set()
    nets = set()
    ends = set()
    for line in open(arguments.patch):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            nets.add(fields[1])
        elif fields[0] == "connect":
            nets.add(fields[3])
            if fields[1].startswith("spare_"):
                spares_taken.add(fields[1])
            else:
                ends.add(fields[1])

    kit = unit_picture.KIT
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
        [os.path.join(unit_picture.SRAM_LEF, name) for name in os.listdir(unit_picture.SRAM_LEF)]
    macros = unit_picture.read_lef(lefs)
    text = open(arguments.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = []
    for entry in unit_picture.section(text, "COMPONENTS").split(";"):
        fields = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(fields) >= 3 and fields[0] == "-" and place:
            components.append((fields[1].replace("\\", ""), fields[2], int(place.group(1)),
                               int(place.group(2)), place.group(3)))
    segments = read_wires(text, nets)
    if not segments:
        sys.exit("eco_picture: no routed wire of the patch's nets in the DEF")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    properties = []
    layers = {}

    def add_layer(key, fill, frame, pattern, width=1):
        layers[key] = layout.layer(len(layers) + 1, 0, key)
        properties.append((len(layers), fill, frame, pattern, width))

    add_layer("cell", "#dcdcdc", "#dcdcdc", 0)
    add_layer("spare", None, "#1f63b4", 1, 1)
    for layer, wire_colour in WIRE_COLOURS.items():
        add_layer(layer, wire_colour, wire_colour, 0)
    add_layer("taken", "#d62728", "#d62728", 0)
    add_layer("end", "#000000", "#000000", 0)

    window = db.Box()
    for name, master, x, y, orient in components:
        if unit_picture.PHYSICAL_ONLY.match(master):
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None or macro["block"]:
            continue
        box = unit_picture.cell_box(x, y, orient, macro["size"], units)
        # Taken spares and rewired flops are drawn larger than they are, to be seen
        mark = box.enlarged(round(MARK_UM * units))
        if name in spares_taken:
            top.shapes(layers["taken"]).insert(mark)
            window += box
        elif name in ends:
            top.shapes(layers["end"]).insert(mark)
            window += box
        elif name.startswith("spare_") and "_tie_" not in name:
            top.shapes(layers["spare"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)
    half = round(WIRE_WIDTH_UM * units / 2)
    for layer, x1, y1, x2, y2 in segments:
        box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        top.shapes(layers[layer if layer in layers else "Metal1"]).insert(box)
        window += box

    window = window.enlarged(round(40 * units))
    clipped = layout.create_cell("eco_window")
    clipped.copy_tree(top)
    for layer_index in layout.layer_indexes():
        region = db.Region(clipped.begin_shapes_rec(layer_index)) & db.Region(window)
        clipped.shapes(layer_index).clear()
        clipped.shapes(layer_index).insert(region)
    layout.delete_cell(top.cell_index())
    unit_picture.render(layout, clipped, properties, arguments.png, arguments.width)
    print(f"eco_picture: {arguments.png}, {len(spares_taken)} spares, {len(segments)} wire segments, "
          f"window {window.width() / units:.0f} x {window.height() / units:.0f} um")


if __name__ == "__main__":
    main()
