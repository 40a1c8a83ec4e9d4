#!/usr/bin/env python3
# ============================================================================
# unit_picture.py  Layout picture with cells coloured by unit
# ============================================================================
import argparse
import json
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef")

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

FINGER_COLOURS = ["#1f63b4", "#17becf", "#2ca02c", "#7b4fc0", "#d9529f", "#8c564b",
                  "#4d7f99", "#5f8f1f", "#b03a6a", "#3a4fa0"]

UNITS = [
    (("u_code", ""), "code unit", "#d62728"),
    (("u_combiner", ""), "combiner", "#ff7f0e"),
    (("u_filter", ""), "filter", "#bcbd22"),
    (("u_mrc", "0"), "MRC 0", "#f4a582"),
    (("u_mrc", "1"), "MRC 1", "#8fd27f"),
    (("u_mrc", "2"), "MRC 2", "#f3e07a"),
    (("u_mrc", "3"), "MRC 3", "#a8bfe8"),
    (("u_outq", ""), "output queue", "#e8b400"),
    (("u_regs", ""), "registers", "#005f5f"),
    (("u_axi", ""), "AXI slave", "#800000"),
]

GLUE_COLOUR = "#c4c4c4"
SRAM_COLOUR = "#202020"
TEXT_COLOUR = "#000000"
PIN_GROUPS = [
    ("sample", "sample pins", "#d00000"),
    ("symbol", "symbol pins", "#0050d0"),
    ("west", "AXI, clock, test pins", "#000000"),
]

UNIT_NAME = re.compile(r"^(u_[a-z]+)(?:\\?\[(\d+)\\?\]|_(\d+))?[./]")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")
CLOCK_GATE = re.compile(r"^sg13g2_.*lgcp")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
SCAN_PINS = {"SCD", "SCE"}

LEGEND_COLUMNS = 6
LEGEND_ROW = 0.06

# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Size, output pins and class of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"size": None, "outputs": set(), "pins": set(), "block": False}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "CLASS" and fields[1] == "BLOCK":
                macro["block"] = True
            elif fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                macro["pins"].add(pin)
            elif fields[0] == "DIRECTION" and pin and fields[1] in ("OUTPUT", "INOUT"):
                macro["outputs"].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return macros


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = db.Box(*[int(value) for value in corners.groups()])

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            components.append((fields[1], fields[2], int(place.group(1)), int(place.group(2)), place.group(3)))

    pins = []
    for entry in section(text, "PINS").split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-" or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if shape and place:
            box = db.Box(*[int(value) for value in shape.groups()])
            pins.append((fields[1], box.moved(int(place.group(1)), int(place.group(2)))))

    nets = []
    for entry in section(text, "NETS").split(";"):
        # Connections come before the first property, whose points are bracketed too
        head, _, rest = entry.partition("+")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if connections:
            nets.append((connections, "USE CLOCK" in rest.partition("ROUTED")[0]))
    regions = {}
    for name, body in re.findall(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section(text, "REGIONS"), re.M):
        regions[name] = [db.Box(*[int(value) for value in box])
                         for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
    groups = {}
    for body, region in re.findall(r"^\s*- \S+(.*?)\+ REGION (\S+) ;", section(text, "GROUPS"), re.S | re.M):
        for instance in body.split():
            groups[instance] = region
    return design, units, die, components, pins, nets, regions, groups


def cell_box(x, y, orient, size, units):
    width = round(size[0] * units)
    height = round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Unit of every cell
# ----------------------------------------------------------------------------


def unit_of(name):
    match = UNIT_NAME.match(name)
    if not match:
        return None
    return (match.group(1), match.group(2) or match.group(3) or "")


def region_unit(region):
    """Unit of a placement region, by the region names of the flow"""
    match = re.fullmatch(r"(finger|mrc)_(\d+)", region)
    if match:
        return ("u_" + match.group(1), match.group(2))
    if region == "clock_root":
        return None
    return ("u_" + region, "")


def label_cells(components, nets, macros, groups):
    """Named cells take the unit of their name, and other cells the unit of the region
    group that they belong to. Logic outside any unit region joins the nearest unit whose
    cells it feeds, walking back from every labelled cell at once and stopping at flops,
    macros and clock nets."""
    index = {component[0]: number for number, component in enumerate(components)}

    def stops(number):
        macro = macros[components[number][1]]
        return macro["block"] or bool(macro["pins"] & CLOCK_PINS)

    driver_of = []
    inputs = [[] for _ in components]
    for connections, clock in nets:
        if clock:
            continue
        driver = None
        loads = []
        for instance, pin in connections:
            number = index.get(instance)
            if number is None:
                continue
            if pin in macros[components[number][1]]["outputs"]:
                driver = number
            elif pin not in SCAN_PINS:
                loads.append(number)
        if driver is None:
            continue
        for number in loads:
            inputs[number].append(len(driver_of))
        driver_of.append(driver)

    label = {}
    for number, component in enumerate(components):
        unit = unit_of(component[0])
        if unit is None and component[0] in groups:
            unit = region_unit(groups[component[0]])
        if unit:
            label[number] = unit

    front = list(label)
    while front:
        following = []
        for number in front:
            for net in inputs[number]:
                source = driver_of[net]
                if source in label or stops(source):
                    continue
                label[source] = label[number]
                following.append(source)
        front = following
    return label


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------


def colour(text):
    return int(text.lstrip("#"), 16)


def text_region(text, height, dbu):
    # The generator's capital letters stand 0.7 of the magnification high
    generator = db.TextGenerator.default_generator()
    return generator.text(text, dbu, height / 0.7)


def pin_group(name):
    if name.startswith("rx_"):
        return "sample"
    if name.startswith("sym_"):
        return "symbol"
    return "west"


def build(design, units, die, components, pins, macros, label, unit_table, regions):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(design)

    layers = {}
    properties = []

    def add_layer(key, name, fill, frame, pattern, width=1):
        layers[key] = layout.layer(len(layers) + 1, 0, name)
        properties.append((len(layers), fill, frame, pattern, width))
        return layers[key]

    # Layers
    add_layer("glue", "glue", GLUE_COLOUR, GLUE_COLOUR, 0)
    for key, name, fill in unit_table:
        add_layer(key, name, fill, fill, 0)
    add_layer("sram", "sram", None, SRAM_COLOUR, 1, 2)
    for group, name, fill in PIN_GROUPS:
        add_layer(group, name, fill, fill, 0)
    add_layer("outline", "outline", None, "#000000", 1, 1)
    add_layer("region", "region", None, "#000000", 1, 1)
    add_layer("text", "text", TEXT_COLOUR, TEXT_COLOUR, 0)

    # Cells
    counts = {key: 0 for key, _, _ in unit_table}
    srams = []
    for number, (name, master, x, y, orient) in enumerate(components):
        if PHYSICAL_ONLY.match(master):
            continue
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            sys.exit(f"unit_picture: no LEF size for {master} ({name})")
        box = cell_box(x, y, orient, macro["size"], units)
        if macro["block"]:
            srams.append((name, box))
            continue
        unit = label.get(number)
        coloured = unit is not None and not CLOCK_GATE.match(master) and \
            (unit_of(name) is not None or SYNTHESIS_NAME.match(name))
        if coloured and unit not in counts:
            sys.exit(f"unit_picture: cell {name} belongs to unit {' '.join(unit)}, which has no colour")
        key = unit if coloured else "glue"
        if coloured:
            counts[unit] += 1
        top.shapes(layers[key]).insert(box)

    # Die outline and the placement regions
    top.shapes(layers["outline"]).insert(db.Box(die))
    for boxes in regions.values():
        for box in boxes:
            top.shapes(layers["region"]).insert(box)

    # SRAMs with their instance names inside
    for name, box in srams:
        top.shapes(layers["sram"]).insert(box)
        label_text = name.replace("\\", "")
        height = min(box.height() * 0.18, 22 * units)
        region = text_region(label_text, height / units, layout.dbu)
        region.move(box.center().x - region.bbox().center().x, box.center().y - region.bbox().center().y)
        top.shapes(layers["text"]).insert(region)

    # Port pins as marks that stand out from the edge
    mark_length = round(die.height() * 0.02)
    mark_width = round(die.height() * 0.004)
    for name, box in pins:
        centre = box.center()
        if centre.y <= die.bottom + mark_length:
            mark = db.Box(centre.x - mark_width // 2, die.bottom - mark_length, centre.x + mark_width // 2, die.bottom)
        elif centre.y >= die.top - mark_length:
            mark = db.Box(centre.x - mark_width // 2, die.top, centre.x + mark_width // 2, die.top + mark_length)
        elif centre.x <= die.left + mark_length:
            mark = db.Box(die.left - mark_length, centre.y - mark_width // 2, die.left, centre.y + mark_width // 2)
        else:
            mark = db.Box(die.right, centre.y - mark_width // 2, die.right + mark_length, centre.y + mark_width // 2)
        top.shapes(layers[pin_group(name)]).insert(mark)

    # Legend below the die, fingers in the first row. An entry starts on a column line
    # unless the text before it runs past that line.
    fingers = [(key, name) for key, name, _ in unit_table if key[0] == "u_finger"]
    others = [(key, name) for key, name, _ in unit_table if key[0] not in ("u_finger", "u_mrc")]
    channels = [(key, name) for key, name, _ in unit_table if key[0] == "u_mrc"]
    rows = [fingers, others, channels + [("sram", "SRAM")],
            [("glue", "clock tree, repair, glue")] + [(group, name) for group, name, _ in PIN_GROUPS]]
    column_width = die.width() / LEGEND_COLUMNS
    row_height = round(die.height() * LEGEND_ROW)
    swatch = round(row_height * 0.6)
    gap = swatch // 2
    legend_top = die.bottom - 2 * mark_length - row_height // 2
    for row, entries in enumerate(rows):
        bottom = legend_top - (row + 1) * row_height
        end = die.left
        for position, (key, name) in enumerate(entries):
            left = max(round(die.left + position * column_width), end + 2 * gap)
            top.shapes(layers[key]).insert(db.Box(left, bottom, left + 3 * swatch // 2, bottom + swatch))
            region = text_region(name, swatch * 0.72 / units, layout.dbu)
            text_box = region.bbox()
            region.move(left + 3 * swatch // 2 + gap - text_box.left,
                        bottom + (swatch - text_box.height()) // 2 - text_box.bottom)
            top.shapes(layers["text"]).insert(region)
            end = region.bbox().right

    return layout, top, properties, counts


def render(layout, top, properties, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, pattern, line_width in properties:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{index + 1}"
        node.frame_color = colour(frame)
        node.fill_color = colour(fill or frame)
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = top.dbbox().enlarged(top.dbbox().width() * 0.01)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(png_path, width, height, 0, 3, 0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", help="LEF files, by default the kit's cells and the design's SRAMs")
    parser.add_argument("--fingers", type=int, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        with open(args.design) as handle:
            sram_names = json.load(handle)["macros"]
        lefs = [CELL_LEF] + [os.path.join(SRAM_LEF, f"{name}.lef") for name in sram_names]
    macros = read_lef(lefs)

    design, units, die, components, pins, nets, regions, groups = read_def(args.def_path)
    if not components:
        sys.exit(f"unit_picture: {args.def_path} has no placed components")

    if args.fingers > len(FINGER_COLOURS):
        sys.exit(f"unit_picture: no colours for {args.fingers} fingers")
    unit_table = [(("u_finger", str(finger)), f"finger {finger}", FINGER_COLOURS[finger])
                  for finger in range(args.fingers)] + UNITS

    label = label_cells(components, nets, macros, groups)
    layout, top, properties, counts = build(design, units, die, components, pins, macros, label, unit_table, regions)
    empty = [name for key, name, _ in unit_table if counts[key] == 0]
    if empty:
        sys.exit(f"unit_picture: no cells in {', '.join(empty)}")

    render(layout, top, properties, args.png, args.width)
    for key, name, _ in unit_table:
        print(f"{name:14s} {counts[key]:6d}")
    print(f"unit_picture: {args.png}")


if __name__ == "__main__":
    main()
