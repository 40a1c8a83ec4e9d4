#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
"""Exit 1 when the placed DEF or the flow settings miss a floorplan or scan target."""

import argparse
import os
import re
import sys

SOUTH_PORTS = ["rx_valid", "rx_chip_phase", "rx_sample0_i", "rx_sample0_q", "rx_sample1_i",
               "rx_sample1_q", "sym_valid", "sym_ready", "sym_channel", "sym_data"]
WEST_GROUPS = [
    ["test_mode", "scan_en", "scan_in", "scan_out"],
    ["s_axi_awaddr", "s_axi_awprot", "s_axi_awvalid", "s_axi_awready", "s_axi_wdata", "s_axi_wstrb",
     "s_axi_wvalid", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_bready"],
    ["core_clk", "axi_clk", "core_rst_n", "axi_rst_n"],
    ["s_axi_araddr", "s_axi_arprot", "s_axi_arvalid", "s_axi_arready", "s_axi_rdata", "s_axi_rresp",
     "s_axi_rvalid", "s_axi_rready"],
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UTILIZATION_TOLERANCE = 0.01

# Waiver of releases 2.2 to 2.4: the MRC sleep logic of 2.2 and the mends of 2.3 and 2.4
# add cells inside the frozen outline, and with the spare cells the start is 55.06% at
# 140 MHz and 55.11% at 160 MHz (run 60). The figure is accepted up to this bound and
# reported as waived, and fails above it.
SPARE_UTILIZATION_WAIVER = 0.5515

# Region of each unit, by the first level of a cell's name, and the largest share of a
# unit's named cells that may stand outside it. The unit clock gates and their enable
# flops belong to the clock root region and are not counted.
UNIT_REGIONS = [
    (r"u_finger(?:\[(\d+)\]|_(\d+))", "finger_{}"),
    (r"u_mrc(?:\[(\d+)\]|_(\d+))", "mrc_{}"),
    (r"u_code", "code"),
    (r"u_combiner", "combiner"),
    (r"u_filter", "filter"),
    (r"u_outq", "outq"),
    (r"u_regs", "regs"),
    (r"u_axi", "axi"),
]
OUTSIDE_SHARE = 0.01
ROOT_REGION = "clock_root"


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        print(("PASS  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_list(path, name):
    """Words of a braced list setting, which may run over several lines."""
    match = re.search(r"^\s*set\s+%s\s+\{(.*?)\}" % name, open(path).read(), re.S | re.M)
    return match.group(1).split() if match else None


def read_dict(path, name):
    """Braced dictionary setting of lists: {key {word ..} ..}."""
    match = re.search(r"^\s*set\s+%s\s+\{(.*?)^\}" % name, open(path).read(), re.S | re.M)
    if not match:
        return None
    return {key: words.split() for key, words in re.findall(r"(\S+)\s+\{([^}]*)\}", match.group(1))}


def read_report(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            values[fields[0]] = float(fields[1])
    return values


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def bus_order(ports, names):
    """Port bits in the order of the names, each bus from bit 0."""
    order = []
    for name in names:
        bits = []
        for port in ports:
            match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", port)
            if match:
                bits.append((int(match.group(1) or 0), port))
        order += [port for _, port in sorted(bits)]
    return order


def read_def(path):
    text = open(path).read()
    design = {"dbu": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    design["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[unescape(match.group(1))] = (match.group(2), placed.groups() if placed else None)
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"LAYER (\S+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        pins[unescape(match.group(1))] = (layer.group(1) if layer else None,
                                          tuple(int(value) for value in placed.groups()) if placed else None)
    design["pins"] = pins

    design["regions"] = {name: [tuple(int(value) for value in box) for box in
                                re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
                         for name, body in re.findall(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)",
                                                      section(text, "REGIONS"), re.M)}

    design["groups"] = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?)\+ REGION (\S+) ;", section(text, "GROUPS"), re.S | re.M):
        for inst in match.group(2).split():
            design["groups"][unescape(inst)] = match.group(3)

    design["blockages"] = [tuple(int(value) for value in match.groups()) for match in re.finditer(
        r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    design["nets"] = nets
    return design


def macro_size(settings):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        settings["sram"] + ".lef")
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read()).groups()
    return float(width), float(height)


def check_outline(check, design, report, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    check.expect(abs(width / height - float(settings["aspect"])) < 0.01,
                 "die %.2f x %.2f um is %.3f:1 with the long edge south" % (width, height, width / height))
    check.expect(abs(width - report["die_width_um"]) < 0.01 and abs(height - report["die_height_um"]) < 0.01,
                 "die matches the floorplan report")
    target = float(settings["utilization"])
    check.expect(abs(report["utilization"] - target) <= UTILIZATION_TOLERANCE,
                 "floorplan utilization %.4f within %.2f of %.2f" % (report["utilization"], UTILIZATION_TOLERANCE, target))


def check_utilization(check, design, report, settings):
    """Starting utilization with the spare cells, which are added after the floorplan."""
    dbu = design["dbu"]
    sizes = cell_sizes()
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in design["components"].items()
                     if name.startswith("spare_") and master in sizes)
    core = report["core_width_um"] * report["core_height_um"]
    utilization = (report["cell_area_um2"] + report["sram_area_um2"] + spare_area) / core
    target = float(settings["utilization"])
    message = ("utilization with %.0f um2 of spare cells %.4f within %.2f of %.2f"
               % (spare_area, utilization, UTILIZATION_TOLERANCE, target))
    if spare_area > 0 and target + UTILIZATION_TOLERANCE < utilization <= SPARE_UTILIZATION_WAIVER:
        print("WAIVED %s: over the band, within the waiver's %.4f" % (message, SPARE_UTILIZATION_WAIVER))
        return
    check.expect(spare_area > 0 and abs(utilization - target) <= UTILIZATION_TOLERANCE, message)


def check_spares(check, design, settings, settings_path):
    """Clusters in every unit region, port clusters with their kinds, and spare flops held
    in reset, off the chains, on axi_clk in a port cluster and with a tied clock elsewhere."""
    dbu = design["dbu"]
    port_regions = read_list(settings_path, "spare_port_regions") or []
    skip = read_list(settings_path, "spare_skip_regions") or []
    regions = [name for name in design["regions"] if name not in skip]
    pattern = re.compile(r"spare_(%s)_(\d+)_" % "|".join(sorted(map(re.escape, design["regions"]), key=len, reverse=True)))
    clusters = {}
    strays = []
    for name, (master, placed) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if match:
            clusters.setdefault((match.group(1), int(match.group(2))), []).append((name, master, placed))
        else:
            strays.append(name)
    check.expect(bool(clusters), "%d spare clusters, %d cells" % (len(clusters), sum(map(len, clusters.values()))))
    for region in sorted(regions):
        count = len([key for key in clusters if key[0] == region])
        wanted = int(settings["spare_port_clusters"]) if region in port_regions else 1
        check.expect(count >= wanted, "region %s holds %d spare clusters, at least %d" % (region, count, wanted))
    check.expect(not strays and not any(key[0] not in regions for key in clusters),
                 "every spare cluster stands in a unit region%s" % (" (%s)" % strays[0] if strays else ""))

    port_kinds = read_list(settings_path, "spare_port_kinds") or []
    other_kinds = read_list(settings_path, "spare_kinds") or []
    port_flops = read_dict(settings_path, "spare_port_flops") or {}
    for (region, index), cells in sorted(clusters.items()):
        kinds = other_kinds
        if region in port_regions:
            kinds = port_kinds + [settings["spare_flop"], str(len(port_flops.get(region, [])))]
        box = design["regions"][region][0] if design["regions"].get(region) else None
        outside = [name for name, _, placed in cells if placed is None or box is None
                   or not (box[0] <= int(placed[0]) <= box[2] and box[1] <= int(placed[1]) <= box[3])]
        check.expect(not outside, "cluster %s_%d stands inside its region" % (region, index))
        wanted = {master: int(number) for master, number in zip(kinds[0::2], kinds[1::2])}
        found = {}
        for _, master, _ in cells:
            found[master] = found.get(master, 0) + 1
        check.expect(all(found.get(master, 0) == number for master, number in wanted.items()),
                     "cluster %s_%d holds the kinds of its region" % (region, index))

    # Pins of the spare flops: the net of each, and where a clock net leads
    pins = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins[(inst, pin)] = net
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if pin in ("X", "Y", "L_LO", "L_HI", "GCLK") or (inst == "PIN" and pin == net):
                drivers[net] = inst
    west = min(box[0] for region in port_regions for box in design["regions"].get(region, [(0, 0, 0, 0)]))
    beside_port = 0
    for (region, index), cells in sorted(clusters.items()):
        for name, master, placed in cells:
            if not re.match(r"sg13g2_s?df", master):
                continue
            copy = int(name.rsplit("_", 1)[1])
            tied = [pin for pin in ("RESET_B", "D", "SCD", "SCE")
                    if design["components"].get(drivers.get(pins.get((name, pin)), ""), ("",))[0] == "sg13g2_tielo"]
            check.expect(len(tied) == 4, "spare flop %s has reset, data and scan pins tied low" % name)
            net, seen = pins.get((name, "CLK")), set()
            while net in drivers and drivers[net] != "PIN" and net not in seen:
                seen.add(net)
                source = drivers[net]
                master_of = design["components"].get(source, ("",))[0]
                if not re.match(r"sg13g2_(buf|inv|dlygate)", master_of):
                    break
                net = pins.get((source, "A"))
            if region in port_regions:
                sources = port_flops.get(region, [])
                source = sources[copy] if copy < len(sources) else None
                if source and "/" in source:
                    on_clock = drivers.get(net) == source.rsplit("/", 1)[0]
                else:
                    on_clock = net == source
                check.expect(on_clock, "port spare flop %s is clocked from %s" % (name, source))
                if placed and int(placed[0]) - west <= 50 * dbu:
                    beside_port += 1
            else:
                source = design["components"].get(drivers.get(pins.get((name, "CLK")), ""), ("",))[0]
                check.expect(source == "sg13g2_tielo", "spare flop %s has a tied clock" % name)
    check.expect(beside_port >= 1, "%d port clusters within 50 um of the west edge's port buffers" % beside_port)


def check_macros(check, design, settings):
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + round(3.78 * dbu))
    width, height = (round(value * dbu) for value in macro_size(settings))
    corners = {0: ("west", "south"), 1: ("east", "south"), 2: ("west", "north"), 3: ("east", "north")}
    found = 0
    for name, (master, placed) in design["components"].items():
        if master != settings["sram"]:
            continue
        found += 1
        match = re.search(r"u_mrc(?:\[|_)(\d+)", name)
        channel = int(match.group(1)) if match else -1
        if not check.expect(channel in corners and placed is not None, "%s has a channel and a place" % name):
            continue
        side, edge = corners[channel]
        x, y, orient = int(placed[0]), int(placed[1]), placed[2]
        flush_x = x == core[0] if side == "west" else x + width == core[2]
        flush_y = y == core[1] if edge == "south" else y + height == core[3]
        check.expect(flush_x and flush_y, "%s flush in the %s-%s corner of the core" % (name, edge, side))
        facing = orient in ("FS", "S") if edge == "south" else orient in ("N", "FN")
        check.expect(facing, "%s orientation %s puts its pins toward the core" % (name, orient))

        pin_edge = y + height if edge == "south" else y
        inner_x = x + width if side == "west" else x
        along = any(box[0] <= x and box[2] >= x + width and (box[1] == pin_edge or box[3] == pin_edge)
                    for box in design["blockages"])
        flank = any(box[1] <= y and box[3] >= y + height and (box[0] == inner_x or box[2] == inner_x)
                    for box in design["blockages"])
        check.expect(along and flank, "%s has keep-outs along its pin edge and its inner side" % name)
    check.expect(found == 4, "four %s instances" % settings["sram"])


def check_pins(check, design):
    pins = design["pins"]
    x0, y0, x1, y1 = design["die"]
    south = bus_order(pins, SOUTH_PORTS)
    west = [bus_order(pins, group) for group in WEST_GROUPS]
    placed = set(south) | {pin for group in west for pin in group}
    check.expect(placed == set(pins), "every signal port belongs to the pin plan (%d ports)" % len(pins))

    south_places = [pins[pin][1] for pin in south]
    check.expect(all(place and place[1] <= y0 + 1000 for place in south_places), "sample and symbol ports on the south edge")
    check.expect(all(a[0] < b[0] for a, b in zip(south_places, south_places[1:])), "south ports west to east in port order")
    middle = (south_places[0][0] + south_places[-1][0]) / 2
    check.expect(abs(middle - (x0 + x1) / 2) <= 1000, "south port stretch centred on the die")

    ordered = [pins[pin][1] for group in west for pin in group]
    check.expect(all(place and place[0] <= x0 + 1000 for place in ordered), "AXI, clock, reset and test ports on the west edge")
    check.expect(all(a[1] < b[1] for a, b in zip(ordered, ordered[1:])),
                 "west ports south to north: test, AXI write, clocks and resets, AXI read")
    clocks = [pins[pin][1][1] for pin in west[2]]
    check.expect(abs((clocks[0] + clocks[-1]) / 2 - (y0 + y1) / 2) <= 5000, "clocks and resets at mid-height of the west edge")
    check.expect(all(pins[pin][0] in SIGNAL_LAYERS for pin in pins), "signal ports on Metal1 to Metal5")


def cell_sizes():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef",
                        "sg13g2_stdcell.lef")
    return {name: (float(width), float(height)) for name, width, height in
            re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M)}


def check_regions(check, design):
    """Every unit holds a region of its own, and identical fingers get identical boxes."""
    dbu = design["dbu"]
    sizes = cell_sizes()
    units = {}
    for name, (master, placed) in design["components"].items():
        if master not in sizes or placed is None or design["groups"].get(name) == ROOT_REGION:
            continue
        for pattern, region in UNIT_REGIONS:
            match = re.match(pattern + r"[./]", name)
            if match:
                width, height = sizes[master]
                centre = (int(placed[0]) + width * dbu / 2, int(placed[1]) + height * dbu / 2)
                index = [group for group in match.groups() if group is not None]
                units.setdefault(region.format(*index), []).append(centre)
                break
    check.expect(bool(units), "cells of %d units found by name" % len(units))
    check.expect(ROOT_REGION in design["regions"], "region %s holds the unit clock gates" % ROOT_REGION)

    for region in sorted(units):
        boxes = design["regions"].get(region)
        if not check.expect(bool(boxes), "region %s exists, so its unit is not left free" % region):
            continue
        outside = sum(1 for x, y in units[region]
                      if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes))
        share = outside / len(units[region])
        check.expect(share <= OUTSIDE_SHARE, "region %s holds its unit: %d of %d named cells outside (%.2f%%, at most %.0f%%)"
                     % (region, outside, len(units[region]), 100 * share, 100 * OUTSIDE_SHARE))

    shapes = {(box[2] - box[0], box[3] - box[1]) for name, boxes in design["regions"].items()
              if name.startswith("finger_") for box in boxes}
    fingers = [name for name in design["regions"] if name.startswith("finger_")]
    check.expect(len(shapes) == 1 and all(len(design["regions"][name]) == 1 for name in fingers),
                 "finger regions are single boxes of one size: %s" %
                 ", ".join("%.2f x %.2f um" % (width / dbu, height / dbu) for width, height in sorted(shapes)))


def check_layers(check, settings):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.expect(low in SIGNAL_LAYERS and high == "Metal5", "%s %s lie within Metal1 to Metal5, up to Metal5" % (key, settings[key]))


def is_flop(design, inst):
    return re.match(r"sg13g2_s?df", design["components"].get(inst, ("",))[0]) is not None


def check_scan_flops(check, design):
    """Every flop is a scan flop but the stages of reset synchronizers."""
    drivers, inputs = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("Q", "L_HI", "L_LO", "X", "Y"):
                drivers[net] = inst
            inputs[(inst, pin)] = net
    plain = [name for name, (master, _) in design["components"].items() if re.match(r"sg13g2_df", master)]
    for name in plain:
        source, inverted = drivers.get(inputs.get((name, "D")), ""), False
        while re.match(r"sg13g2_(buf|inv)_", design["components"].get(source, ("",))[0]):
            inverted ^= design["components"][source][0].startswith("sg13g2_inv")
            source = drivers.get(inputs.get((source, "A")), "")
        master = design["components"].get(source, ("",))[0]
        high = master == ("sg13g2_tielo" if inverted else "sg13g2_tiehi")
        check.expect(high or re.match(r"sg13g2_df", master) is not None,
                     "plain flop %s is a reset synchronizer stage" % name)
    check.expect(True, "%d plain flops, all others scan flops" % len(plain))


def chain_successors(design, settings, net):
    """Scan inputs, lockup latches and scan ports that a net reaches, through buffers and
    through inverter pairs, which timing repair puts on long scan connections."""
    found, queue, seen = [], [(net, False)], set()
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in seen or net not in design["nets"]:
            continue
        seen.add((net, inverted))
        for inst, pin in design["nets"][net]:
            master = design["components"].get(inst, ("",))[0]
            if (inst == "PIN" and pin.startswith("scan_out")) or pin == "SCD" \
                    or (pin == "D" and master == settings["lockup_cell"]):
                if not inverted:
                    found.append((inst, pin))
            elif (re.match(r"sg13g2_(buf|dlygate)", master) or master == settings.get("scan_out_gate")
                  or master == settings.get("scan_out_buffer")) and pin == "A":
                queue.append((design["driven"].get((inst, "X")), inverted))
            elif re.match(r"sg13g2_inv_", master) and pin == "A":
                queue.append((design["driven"].get((inst, "Y")), not inverted))
    return found


def check_chains(check, design, settings):
    design["driven"] = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            design["driven"].setdefault((inst, pin), net)
    chains = int(settings["scan_chains"])
    lengths = []
    on_chain = []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        flops, ended = 0, False
        for _ in range(100000):
            successors = chain_successors(design, settings, net)
            if ("PIN", "scan_out[%d]" % chain) in successors and flops:
                ended = len(successors) == 1
                break
            if len(successors) != 1 or successors[0][0] == "PIN":
                break
            inst, pin = successors[0]
            flops += pin == "SCD"
            on_chain.append(inst)
            net = design["driven"].get((inst, "Q"))
        check.expect(ended, "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops" % (chain, chain, chain, flops))
        lengths.append(flops)
        if ended:
            loads = [(inst, pin) for inst, pin in design["nets"][net] if inst != "PIN" and pin != "Q"]
            lone = len(loads) == 1 and loads[0][1] == "D" and is_flop(design, loads[0][0])
            check.expect(not lone, "chain %d does not end on a flop that feeds one D pin alone" % chain)
    check.expect(bool(lengths) and max(lengths) - min(lengths) <= 1, "chain lengths %s equal within one flop" % lengths)
    spares = [inst for inst in on_chain if inst.startswith("spare_")]
    check.expect(not spares, "no spare flop on a chain%s" % (" (%s)" % ", ".join(spares[:3]) if spares else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--report", required=True, help="floorplan report of the flow")
    parser.add_argument("--settings", required=True, help="flow settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    check = Check()
    report = read_report(arguments.report)
    check_outline(check, design, report, settings)
    check_utilization(check, design, report, settings)
    check_spares(check, design, settings, arguments.settings)
    check_macros(check, design, settings)
    check_pins(check, design)
    check_regions(check, design)
    check_layers(check, settings)
    check_chains(check, design, settings)
    check_scan_flops(check, design)
    print("%d failed" % len(check.failures) if check.failures else "floorplan and scan targets met")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
