#!/usr/bin/env python3
# ============================================================================
# flop_counts.py  Flops and latches by unit, kind and scan chain
# ============================================================================
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
DECLARATIONS = ("input", "output", "inout", "wire")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")
SCAN_OUT_GATE = re.compile(r"^sg13g2_and2_")
SPARE = re.compile(r"^spare_([a-z]+)((?:_\d+)?)_\d+_")
LOCKUP_PREFIX = "scan_lockup_"
CHAIN_ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$")

KINDS = ["plain", "scan", "spare", "lockup", "latch"]


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# Strict reader
def statements(path):
    tokens = []
    comment = False
    with open(path) as source:
        for number, text in enumerate(source, 1):
            text = text.split("//")[0]
            if comment or "/*" in text:
                parts = re.split(r"(/\*|\*/)", text)
                text = ""
                for part in parts:
                    if part in ("/*", "*/"):
                        comment = part == "/*"
                    elif not comment:
                        text += part
            position = 0
            for match in TOKEN.finditer(text):
                if text[position:match.start()].strip():
                    raise NetlistError("line %d: cannot parse: %s" % (number, text.strip()))
                position = match.end()
                tokens.append((match.group(0), number))
                if match.group(0) == ";" or match.group(0) == "endmodule":
                    yield tokens
                    tokens = []
            if text[position:].strip():
                raise NetlistError("line %d: cannot parse: %s" % (number, text.strip()))
    if tokens or comment:
        raise NetlistError("line %d: file ends inside a statement" % (tokens[0][1] if tokens else number))


class Cursor:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("line %d: cannot parse: expected %s, found %s in '%s'"
                               % (self.tokens[min(self.index, len(self.tokens) - 1)][1], expected or "a token",
                                  token, " ".join(text for text, _ in self.tokens)[:120]))
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", token) or token in DECLARATIONS:
            self.index -= 1
            self.take("a name")
        return token.lstrip("\\")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.take("a number")
        return int(token)


def net_bits(cursor, widths):
    token = cursor.peek()
    if token == "{":
        cursor.take("{")
        bits = net_bits(cursor, widths)
        while cursor.peek() == ",":
            cursor.take(",")
            bits += net_bits(cursor, widths)
        cursor.take("}")
        return bits
    if token is not None and "'" in token:
        cursor.take()
        return ["constant"] * int(token.split("'")[0])
    name = cursor.name()
    if cursor.peek() != "[":
        if widths.get(name):
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]
    cursor.take("[")
    high = cursor.number()
    low = high
    if cursor.peek() == ":":
        cursor.take(":")
        low = cursor.number()
    cursor.take("]")
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_netlist(path):
    instances = []
    assigns = {}
    inputs = set()
    widths = {}
    ended = False
    for tokens in statements(path):
        cursor = Cursor(tokens)
        first = cursor.peek()
        if ended:
            raise NetlistError("line %d: cannot parse: statement after endmodule" % tokens[0][1])
        if first == "module":
            cursor.take()
            cursor.name()
            if cursor.peek() == "(":
                cursor.take("(")
                while cursor.peek() != ")":
                    cursor.name()
                    if cursor.peek() != ")":
                        cursor.take(",")
                cursor.take(")")
            cursor.take(";")
        elif first == "endmodule":
            cursor.take()
            ended = True
        elif first in DECLARATIONS:
            cursor.take()
            span = None
            if cursor.peek() == "[":
                cursor.take("[")
                high = cursor.number()
                cursor.take(":")
                span = (high, cursor.number())
                cursor.take("]")
            while True:
                name = cursor.name()
                widths[name] = span
                if first == "input":
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        inputs.update("%s[%d]" % (name, bit) for bit in range(span[0], span[1] + step, step))
                    else:
                        inputs.add(name)
                if cursor.peek() == ";":
                    break
                cursor.take(",")
            cursor.take(";")
        elif first == "assign":
            cursor.take()
            left = net_bits(cursor, widths)
            cursor.take("=")
            right = net_bits(cursor, widths)
            cursor.take(";")
            if len(left) != len(right):
                raise NetlistError("line %d: cannot parse: widths differ in assign" % tokens[0][1])
            assigns.update(zip(left, right))
        else:
            cell = cursor.name()
            instance = Instance(cell, cursor.name())
            cursor.take("(")
            while cursor.peek() != ")":
                cursor.take(".")
                pin = cursor.name()
                cursor.take("(")
                instance.pins[pin] = net_bits(cursor, widths) if cursor.peek() != ")" else []
                cursor.take(")")
                if cursor.peek() != ")":
                    cursor.take(",")
            cursor.take(")")
            cursor.take(";")
            instances.append(instance)
    if not ended:
        raise NetlistError("%s: no endmodule, the netlist is truncated" % path)
    return instances, assigns, inputs


# Units and kinds
def unit_of(instance):
    spare = SPARE.match(instance.name)
    if spare:
        index = spare.group(2)
        return "u_" + spare.group(1) + ("[%s]" % index[1:] if index else "")
    if instance.name.startswith(LOCKUP_PREFIX):
        return "(scan lockup)"
    if "." not in instance.name:
        return "(top)"
    return instance.name.split(".")[0]


def kind_of(instance):
    if SCAN_FLOP.match(instance.cell):
        return "spare" if SPARE.match(instance.name) else "scan"
    if PLAIN_FLOP.match(instance.cell):
        return "spare" if SPARE.match(instance.name) else "plain"
    if LATCH.match(instance.cell):
        return "lockup" if instance.name.startswith(LOCKUP_PREFIX) else "latch"
    if CLOCK_GATE.match(instance.cell):
        return "gate"
    return None


def unit_order(unit):
    return [unit.startswith("(")] + [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)]


def first_pin(instance, pin):
    bits = instance.pins.get(pin) or [None]
    return bits[0]


# Scan chains
def read_chain_report(path):
    chains = {}
    with open(path) as report:
        for number, text in enumerate(report, 1):
            text = text.strip()
            if not text or text.startswith("chain"):
                continue
            row = CHAIN_ROW.match(text)
            if not row:
                raise NetlistError("%s line %d: cannot parse: %s" % (path, number, text))
            chains[int(row.group(1))] = (int(row.group(2)), int(row.group(3)),
                                         row.group(4).replace("\\", ""), row.group(5).replace("\\", ""))
    if not chains:
        raise NetlistError("%s: no chains" % path)
    return chains


def trace_chains(instances, assigns, inputs, count):
    drivers = {}
    for instance in instances:
        for pin in ("Q", "X", "Y"):
            for net in instance.pins.get(pin, []):
                drivers[net] = instance

    # Repair splits some scan paths with inverter pairs, so the trace passes inverters too
    def source(net):
        while net is not None:
            net = assigns.get(net, net)
            if net in inputs:
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            if BUFFER.match(driver.cell):
                net = first_pin(driver, "A")
            elif kind_of(driver) in KINDS:
                return driver.name
            else:
                return None
        return None

    following = collections.defaultdict(list)
    for instance in instances:
        kind = kind_of(instance)
        if kind in ("scan", "lockup"):
            scan_input = first_pin(instance, "SCD" if kind == "scan" else "D")
            following[source(scan_input)].append(instance)

    chains = {}
    for chain in range(count):
        members = []
        node = "scan_in[%d]" % chain
        while following.get(node):
            if len(following[node]) > 1:
                raise NetlistError("chain %d forks after %s" % (chain, node))
            member = following[node][0]
            if member in members:
                raise NetlistError("chain %d loops at %s" % (chain, member.name))
            members.append(member)
            node = member.name

        # scan_out[i] passes buffers and the test_mode AND
        net = assigns.get("scan_out[%d]" % chain, "scan_out[%d]" % chain)
        while net in drivers and BUFFER.match(drivers[net].cell):
            net = assigns.get(first_pin(drivers[net], "A"), first_pin(drivers[net], "A"))
        ends = [net]
        if net in drivers and SCAN_OUT_GATE.match(drivers[net].cell):
            ends = [first_pin(drivers[net], "A"), first_pin(drivers[net], "B")]
        if not members or members[-1].name not in [source(end) for end in ends]:
            raise NetlistError("chain %d does not reach scan_out[%d]" % (chain, chain))
        chains[chain] = members
    return chains


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    print("  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                    for column, cell in enumerate(header)))
    for row in rows:
        print("  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                        for column, cell in enumerate(row)))
    print()


def main():
    parser = argparse.ArgumentParser(description="Flops and latches of a flat netlist by unit and kind")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="scan chain report; adds the scan flops of each chain by unit")
    parser.add_argument("--registers", help="register table of synthesis; adds the RTL bits it removed")
    arguments = parser.parse_args()

    try:
        instances, assigns, inputs = read_netlist(arguments.netlist)
        report = read_chain_report(arguments.chains) if arguments.chains else None
    except (NetlistError, OSError) as error:
        print("FAIL: %s" % error)
        return 1

    # Netlist by unit and kind
    counts = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    for instance in instances:
        kind = kind_of(instance)
        if kind:
            counts[unit_of(instance)][kind] += 1
            cells[kind] += 1

    removed = collections.Counter()
    kept = collections.Counter()
    if arguments.registers:
        with open(arguments.registers) as table:
            for number, text in enumerate(table, 1):
                if text.startswith("#"):
                    continue
                fields = text.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[1] not in ("kept", "removed"):
                    print("FAIL: %s line %d: cannot parse: %s" % (arguments.registers, number, text.strip()))
                    return 1
                unit = fields[0].split(".")[0]
                counts.setdefault(unit, collections.Counter())
                if fields[1] == "removed":
                    removed[unit] += 1
                else:
                    kept[unit] += 1
    units = sorted(counts, key=unit_order)

    header = ["unit"] + KINDS + ["total", "gates"] + (["removed"] if arguments.registers else [])
    rows = []
    for unit in units:
        row = [unit] + [counts[unit][kind] for kind in KINDS]
        row += [sum(row[1:]), counts[unit]["gate"]] + ([removed[unit]] if arguments.registers else [])
        rows.append(row)
    totals = ["total"] + [sum(row[column] for row in rows) for column in range(1, len(header))]
    print_table("Flops and latches of %s by unit and kind (gates: integrated clock gates)"
                % arguments.netlist, header, rows + [totals])

    failures = []
    for kind, column in list(zip(KINDS, range(1, len(KINDS) + 1))) + [("gate", header.index("gates"))]:
        if totals[column] != cells[kind]:
            failures.append("%s column sums to %d, netlist holds %d" % (kind, totals[column], cells[kind]))
    if totals[header.index("total")] != sum(cells[kind] for kind in KINDS):
        failures.append("total column does not match the netlist")
    for unit in kept:
        if kept[unit] != counts[unit]["plain"] + counts[unit]["scan"]:
            failures.append("%s keeps %d registers in synthesis, the netlist holds %d"
                            % (unit, kept[unit], counts[unit]["plain"] + counts[unit]["scan"]))

    # Scan flops by unit and chain
    if report:
        try:
            chains = trace_chains(instances, assigns, inputs, max(report) + 1)
        except NetlistError as error:
            print("FAIL: %s" % error)
            return 1
        by_unit = collections.defaultdict(collections.Counter)
        chained = set()
        for chain, members in chains.items():
            flops = [member for member in members if kind_of(member) == "scan"]
            lockups = len(members) - len(flops)
            if chain not in report or not flops:
                failures.append("chain %d is missing from the report or holds no flop" % chain)
                continue
            expected_flops, expected_lockups, first, last = report[chain]
            if (len(flops), lockups) != (expected_flops, expected_lockups):
                failures.append("chain %d holds %d flops and %d lockups, report %d and %d"
                                % (chain, len(flops), lockups, expected_flops, expected_lockups))
            if (flops[0].name, flops[-1].name) != (first, last):
                failures.append("chain %d runs from %s to %s, report %s to %s"
                                % (chain, flops[0].name, flops[-1].name, first, last))
            for member in members:
                by_unit[unit_of(member)][chain] += 1
                chained.add(member.name)
        off_chain = collections.Counter(unit_of(instance) for instance in instances
                                        if kind_of(instance) in ("scan", "lockup") and instance.name not in chained)

        header = ["unit"] + ["chain %d" % chain for chain in sorted(chains)] + ["total", "off chain"]
        rows = []
        for unit in sorted(set(by_unit) | set(off_chain), key=unit_order):
            row = [unit] + [by_unit[unit][chain] for chain in sorted(chains)]
            rows.append(row + [sum(row[1:]), off_chain[unit]])
        totals = ["total"] + [sum(row[column] for row in rows) for column in range(1, len(header))]
        print_table("Scan flops and lockup latches of each chain by unit", header, rows + [totals])

        chain_flops = sum(report[chain][0] for chain in report)
        chain_lockups = sum(report[chain][1] for chain in report)
        if totals[-2] != chain_flops + chain_lockups:
            failures.append("chains hold %d cells, report %d" % (totals[-2], chain_flops + chain_lockups))
        if totals[-2] + totals[-1] != cells["scan"] + cells["lockup"]:
            failures.append("chained and off-chain cells do not add up to the netlist's")
        print("scan flops on chains %d, lockup latches %d, scan cells off the chains %d"
              % (chain_flops, chain_lockups, totals[-1]))

    for failure in failures:
        print("FAIL: %s" % failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
