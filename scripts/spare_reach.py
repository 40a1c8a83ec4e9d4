#!/usr/bin/env python3
# ============================================================================
# spare_reach.py  Spares in reach of each changed end point
# ============================================================================
"""Exit 1 when a fix of scripts/spare_needs.txt finds fewer spares of its kinds within
the reach of one of its end points than it needs, or when an end point is not found."""

import argparse
import math
import re
import sys
from collections import defaultdict

# Function of a patch gate, and the spare kinds that can take it in its own form
KINDS = {
    "NOT": ["inv"],
    "BUF": ["buf"],
    "NAND": ["nand2"],
    "NOR": ["nor2"],
    "AND": ["and2", "mux2"],
    "OR": ["or2"],
    "XOR": ["xor2"],
    "AOI3": ["a21oi"],
    "OAI3": ["o21ai"],
}


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if placed:
            places[unescape(match.group(1))] = (match.group(2), int(placed.group(1)) / dbu,
                                                int(placed.group(2)) / dbu)
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET(.*?);", section(text, "PINS"), re.S | re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2))
        if placed:
            ports[unescape(match.group(1))] = (int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)
    return places, ports


def read_needs(path):
    fixes = defaultdict(lambda: {"points": [], "gates": {}})
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        name, point, gates = fields[0], fields[1], fields[2:]
        fixes[name]["points"].append(point)
        for gate in gates:
            if gate == "-":
                continue
            function, number = gate.split("=")
            if function not in KINDS:
                raise SystemExit(f"spare_reach: unknown function {function} in {line.strip()}")
            fixes[name]["gates"][function] = int(number)
    return fixes


def locate(point, places, ports):
    if "/" not in point:
        return ports.get(point)
    base = point.rsplit("/", 1)[0]
    found = [(x, y) for name, (_, x, y) in places.items() if name == base or name.startswith(base + "$")]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--needs", required=True)
    parser.add_argument("--reach-um", type=float, default=100.0)
    parser.add_argument("--list", action="store_true", help="print each end point that a fix does not fit")
    arguments = parser.parse_args()

    places, ports = read_def(arguments.def_file)
    spares = []
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_.+_\d+_([a-z0-9]+)_\d+_\d+$", name)
        if match and "_tie_" not in name:
            spares.append((match.group(1), x, y))
    if not spares:
        print(f"FAIL  no spare cells in {arguments.def_file}")
        return 1

    failures = 0
    print("%-12s %6s  %-40s %-40s %s" % ("fix", "points", "gates needed", "fewest spares in reach", "fits"))
    for name, fix in read_needs(arguments.needs).items():
        fewest = {function: math.inf for function in fix["gates"]}
        missing = []
        for point in fix["points"]:
            place = locate(point, places, ports)
            if place is None:
                missing.append(point)
                continue
            for function in fix["gates"]:
                count = sum(1 for kind, x, y in spares if kind in KINDS[function]
                            and math.hypot(x - place[0], y - place[1]) <= arguments.reach_um)
                fewest[function] = min(fewest[function], count)
                if arguments.list and count < fix["gates"][function]:
                    print(f"short {name} {point} at {place[0]:.1f}, {place[1]:.1f} um: {function} {count}")
        for point in missing:
            print(f"FAIL  end point {point} of {name} not found")
        fits = not missing and all(fewest[function] >= number for function, number in fix["gates"].items())
        failures += not fits
        needed = " ".join(f"{function} {number}" for function, number in fix["gates"].items()) or "none (rewire)"
        reach = " ".join(f"{function} {fewest[function]}" for function in fix["gates"]) or "-"
        print("%-12s %6d  %-40s %-40s %s" % (name, len(fix["points"]), needed, reach, "yes" if fits else "NO"))
    print(f"reach {arguments.reach_um:.0f} um, {len(spares)} spare gates and flops in the layout")
    print("PASS" if failures == 0 else f"FAIL  {failures} fixes do not fit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
