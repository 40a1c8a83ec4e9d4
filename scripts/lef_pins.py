#!/usr/bin/env python3
# ============================================================================
# lef_pins.py  Compare the pins of two block LEFs
# ============================================================================
import argparse
import re
import sys


def read_pins(path):
    """Shapes, direction and use of every pin, its antenna lines apart, and the macro's size."""
    pins = {}
    antennas = {}
    size = None
    pin = None
    lines = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SIZE" and pin is None:
            size = " ".join(fields)
        if fields[0] == "PIN" and pin is None:
            pin = fields[1]
            lines = []
            continue
        if pin is not None:
            if fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pins[pin] = " ".join(lines)
                pin = None
            elif not fields[0].startswith("ANTENNA"):
                lines.append(re.sub(r"\s+", " ", line.strip()))
            else:
                antennas.setdefault(pin, []).append(" ".join(fields))
    return size, pins, antennas


def main():
    parser = argparse.ArgumentParser(description="The pins and size of a block LEF against a reference")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference_size, reference, reference_antennas = read_pins(arguments.reference)
    candidate_size, candidate, candidate_antennas = read_pins(arguments.candidate)
    if not reference:
        sys.exit(f"lef_pins: no pin in {arguments.reference}")
    faults = []
    if reference_size != candidate_size:
        faults.append(f"size {candidate_size} against {reference_size}")
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f"pin {name} missing")
        elif name not in reference:
            faults.append(f"pin {name} added")
        elif reference[name] != candidate[name]:
            faults.append(f"pin {name} differs")
    # The antenna areas follow the wires on the pin's net, which a metal change may redraw
    antenna_changes = [name for name in sorted(reference) if name in candidate
                       and reference_antennas.get(name) != candidate_antennas.get(name)]
    for fault in faults:
        print(f"lef_pins: {fault}")
    for name in antenna_changes:
        print(f"lef_pins: note: antenna areas of pin {name} differ")
    print(f"lef_pins: {len(reference)} pins compared (shapes, direction, use), {len(faults)} differences, "
          f"antenna areas differ on {len(antenna_changes)}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
