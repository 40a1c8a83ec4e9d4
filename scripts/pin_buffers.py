#!/usr/bin/env python3
# ============================================================================
# pin_buffers.py  Each clock pin drives one buffer beside it
# ============================================================================
import argparse
import math
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|PINS|NETS)\b")


def sections(path):
    """Statements of the COMPONENTS, PINS and NETS sections, one string each."""
    found = {"COMPONENTS": [], "PINS": [], "NETS": []}
    units = None
    name = None
    statement = []
    for line in open(path):
        text = line.strip()
        if units is None and text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        if name is None:
            match = SECTION.match(text)
            if match:
                name = match.group(1)
            continue
        if text.startswith("END " + name):
            name = None
            continue
        if text.startswith("- ") and statement:
            found[name].append(" ".join(statement))
            statement = []
        statement.append(text)
        if text.endswith(";"):
            found[name].append(" ".join(statement))
            statement = []
    if units is None:
        raise ValueError("no UNITS DISTANCE line")
    return found, units


def check(path, clocks, limit_um, buffer_pattern):
    found, units = sections(path)
    places = {}
    masters = {}
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            masters[match.group(1)] = match.group(2)
            places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    for statement in found["PINS"]:
        match = re.match(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            pins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    loads = {}
    for statement in found["NETS"]:
        match = re.match(r"- (\S+) ", statement)
        if match and match.group(1) in clocks:
            head = statement.split("+")[0]
            loads[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)

    errors = []
    rows = []
    for clock in clocks:
        if clock not in pins:
            errors.append(f"{clock}: no placed pin")
            continue
        if clock not in loads:
            errors.append(f"{clock}: no net")
            continue
        cells = [(instance, pin) for instance, pin in loads[clock] if instance != "PIN"]
        if len(cells) != 1:
            errors.append(f"{clock}: the pin drives {len(cells)} cell pins, not one")
            continue
        instance, pin = cells[0]
        master = masters.get(instance)
        if master is None:
            errors.append(f"{clock}: {instance} is not placed")
            continue
        if not re.fullmatch(buffer_pattern, master):
            errors.append(f"{clock}: {instance} is a {master}, not a clock pin buffer")
        distance = math.dist(pins[clock], places[instance])
        rows.append(f"{clock:10s} {instance:24s} {master:16s} {distance:8.1f} um")
        if distance > limit_um:
            errors.append(f"{clock}: {instance} stands {distance:.1f} um from the pin, over {limit_um:g} um")
    return rows, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", default="core_clk,axi_clk")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--buffer", default=r"sg13g2_buf_8")
    arguments = parser.parse_args()
    try:
        rows, errors = check(arguments.def_file, arguments.clocks.split(","), arguments.limit, arguments.buffer)
    except (OSError, ValueError) as error:
        print(f"PIN BUFFERS FAIL: {error}")
        return 1
    print(f"{'clock':10s} {'buffer':24s} {'cell':16s} {'from pin':>11s}")
    for row in rows:
        print(row)
    for error in errors:
        print(f"FAIL: {error}")
    print("PIN BUFFERS " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
