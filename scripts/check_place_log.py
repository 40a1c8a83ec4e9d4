#!/usr/bin/env python3
# ============================================================================
# check_place_log.py  Verdicts of the placed-database checks
# ============================================================================
import argparse
import re
import sys

MODE_SECTIONS = ["read_sdc {mode}", "check_setup {mode}", "endpoints {mode}"]
FUNC_SECTIONS = ["check_placement", "macros", "supply pins", "check_power_grid VDD", "check_power_grid VSS"]


def sections(path):
    """Returns {section name: list of lines} in the order of the log."""
    found = {}
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("=== "):
            current = line[4:].strip()
            found[current] = []
        elif current is not None:
            found[current].append(line)
    return found


def check_mode(path, mode):
    faults = []
    found = sections(path)
    expected = [name.format(mode=mode) for name in MODE_SECTIONS]
    if mode == "func":
        expected += FUNC_SECTIONS
    expected.append("end")
    for name in expected:
        if name not in found:
            faults.append("section '%s' missing" % name)

    # Constraints that match nothing
    for line in found.get("read_sdc %s" % mode, []):
        if re.search(r"warning|error|not found|does nothing", line, re.I):
            faults.append("constraint: %s" % line.strip())

    # Unconstrained endpoints
    lines = found.get("endpoints %s" % mode, [])
    if not any(line.startswith("endpoints listed ") for line in lines):
        faults.append("no endpoint count in mode %s" % mode)
    faults += [line for line in lines if line.startswith("unconstrained:")]

    if mode == "func":
        if "placement legal" not in found.get("check_placement", []):
            faults.append("placement not legal: %s" % " ".join(found.get("check_placement", []))[:300])
        macros = found.get("macros", [])
        legal = [line for line in macros if line.startswith("macro legal:")]
        faults += [line for line in macros if line.startswith("illegal macro:")]
        if not legal:
            faults.append("no macro found")
        supply = found.get("supply pins", [])
        faults += [line for line in supply if line.startswith("unconnected supply:")]
        if "unconnected supply pins 0" not in supply:
            faults.append("supply pin count missing or not zero")
        for net in ("VDD", "VSS"):
            if "power grid connected: %s" % net not in found.get("check_power_grid %s" % net, []):
                faults.append("supply net %s not connected" % net)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Checks the logs of the placed-database checks.")
    parser.add_argument("--log", action="append", required=True, metavar="MODE=FILE",
                        help="log of one mode, such as func=build/td_rake/place_checks_func.log")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.log:
        mode, _, path = entry.partition("=")
        try:
            faults = check_mode(path, mode)
        except OSError as error:
            faults = ["cannot read %s: %s" % (path, error)]
        for fault in faults:
            print("FAIL: %s: %s" % (mode, fault))
        print("%-6s %s" % (mode, "clean" if not faults else "%d faults" % len(faults)))
        failures += len(faults)
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
