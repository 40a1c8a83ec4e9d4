#!/usr/bin/env python3
# ============================================================================
# cell_classes.py  Placed cells of a layout by class
# ============================================================================

import argparse
import collections
import re
import sys

CLASSES = [
    ("logic", "Logic gates from synthesis"),
    ("flop", "Flops (scan) and lockup latches"),
    ("clock_gate", "Clock gates"),
    ("clock_buffer", "Clock-tree buffers"),
    ("reset_tree", "Reset-tree buffers"),
    ("scan_enable_tree", "scan_en tree buffers"),
    ("scan_path", "Scan path buffers and scan-out gates"),
    ("setup_buffer", "Timing repair buffers"),
    ("rule_buffer", "Slew, load and fanout buffers"),
    ("hold_sram", "Hold buffers into the SRAMs"),
    ("hold_other", "Hold buffers, other paths"),
    ("port_buffer", "Port buffers"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna diodes"),
    ("spare", "Spare cells and their tie cells"),
    ("sram", "SRAM macros"),
]

FILLER = re.compile(r"^sg13g2_(fill|decap)_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_def(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        masters[match.group(1)] = match.group(2)

    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    loads = collections.defaultdict(list)
    for net in text[start:end].split(";"):
        # Connections come before the first property, whose points are bracketed too
        net = net.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
        drivers = [pin for pin in pins if pin[1] in ("X", "Y", "L_LO", "L_HI")]
        for driver in drivers:
            loads[driver[0]] += [pin for pin in pins if pin != driver]
    return masters, loads


def sink_kind(name, masters, loads, seen=None):
    # What a buffer finally drives, through further buffers
    seen = seen or set()
    kinds = set()
    for inst, pin in loads.get(name, []):
        if inst == "PIN":
            kinds.add("port")
            continue
        master = masters.get(inst, "")
        if master.startswith("RM_"):
            kinds.add("sram")
        elif pin == "RESET_B":
            kinds.add("reset")
        elif pin == "SCE":
            kinds.add("scan_enable")
        elif pin == "SCD":
            kinds.add("scan_data")
        elif BUFFER.match(master) and inst not in seen:
            seen.add(inst)
            kinds |= sink_kind(inst, masters, loads, seen)
        else:
            kinds.add("other")
    return kinds


def classify(name, master, masters, loads):
    if FILLER.match(master):
        return None
    if master.startswith("RM_"):
        return "sram"
    if name.startswith("spare_"):
        return "spare"
    if "antenna" in master:
        return "antenna"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if "gcp" in master:
        return "clock_gate"
    if re.match(r"^sg13g2_(s?dfr|dll|dlh)", master):
        return "flop"
    if name.startswith(("scan_out", "scan_lockup")):
        return "scan_path"
    if name.startswith(("clkbuf", "clkload", "clk_")):
        return "clock_buffer"
    if name.startswith(("input", "output", "test_mode_buffer")):
        return "port_buffer"
    if not BUFFER.match(master):
        return "logic"

    kinds = sink_kind(name, masters, loads)
    if name.startswith("hold"):
        return "hold_sram" if "sram" in kinds else "hold_other"
    if kinds == {"reset"}:
        return "reset_tree"
    if kinds == {"scan_enable"}:
        return "scan_enable_tree"
    if kinds == {"scan_data"}:
        return "scan_path"
    if name.startswith("rebuffer") or name.startswith("split"):
        return "setup_buffer"
    if re.match(r"^(load|fanout|max_length|wire)", name):
        return "rule_buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    masters, loads = read_def(args.def_file)
    counts = collections.Counter()
    for name, master in masters.items():
        kind = classify(name, master, masters, loads)
        if kind:
            counts[kind] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("no placed cells read from " + args.def_file)
    print(f"{'class':<18} {'cells':>8} {'share':>7}  {args.label}")
    for key, title in CLASSES:
        print(f"{key:<18} {counts[key]:>8} {100.0 * counts[key] / total:>6.1f}%  {title}")
    print(f"{'total':<18} {total:>8}")
    standard = total - counts["sram"]
    print(f"{'standard_cells':<18} {standard:>8}")


if __name__ == "__main__":
    main()
