#!/usr/bin/env python3
# ============================================================================
# power_groups.py  Power of one load by clock-tree group
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict

UNITS = ["combiner", "filter", "mrc0", "mrc1", "mrc2", "mrc3", "outq", "fingers", "regs"]

# Row order and labels
ROWS = [
    ("trunk", "Trunk and root buffers of core_clk"),
    ("root_line", "Root flops and their delay line"),
    ("unit_gates", "Unit gates (root-level gates of the units)"),
] + [(f"branch:{unit}", f"Branch behind the {unit} gate") for unit in UNITS] + [
    ("code", "Code unit (gates, branches, logic)"),
    ("axi", "axi_clk tree, its flops and the AXI slave's logic"),
    ("spare", "Spare cells on both trees and their gates"),
    ("logic_units", "Named logic of the units outside the clock network"),
    ("logic:gates", "Logic gates from synthesis (all units)"),
    ("logic:flow", "Repair, port, reset and scan_en buffers, ties, fill"),
    ("leakage", "Leakage of every cell"),
]


def group_of(key):
    if key.startswith("root_gate:"):
        return "code" if key == "root_gate:code" else "unit_gates"
    if key.startswith("branch:"):
        unit = key.split(":", 1)[1]
        if unit == "code":
            return "code"
        if unit in ("axi",):
            return "axi"
        return key
    if key.startswith("logic:"):
        unit = key.split(":", 1)[1]
        if unit in ("flow", "gates"):
            return key
        if unit == "code":
            return "code"
        if unit == "axi":
            return "axi"
        return "logic_units"
    return key


def read_total(report):
    """Standard-cell total of a power report (Total minus Macro), in W."""
    total = macro = None
    with open(report) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["Total"] and len(fields) >= 5:
                total = float(fields[4])
            elif fields[:1] == ["Macro"] and len(fields) >= 5:
                macro = float(fields[4])
    if total is None or macro is None:
        sys.exit(f"FAIL: no Total or Macro line in {report}")
    return total - macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="JSON of report_power -instances")
    parser.add_argument("--groups", required=True, help="cell, master, group (tab separated)")
    parser.add_argument("--report", help="power report of the same run, to compare totals")
    parser.add_argument("--label", default="", help="column heading")
    arguments = parser.parse_args()

    with open(arguments.power) as stream:
        power = {row["name"]: row for row in json.load(stream)}
    groups = {}
    with open(arguments.groups) as stream:
        for line in stream:
            name, master, key = line.rstrip("\n").split("\t")
            groups[name] = (master, key)

    failures = []
    sums = defaultdict(float)
    counts = defaultdict(int)
    macro = 0.0
    for name, (master, key) in groups.items():
        if name not in power:
            failures.append(f"no power figure for {name}")
            continue
        row = power[name]
        if key == "macro":
            macro += row["total"]
            continue
        group = group_of(key)
        if group not in dict(ROWS):
            failures.append(f"{name}: group {key} has no row")
            continue
        sums[group] += row["internal"] + row["switching"]
        sums["leakage"] += row["leakage"]
        counts[group] += 1
    for name in power:
        if name not in groups:
            failures.append(f"power figure for {name}, which the database does not hold")

    total = sum(sums.values())
    print(f"{'Group':52s} {'cells':>7s} {'uW':>9s} {'share':>7s}  {arguments.label}")
    for key, label in ROWS:
        cells = counts[key] if key != "leakage" else sum(counts.values())
        print(f"{label:52s} {cells:7d} {sums[key] * 1e6:9.1f} {100 * sums[key] / total:6.1f}%")
    print(f"{'Standard cells':52s} {sum(counts.values()):7d} {total * 1e6:9.1f} {100.0:6.1f}%")
    print(f"FIGURE cells_uw {total * 1e6:.1f}")
    for key, _ in ROWS:
        print(f"FIGURE {key.replace(':', '_')}_uw {sums[key] * 1e6:.1f}")

    # Every cell must have its figure, and the groups must add up to the report of the run
    if arguments.report:
        reported = read_total(arguments.report)
        if abs(reported - total) > 1e-3 * reported:
            failures.append(f"sum {total * 1e6:.1f} uW differs from the report's {reported * 1e6:.1f} uW")
        else:
            print(f"sum equals the power report's {reported * 1e6:.1f} uW within 0.1%")

    for failure in failures[:20]:
        print("FAIL:", failure)
    if failures:
        print(f"FAIL: {len(failures)} problems")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
