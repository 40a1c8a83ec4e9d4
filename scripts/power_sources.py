#!/usr/bin/env python3
# ============================================================================
# power_sources.py  Feed points of the grid in the sign-off configuration
# ============================================================================
import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
POINTS_PER_LINE = 3


def sources(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle).get("power", {}).get("sources", {})
    return {net: sorted(tuple(point) for point in table.get(net, [])) for net in NETS}


def block(net, points):
    """The TOML lines of one net's list, a few points a line."""
    cells = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points]
    lines = [", ".join(cells[start:start + POINTS_PER_LINE])
             for start in range(0, len(cells), POINTS_PER_LINE)]
    return f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]\n"


def update(config, generated):
    with open(config) as handle:
        text = handle.read()
    for net in NETS:
        new = block(net, generated[net])
        pattern = re.compile(rf"^sources\.{net} = \[.*?^\]\n", re.S | re.M)
        if pattern.search(text):
            text = pattern.sub(lambda match: new, text)
        else:
            power = re.search(r"^\[power\]\n(?:[^\[\n].*\n|\n)*", text, re.M)
            if not power:
                sys.exit(f"power_sources: {config} has no [power] table")
            end = power.end()
            text = text[:end].rstrip("\n") + "\n" + new + text[end:]
    with open(config, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generated", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--update", action="store_true")
    args = parser.parse_args()

    generated = sources(args.generated)
    if args.update:
        update(args.config, generated)
    committed = sources(args.config)

    failed = False
    for net in NETS:
        missing = sorted(set(generated[net]) - set(committed[net]))
        extra = sorted(set(committed[net]) - set(generated[net]))
        print(f"{net}: {len(generated[net])} feed points built, {len(committed[net])} configured")
        for label, points in (("missing", missing), ("not built", extra)):
            if points:
                failed = True
                print(f"  {len(points)} {label}, first {points[0]}")
    if failed:
        sys.exit(f"power_sources: {args.config} differs from {args.generated}; run make power-sources")


if __name__ == "__main__":
    main()
