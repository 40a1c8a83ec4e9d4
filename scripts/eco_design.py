#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design file of the patched copy, from the project root
# ============================================================================

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser(description="Design file whose paths point into a patched copy")
    parser.add_argument("--tree", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(f"{arguments.tree}/design.json") as handle:
        design = json.load(handle)

    def inside(path):
        return f"{arguments.tree}/{path}"

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    # A run that names its own case folder keeps it, inside the copy
    bench["plusargs"] = [re.sub(r"\+cases=(\S+)", lambda match: f"+cases={inside(match.group(1))}", entry)
                         if "+cases=" in entry else f"{entry} +cases={inside('tests/cases')}"
                         for entry in bench["plusargs"]]
    design["model"] = inside(design["model"])

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
