#!/usr/bin/env python3
# ============================================================================
# power_report.py  Standard-cell power of the three loads
# ============================================================================
import argparse
import re
import sys

# Targets from the specification, as shares of full-load power
IDLE_SHARE_MAX = 0.15
PARTIAL_SHARE_MAX = 0.40
ANNOTATED_MIN = 0.99

NUMBER = r"([-+0-9.eE]+)"
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+%s\s+%s\s+%s\s+%s" % ((NUMBER,) * 4))
COUNT = re.compile(r"^(\w+)\s+(\d+)\s*$")


def read_report(path):
    """Returns ({group: total W}, {annotation source: pin count})."""
    groups = {}
    counts = {}
    for line in open(path):
        match = GROUP.match(line)
        if match:
            groups[match.group(1)] = float(match.group(5))
            continue
        match = COUNT.match(line)
        if match and not groups:
            counts[match.group(1)] = int(match.group(2))
    return groups, counts


def main():
    parser = argparse.ArgumentParser(description="Checks the power of the idle and partial loads against full load.")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--full", required=True)
    arguments = parser.parse_args()

    failures = 0
    cell_power = {}
    print("%-8s %12s %12s %12s %10s" % ("load", "total_mW", "macro_mW", "cells_mW", "annotated"))
    for load in ("idle", "partial", "full"):
        path = getattr(arguments, load)
        try:
            groups, counts = read_report(path)
        except OSError as error:
            print("FAIL: cannot read %s: %s" % (path, error))
            return 1
        if "Total" not in groups or "Macro" not in groups:
            print("FAIL: %s holds no power table" % path)
            return 1
        pins = sum(counts.values())
        annotated = 1.0 - counts.get("unannotated", pins) / pins if pins else 0.0
        cell_power[load] = groups["Total"] - groups["Macro"]
        print("%-8s %12.4f %12.4f %12.4f %9.1f%%" % (load, 1e3 * groups["Total"], 1e3 * groups["Macro"],
                                                     1e3 * cell_power[load], 100.0 * annotated))
        if annotated < ANNOTATED_MIN:
            print("FAIL: only %.1f%% of the pins of %s have activity from the run" % (100.0 * annotated, load))
            failures += 1

    if cell_power["full"] <= 0.0:
        print("FAIL: no full-load power")
        return 1
    for load, limit in (("idle", IDLE_SHARE_MAX), ("partial", PARTIAL_SHARE_MAX)):
        share = cell_power[load] / cell_power["full"]
        print("FIGURE power_%s_mw %.4f" % (load, 1e3 * cell_power[load]))
        print("FIGURE %s_share_pct %.2f" % (load, 100.0 * share))
        if share > limit:
            print("FAIL: %s power is %.1f%% of full load, target %.0f%%" % (load, 100.0 * share, 100.0 * limit))
            failures += 1
    print("FIGURE power_full_mw %.4f" % (1e3 * cell_power["full"]))
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
