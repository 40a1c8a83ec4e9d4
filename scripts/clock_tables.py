#!/usr/bin/env python3
# ============================================================================
# clock_tables.py  Clock trees of two layouts by level and region
# ============================================================================

import csv
import json
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"


def plain(name):
    return name.replace("\\", "")


def load(prefix):
    with open(prefix + ".cells.tsv") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    with open(prefix + ".power.json") as stream:
        power = {plain(entry["name"]): entry["total"] for entry in json.load(stream)}
    cells = {}
    for row in rows:
        row["name"] = plain(row["name"])
        row["parent"] = plain(row["parent"])
        for key in ("x", "y", "wire_um"):
            row[key] = float(row[key])
        for key in ("depth", "gates", "fanout"):
            row[key] = int(row[key])
        for key in ("in_ns", "out_ns"):
            row[key] = float(row[key]) if row[key] else None
        row["power"] = power.get(row["name"], 0.0)
        row["children"] = []
        cells[row["name"]] = row
    for row in cells.values():
        if row["parent"] in cells and row["kind"] != "port":
            cells[row["parent"]]["children"].append(row["name"])
    return cells


# ----------------------------------------------------------------------------
# Regions and roles
# ----------------------------------------------------------------------------

def sink_region(row):
    name = row["name"]
    if row["master"] == SRAM:
        return "SRAMs"
    for pattern in (r"^(u_finger\[\d+\])", r"^(u_mrc\[\d+\])", r"^(u_[a-z]+)"):
        match = re.match(pattern, name)
        if match:
            return match.group(1)
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("scan_lockup"):
        return "scan lockups"
    return "other"


def role(cells, row):
    name = row["name"]
    if row["kind"] == "port":
        return ("0", "port net")
    if row["kind"] == "sink":
        return ("9", "registers and SRAMs")
    if name.startswith("clk_pad_") and "_root" in name and row["gates"] == 0:
        return ("2", "root flop line")
    if row["kind"] == "gate":
        return ("3", "unit gates") if row["gates"] == 1 else ("6", "bank gates")
    if name.startswith("clk_pad_"):
        return ("4", "delay behind unit gates")
    if row["gates"] == 0:
        return ("1", "root buffers")
    leaf = all(cells[child]["kind"] == "sink" for child in row["children"])
    if leaf:
        return ("8", "leaf buffers")
    # Level below the nearest gate, pads not counted
    level = 0
    current = row
    while current["kind"] not in ("gate", "port"):
        if not current["name"].startswith("clk_pad_"):
            level += 1
        current = cells[current["parent"]]
    if row["gates"] == 1:
        return ("5", "trunk below unit gate, level %d" % level)
    return ("7", "below bank gate, level %d" % level)


def sinks_below(cells, name, memo):
    if name in memo:
        return memo[name]
    row = cells[name]
    found = [name] if row["kind"] == "sink" else []
    for child in row["children"]:
        found += sinks_below(cells, child, memo)
    memo[name] = found
    return found


def mean(values):
    return sum(values) / len(values) if values else 0.0


def sizes(rows):
    count = defaultdict(int)
    for row in rows:
        count[re.sub(r"^sg13g2_", "", row["master"])] += 1
    return " ".join("%s:%d" % (master, count[master]) for master in sorted(count))


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def level_table(cells, clock):
    groups = defaultdict(list)
    for row in cells.values():
        if row["clock"] == clock:
            groups[role(cells, row)].append(row)
    total_power = sum(row["power"] for row in cells.values() if row["clock"] == clock)
    lines = ["| level | cells | sizes | wire um | mean out ns | max out ns | stage ns | power uW | share |",
             "|---|---:|---|---:|---:|---:|---:|---:|---:|"]
    for key in sorted(groups):
        rows = groups[key]
        arrivals = [row["out_ns"] for row in rows if row["out_ns"] is not None]
        stages = []
        for row in rows:
            parent = cells.get(row["parent"])
            if row["out_ns"] is not None and parent and parent["out_ns"] is not None and row["kind"] != "port":
                stages.append(row["out_ns"] - parent["out_ns"])
        power = sum(row["power"] for row in rows) * 1e6
        wire = sum(row["wire_um"] for row in rows)
        lines.append("| %s | %d | %s | %.0f | %.3f | %.3f | %.3f | %.0f | %.1f%% |" % (
            key[1], len(rows), sizes(rows) if key[0] not in "09" else "", wire,
            mean(arrivals), max(arrivals) if arrivals else 0.0, mean(stages), power,
            100.0 * power / (total_power * 1e6) if total_power else 0.0))
    lines.append("| total tree cells | %d | | %.0f | | | | %.0f | |" % (
        sum(1 for row in cells.values() if row["clock"] == clock and row["kind"] not in ("sink", "port")),
        sum(row["wire_um"] for row in cells.values() if row["clock"] == clock),
        total_power * 1e6))
    return lines


def region_table(cells, clock):
    memo = {}
    region_of = {}
    for row in cells.values():
        if row["clock"] == clock and row["kind"] == "sink":
            region_of[row["name"]] = sink_region(row)
    buffers = defaultdict(int)
    wire = defaultdict(float)
    power = defaultdict(float)
    for row in cells.values():
        if row["clock"] != clock or row["kind"] in ("sink", "port"):
            continue
        below = {region_of[name] for name in sinks_below(cells, row["name"], memo)}
        region = below.pop() if len(below) == 1 else "shared"
        buffers[region] += 1
        wire[region] += row["wire_um"]
        power[region] += row["power"] * 1e6
    arrivals = defaultdict(list)
    for name, region in region_of.items():
        arrivals[region].append(cells[name]["in_ns"])
    lines = ["| region | sinks | tree cells | wire um | power uW | mean ns | min ns | max ns | skew ns |",
             "|---|---:|---:|---:|---:|---:|---:|---:|---:|"]
    for region in sorted(set(arrivals) | set(buffers)):
        values = arrivals.get(region, [])
        if values:
            lines.append("| %s | %d | %d | %.0f | %.0f | %.3f | %.3f | %.3f | %.3f |" % (
                region, len(values), buffers[region], wire[region], power[region],
                mean(values), min(values), max(values), max(values) - min(values)))
        else:
            lines.append("| %s | 0 | %d | %.0f | %.0f | | | | |" % (region, buffers[region], wire[region], power[region]))
    every = [cells[name]["in_ns"] for name, region in region_of.items() if region != "SRAMs"]
    lines.append("| all registers | %d | | | | %.3f | %.3f | %.3f | %.3f |" % (
        len(every), mean(every), min(every), max(every), max(every) - min(every)))
    return lines


def gate_table(cells):
    memo = {}
    lines = ["| unit gate | CLK ns | delay cells behind | mean register ns | gate to registers ns |",
             "|---|---:|---:|---:|---:|"]
    for row in sorted(cells.values(), key=lambda row: row["name"]):
        if row["clock"] != "core_clk" or row["kind"] != "gate" or row["gates"] != 1:
            continue
        pads = sum(1 for name in descendants(cells, row["name"]) if name.startswith("clk_pad_"))
        registers = [cells[name]["in_ns"] for name in sinks_below(cells, row["name"], memo)]
        lines.append("| %s | %.3f | %d | %.3f | %.3f |" % (
            row["name"].replace(".u_cell", ""), row["in_ns"], pads, mean(registers), mean(registers) - row["in_ns"]))
    return lines


def descendants(cells, name):
    found = []
    for child in cells[name]["children"]:
        found.append(child)
        found += descendants(cells, child)
    return found


def branch(cells, name):
    chain = []
    current = cells[name]
    while True:
        chain.append(current)
        if current["parent"] not in cells:
            break
        current = cells[current["parent"]]
    return list(reversed(chain))


def port_table(cells, prefix):
    with open(prefix + ".ports.tsv") as stream:
        ports = list(csv.DictReader(stream, delimiter="\t"))
    registers = defaultdict(set)
    for row in ports:
        register = plain(row["register"])
        if register in cells and cells[register]["clock"] == "core_clk":
            registers[(row["direction"], register)].add(row["port"])
    every = [row["in_ns"] for row in cells.values()
             if row["clock"] == "core_clk" and row["kind"] == "sink" and row["master"] != SRAM]
    average = mean(every)
    lines = ["Mean arrival at core_clk registers: %.3f ns" % average, "",
             "| side | registers | unit | mean ns | min ns | max ns | mean - all ns |",
             "|---|---:|---|---:|---:|---:|---:|"]
    groups = defaultdict(list)
    for (direction, register), _ in registers.items():
        groups[(direction, sink_region(cells[register]))].append(cells[register]["in_ns"])
    for (direction, region), values in sorted(groups.items()):
        lines.append("| %s | %d | %s | %.3f | %.3f | %.3f | %+.3f |" % (
            direction, len(values), region, mean(values), min(values), max(values), mean(values) - average))
    # Branch of the latest output register and of the earliest input register
    outputs = [register for (direction, register) in registers if direction == "output"]
    inputs = [register for (direction, register) in registers if direction == "input"]
    for label, pick in (("latest output register", max(outputs, key=lambda name: cells[name]["in_ns"])),
                        ("earliest input register", min(inputs, key=lambda name: cells[name]["in_ns"]))):
        lines += ["", "Branch to the %s %s:" % (label, pick), "",
                  "| cell | master | x um | y um | in ns | out ns | wire um |", "|---|---|---:|---:|---:|---:|---:|"]
        for row in branch(cells, pick):
            lines.append("| %s | %s | %.0f | %.0f | %.3f | %.3f | %.0f |" % (
                row["name"], row["master"], row["x"], row["y"], row["in_ns"] or 0.0, row["out_ns"] or 0.0, row["wire_um"]))
    return lines


def main():
    for label, prefix in zip(sys.argv[1::2], sys.argv[2::2]):
        cells = load(prefix)
        print("## %s\n" % label)
        for clock in ("core_clk", "axi_clk"):
            print("### %s by level\n" % clock)
            print("\n".join(level_table(cells, clock)) + "\n")
            print("### %s by region\n" % clock)
            print("\n".join(region_table(cells, clock)) + "\n")
        print("### core_clk unit gates\n")
        print("\n".join(gate_table(cells)) + "\n")
        print("### core_clk port registers\n")
        print("\n".join(port_table(cells, prefix)) + "\n")


if __name__ == "__main__":
    main()
