#!/usr/bin/env python3
# ============================================================================
# grade.py  Clock periods of a speed grade's sign-off configuration
# ============================================================================
import argparse
import json
import sys
import tomllib

PERIOD_VARIABLE = "CORE_PERIOD_NS"
TOLERANCE_NS = 1e-6


def core_period(config):
    with open(config, "rb") as handle:
        table = tomllib.load(handle)
    for mode in table.get("mode", []):
        if mode.get("name") == "func":
            value = mode.get("vars", {}).get(PERIOD_VARIABLE)
            if value is None:
                sys.exit(f"grade: {config}: the func mode sets no {PERIOD_VARIABLE}")
            return float(value)
    sys.exit(f"grade: {config}: no func mode")


def design_file(source, config, output):
    """The design file of the configuration, with the grade's clock periods.

    A configuration that names design.json itself must already hold the periods there."""
    period = core_period(config)
    periods = {"core_clk": period, "axi_clk": 2.0 * period}
    with open(source) as handle:
        design = json.load(handle)
    with open(config, "rb") as handle:
        named = tomllib.load(handle).get("design")
    seen = set()
    for clock in design["clocks"]:
        wanted = periods.get(clock["port"])
        if wanted is None:
            sys.exit(f"grade: {source}: clock {clock['port']} has no period in the grade")
        if named == source and abs(clock["period_ns"] - wanted) > TOLERANCE_NS:
            sys.exit(f"grade: {source} gives {clock['port']} {clock['period_ns']} ns, "
                     f"{config} {wanted:g} ns")
        clock["period_ns"] = round(wanted, 6)
        clock["target_ns"] = round(wanted, 6)
        seen.add(clock["port"])
    if seen != set(periods):
        sys.exit(f"grade: {source}: clocks {sorted(seen)}, expected {sorted(periods)}")
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    period = commands.add_parser("period")
    period.add_argument("config")
    design = commands.add_parser("design")
    design.add_argument("source")
    design.add_argument("config")
    design.add_argument("output")
    arguments = parser.parse_args()

    if arguments.command == "period":
        print(f"{core_period(arguments.config):g}")
    else:
        design_file(arguments.source, arguments.config, arguments.output)


if __name__ == "__main__":
    main()
