#!/usr/bin/env python3
# ============================================================================
# gating_report.py  Share of flops behind clock gates
# ============================================================================
import argparse
import re
import sys

import netlist

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SPARE_PREFIX = "spare_"

# Targets from the specification
GATED_SHARE_MIN = 85.0
UNGATED_MAX = {"core_clk": 40, "axi_clk": 18}


def trace(net, drivers, aliases, ports):
    """Follows a clock net back to its port; returns (root, list of gate instances passed)."""
    gates = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in ports:
            return net, gates
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, gates
        instance, kind = drivers[net]
        if kind == "gate":
            gates.append(instance.name)
            net = instance.pins["CLK"][0]
        else:
            net = instance.pins["A"][0]
    return None, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="td_rake")
    parser.add_argument("--list", action="store_true", help="print every ungated flop")
    arguments = parser.parse_args()

    modules = netlist.read(arguments.netlist)
    if arguments.top not in modules:
        print("FAIL: top module %s not in %s" % (arguments.top, arguments.netlist))
        return 1
    top = modules[arguments.top]
    inner = [instance.cell for instance in top.instances if instance.cell in modules]
    if inner:
        print("FAIL: netlist is hierarchical (%s); a flat netlist is needed" % inner[0])
        return 1

    # Spare cells have tied inputs and open outputs, and take no part in the function. A
    # spare flop on a clock tree loads it in every cycle, so it is counted.
    spares = [instance for instance in top.instances if instance.name.startswith(SPARE_PREFIX)]
    instances = [instance for instance in top.instances if not instance.name.startswith(SPARE_PREFIX)]
    spare_flops = [instance for instance in spares if FLOP.match(instance.cell)]

    drivers = {}
    for instance in instances:
        if GATE.match(instance.cell):
            drivers[instance.pins["GCLK"][0]] = (instance, "gate")
        elif BUFFER.match(instance.cell):
            drivers[instance.pins["X"][0]] = (instance, "buffer")
        elif INVERTER.match(instance.cell):
            drivers[instance.pins["Y"][0]] = (instance, "inverter")
    aliases = dict(top.assigns)
    ports = set(netlist.port_bits(top, "input"))

    clocked_spares = [instance for instance in spare_flops
                      if trace(instance.pins["CLK"][0], drivers, aliases, ports)[0] is not None]
    instances += clocked_spares
    print("spare cells left out: %d, of which flops: %d; spare flops on a clock tree, counted: %d"
          % (len(spares) - len(clocked_spares), len(spare_flops) - len(clocked_spares), len(clocked_spares)))

    totals = {}
    gated = {}
    ungated = {}
    failures = 0
    for instance in instances:
        if not FLOP.match(instance.cell):
            continue
        root, gates = trace(instance.pins["CLK"][0], drivers, aliases, ports)
        if root is None:
            print("FAIL: clock of %s does not reach a port" % instance.name)
            failures += 1
            continue
        totals[root] = totals.get(root, 0) + 1
        if gates:
            gated[root] = gated.get(root, 0) + 1
        else:
            ungated.setdefault(root, []).append(instance.name)

    flops = sum(totals.values())
    if flops == 0:
        print("FAIL: no flops found")
        return 1
    share = 100.0 * sum(gated.values()) / flops
    print("%-10s %8s %8s %8s" % ("clock", "flops", "gated", "ungated"))
    for root in sorted(totals):
        print("%-10s %8d %8d %8d" % (root, totals[root], gated.get(root, 0), len(ungated.get(root, []))))
    print("FIGURE gated_flop_pct %.2f" % share)
    if share < GATED_SHARE_MIN:
        print("FAIL: %.2f%% of flops are gated, target %.0f%%" % (share, GATED_SHARE_MIN))
        failures += 1
    for root, limit in UNGATED_MAX.items():
        count = len(ungated.get(root, []))
        print("FIGURE ungated_%s %d" % (root, count))
        if count > limit:
            print("FAIL: %d ungated flops on %s, budget %d" % (count, root, limit))
            failures += 1
    if arguments.list:
        for root in sorted(ungated):
            for name in ungated[root]:
                print("ungated %s %s" % (root, name))
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
