#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Logic patch of the routed netlist onto spare cells
# ============================================================================

import argparse
import copy
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function string to a callable over big-integer bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            inner = parse_unary()
            result = lambda v, inner=inner: ~inner(v) & MASK
        elif peek() == "(":
            take()
            result = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            name = take()
            if name == "0":
                result = lambda v: 0
            elif name == "1":
                result = lambda v: MASK
            else:
                result = lambda v, name=name: v[name]
        while peek() == "'":
            take()
            result = (lambda inner: lambda v: ~inner(v) & MASK)(result)
        return result

    function = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return function


def read_liberty(paths):
    """Cells with their pin directions, output functions and a sequential flag."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                opened = stripped.count("{")
                closed = stripped.count("}")
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                    if match:
                        cell = {"inputs": [], "outputs": {}, "sequential": False}
                        cells[match.group(1)] = cell
                elif depth == 2 and cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", stripped)
                    if match:
                        pin = {"name": match.group(2), "direction": None, "function": None}
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped) \
                            or stripped.startswith("clock_gating_integrated_cell"):
                        cell["sequential"] = True
                elif depth == 3 and pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += opened - closed
                if depth <= 2 and pin is not None:
                    if pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if depth <= 1:
                    cell = None
    for cell in cells.values():
        if not cell["sequential"]:
            cell["compiled"] = {}
            for name, function in cell["outputs"].items():
                if function is None:
                    cell["sequential"] = True
                    break
                cell["compiled"][name] = parse_function(function)
    return cells


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:=]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";":
                self._statement(statement)
                statement = []
        self._index()

    def _expression(self, tokens):
        """Connection tokens to a list of bit names, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits += self._expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self._expression(part)
        if "'" in tokens[0]:
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(size)
            return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(width))]
        name = clean(tokens[0])
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{tokens[2]}]"]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _statement(self, tokens):
        head = tokens[0]
        if head in ("module", "endmodule"):
            if head == "endmodule" and len(tokens) > 1:
                self._statement(tokens[1:])
            return
        if head in ("input", "output", "wire", "inout"):
            rest = tokens[1:-1]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [clean(token) for token in rest if token != ","]:
                if width:
                    self.widths[name] = width
                if head in ("input", "output"):
                    bits = [name] if not width else \
                        [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self._expression(tokens[1:equal])
            right = self._expression(tokens[equal + 1:-1])
            for target, source in zip(left, right):
                self.assigns.append((target, source))
            return
        cell = head
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._expression(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def _index(self):
        """Drivers and loads of every bit."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            library = self.cells.get(cell)
            if library is None:
                raise SystemExit(f"eco_patch: cell {cell} of {name} is in no Liberty file")
            for pin, bits in pins.items():
                if pin in library["outputs"]:
                    for position, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, position)
                elif pin in library["inputs"]:
                    for position, bit in enumerate(bits):
                        self.loads[bit].append((name, pin, position))
        for target, source in self.assigns:
            self.driver[target] = ("=", source, 0)
            self.loads[source].append(("=", target, 0))


# ----------------------------------------------------------------------------
# Simulation with random leaf values
# ----------------------------------------------------------------------------

def leaf_key(netlist, bit):
    """A name for the value of a bit that both netlists share, or None for logic."""
    if bit in ("1'b0", "1'b1"):
        return bit
    source = netlist.driver.get(bit)
    if source is None:
        return ("port", bit) if bit in netlist.inputs else ("undriven", bit)
    name, pin, position = source
    if name == "=":
        return None
    cell = netlist.cells[netlist.instances[name][0]]
    if cell["sequential"] or "compiled" not in cell:
        return ("cell", name, pin, position)
    if not cell["inputs"]:
        return "1'b0" if cell["compiled"][pin]({}) == 0 else "1'b1"
    return None


class Values:
    def __init__(self, seed, held):
        self.seed = seed
        self.held = held
        self.cache = {}

    def leaf(self, key):
        if key == "1'b0":
            return 0
        if key == "1'b1":
            return MASK
        if key[0] == "port" and key[1] in self.held:
            return MASK if self.held[key[1]] else 0
        if key not in self.cache:
            self.cache[key] = biased_bits(random.Random(f"{self.seed}:{key}"))
        return self.cache[key]


# Share of ones in each segment of the patterns. Even values alone rarely reach a decode
# of many bits, such as one address among a thousand, so some segments are sparse or dense.
DENSITIES = [(1, 1), (1, 1), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
SEGMENT = WIDTH // len(DENSITIES)


def biased_bits(generator):
    """Random bits, with the AND of several draws (or its complement) per segment."""
    result = 0
    segment_mask = (1 << SEGMENT) - 1
    for index, (draws, dense) in enumerate(DENSITIES):
        bits = segment_mask
        for _ in range(draws):
            bits &= generator.getrandbits(SEGMENT)
        if dense:
            bits ^= segment_mask if draws > 1 else 0
        result |= bits << (index * SEGMENT)
    return result


def simulate(netlist, values):
    """Value of every bit of the netlist."""
    value = {}
    waiting = {}
    ready = deque()
    for bit in set(netlist.driver) | set(netlist.loads) | set(netlist.inputs):
        key = leaf_key(netlist, bit)
        if key is not None:
            value[bit] = values.leaf(key)
    gates = {}
    for name, (cell, pins) in netlist.instances.items():
        library = netlist.cells[cell]
        if library["sequential"] or "compiled" not in library or not library["inputs"]:
            continue
        inputs = [bit for pin in library["inputs"] for bit in pins.get(pin, [])]
        gates[name] = inputs
        waiting[name] = sum(1 for bit in inputs if bit not in value)
        if waiting[name] == 0:
            ready.append(name)
    followers = defaultdict(list)
    for name, inputs in gates.items():
        for bit in inputs:
            if bit not in value:
                followers[bit].append(name)
    for target, source in netlist.assigns:
        followers[source].append(("=", target))

    def settle(bit):
        for follower in followers.get(bit, []):
            if isinstance(follower, tuple):
                value[follower[1]] = value[bit]
                settle(follower[1])
                continue
            waiting[follower] -= 1
            if waiting[follower] == 0:
                ready.append(follower)

    for target, source in netlist.assigns:
        if source in value and target not in value:
            value[target] = value[source]
            settle(target)
    while ready:
        name = ready.popleft()
        cell, pins = netlist.instances[name]
        library = netlist.cells[cell]
        pin_values = {pin: value[pins[pin][0]] for pin in library["inputs"] if pin in pins}
        for pin, function in library["compiled"].items():
            for bit in pins.get(pin, []):
                value[bit] = function(pin_values)
                settle(bit)
    unset = [name for name, count in waiting.items() if count > 0]
    if unset:
        raise SystemExit(f"eco_patch: {len(unset)} gates never evaluated (a loop?), first {unset[0]}")
    return value


# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

CLOCK_PINS = {"CLK", "A_CLK", "GCLK"}
SCAN_PINS = {"SCD"}


def end_points(netlist):
    """Inputs of registers, gates and macros, and output ports, by a shared name."""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        library = netlist.cells[cell]
        if not (library["sequential"] or "compiled" not in library):
            continue
        for pin in library["inputs"]:
            if pin in CLOCK_PINS or pin not in pins:
                continue
            for position, bit in enumerate(pins[pin]):
                points[("cell", name, pin, position)] = bit
    for bit in netlist.outputs:
        points[("port", bit)] = bit
    return points


def describe(key):
    if key[0] == "port":
        return key[1]
    return f"{key[1]}/{key[2]}" + (f"[{key[3]}]" if key[3] else "")


# ----------------------------------------------------------------------------
# Placement of the start layout
# ----------------------------------------------------------------------------

def read_locations(path):
    """Lower-left corner of every component in microns, and the units."""
    locations = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        pending = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                pending = stripped.split()[1].replace("\\", "")
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if match and pending:
                locations[pending] = (int(match.group(2)) / units, int(match.group(3)) / units)
                pending = None
    return locations


# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

def verilog_expression(function, names):
    text = function
    for pin in sorted(names, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", names[pin], text)
    return text.replace("*", " & ").replace("+", " | ").replace("!", "~")


SPARE_FORMS = {
    # generic gate: list of (kind, pin of the kind -> input letter, or "0" for the tie)
    "$_NOT_": [("inv", {"A": "A"}), ("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"}),
               ("a21oi", {"A1": "A", "A2": "A", "B1": "0"}), ("o21ai", {"A1": "A", "A2": "0", "B1": "A"})],
    "$_BUF_": [("buf", {"A": "A"}), ("and2", {"A": "A", "B": "A"}), ("or2", {"A": "A", "B": "A"}),
               ("xor2", {"A": "A", "B": "0"}), ("mux2", {"A0": "A", "A1": "0", "S": "0"})],
    "$_AND_": [("and2", {"A": "A", "B": "B"}), ("mux2", {"A0": "0", "A1": "A", "S": "B"})],
    "$_NAND_": [("nand2", {"A": "A", "B": "B"}), ("a21oi", {"A1": "A", "A2": "B", "B1": "0"}),
                ("o21ai", {"A1": "A", "A2": "0", "B1": "B"})],
    "$_OR_": [("or2", {"A": "A", "B": "B"}), ("mux2", {"A0": "B", "A1": "A", "S": "A"})],
    "$_NOR_": [("nor2", {"A": "A", "B": "B"}), ("a21oi", {"A1": "A", "A2": "A", "B1": "B"})],
    "$_XOR_": [("xor2", {"A": "A", "B": "B"})],
    "$_MUX_": [("mux2", {"A0": "A", "A1": "B", "S": "S"})],
    "$_AOI3_": [("a21oi", {"A1": "A", "A2": "B", "B1": "C"})],
    "$_OAI3_": [("o21ai", {"A1": "A", "A2": "B", "B1": "C"})],
}

OUTPUT_PIN = {"inv": "Y", "buf": "X", "nand2": "Y", "nor2": "Y", "and2": "X", "or2": "X",
              "xor2": "X", "mux2": "X", "a21oi": "Y", "o21ai": "Y"}

# A spare taken in another form than its own kind counts as this much more wire, so that
# each kind stays free for the gates that need it.
FORM_PENALTY_UM = 40.0



# ----------------------------------------------------------------------------
# Fan-out of the start layout
# ----------------------------------------------------------------------------

class Layout:
    """Gates of the start netlist in evaluation order, for changes at one bit."""

    def __init__(self, netlist, value, points):
        self.netlist = netlist
        self.value = value
        self.gates = {}
        for name, (cell, pins) in netlist.instances.items():
            library = netlist.cells[cell]
            if library["sequential"] or "compiled" not in library or not library["inputs"]:
                continue
            self.gates[name] = (library, pins)
        self.points_of = defaultdict(list)
        for key, bit in points.items():
            if key[0] == "cell":
                self.points_of[(key[1], key[2], key[3])].append(key)
            else:
                self.points_of[("port", bit)].append(key)
        self._order()

    def _order(self):
        """Depth of every gate from the leaves, for evaluation in order."""
        depth = {}

        def gate_depth(name):
            if name in depth:
                return depth[name]
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if current in depth:
                    continue
                library, pins = self.gates[current]
                inputs = [pins[pin][0] for pin in library["inputs"] if pin in pins]
                sources = []
                for bit in inputs:
                    source = self.netlist.driver.get(bit)
                    while source is not None and source[0] == "=":
                        source = self.netlist.driver.get(source[1])
                    if source is not None and source[0] in self.gates:
                        sources.append(source[0])
                if expanded:
                    depth[current] = 1 + max((depth[source] for source in sources), default=0)
                else:
                    stack.append((current, True))
                    stack.extend((source, False) for source in sources if source not in depth)
            return depth[name]

        for name in self.gates:
            gate_depth(name)
        self.depth = depth

    def fanout_gates(self, bit, limit):
        """Gates that a bit reaches, in evaluation order, and the end points on the way."""
        seen = set()
        points = []
        stack = [bit]
        bits_seen = {bit}
        while stack:
            current = stack.pop()
            for name, pin, position in self.netlist.loads.get(current, []):
                if name == "=":
                    if pin not in bits_seen:
                        bits_seen.add(pin)
                        stack.append(pin)
                    points.extend(self.points_of.get(("port", pin), []))
                    continue
                if name in self.gates:
                    if name not in seen:
                        seen.add(name)
                        if len(seen) > limit:
                            return None, None
                        library, pins = self.gates[name]
                        for output in library["compiled"]:
                            for output_bit in pins.get(output, []):
                                if output_bit not in bits_seen:
                                    bits_seen.add(output_bit)
                                    stack.append(output_bit)
                else:
                    points.extend(self.points_of.get((name, pin, position), []))
            points.extend(self.points_of.get(("port", current), []))
        return sorted(seen, key=lambda name: self.depth[name]), points

    def forced(self, bit, forced_value, gates, points, point_bits, value=None):
        """End point values with one bit forced."""
        override = {bit: forced_value}
        value = self.value if value is None else value

        def read(source):
            return override[source] if source in override else value[source]

        for name in gates:
            library, pins = self.gates[name]
            pin_values = {pin: read(pins[pin][0]) for pin in library["inputs"] if pin in pins}
            for pin, function in library["compiled"].items():
                for output_bit in pins.get(pin, []):
                    override[output_bit] = function(pin_values)
        for target, source in self.netlist.assigns:
            if source in override:
                override[target] = override[source]
        return {key: read(point_bits[key]) for key in points}


def transitive_fanin(netlist, bit, depth_limit):
    """Bits that feed a bit through gates, up to a depth."""
    found = {bit: 0}
    queue = deque([bit])
    while queue:
        current = queue.popleft()
        if found[current] >= depth_limit:
            continue
        source = netlist.driver.get(current)
        if source is None:
            continue
        if source[0] == "=":
            inputs = [source[1]]
        else:
            library = netlist.cells[netlist.instances[source[0]][0]]
            if library["sequential"] or "compiled" not in library:
                continue
            pins = netlist.instances[source[0]][1]
            inputs = [pins[pin][0] for pin in library["inputs"] if pin in pins]
        for input_bit in inputs:
            if input_bit not in found:
                found[input_bit] = found[current] + 1
                queue.append(input_bit)
    return found


# Forms of a fix at one bit x of the start layout: x is replaced by the form's value
FIX_FORMS = [
    ("net", lambda x, z: z, "{z}"),
    ("and", lambda x, z: x & z, "{x} & {z}"),
    ("or", lambda x, z: x | z, "{x} | {z}"),
    ("xor", lambda x, z: x ^ z, "{x} ^ {z}"),
]


def main():
    parser = argparse.ArgumentParser(description="Logic patch of the routed netlist onto spare cells")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--old-synth", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--new-synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port that only the layout has, left out")
    parser.add_argument("--regions", required=True, help="regions whose spares may be used")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--reach-um", type=float, default=400.0,
                        help="how far from a fixed bit an existing bit may be taken into its fix")
    parser.add_argument("--patch", required=True, help="connections for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--cover", action="store_true",
                        help="prefer the one-point fix that covers most changed end points, and skip "
                             "an end point that an earlier fix has set right")
    parser.add_argument("--map-command", required=True,
                        help="command that maps the patch logic onto spare kinds; it is given the patch "
                             "Verilog, its top module, the output netlist and the usable cells")
    parser.add_argument("--keep-scan-pins", action="store_true",
                        help="a one-point fix leaves the scan data pins on the bit that it replaces, so "
                             "the chains keep their order")
    parser.add_argument("--buffered-inputs", action="store_true",
                        help="input port nets are not taken into a fix; their buffered copies are")
    parser.add_argument("--pair-by-output", action="store_true",
                        help="a register of the patched synthesis whose name the start layout lacks takes "
                             "the name of the start register that drives the same output net")
    parser.add_argument("--verify",
                        help="a patch file to check against the patched synthesis, with no search")
    parser.add_argument("--release-from",
                        help="netlist with the spares' tie nets, onto which a spare whose output the "
                             "patch leaves unloaded goes back")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    report = []
    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, level = item.split("=")
        held[port] = int(level)

    start = Netlist(arguments.start, cells)
    old = Netlist(arguments.old_synth, cells)
    new = Netlist(arguments.new_synth, cells)
    if arguments.pair_by_output:
        paired = pair_by_output(start, new)
    values = Values(arguments.seed, held)
    start_value = simulate(start, values)
    old_value = simulate(old, values)
    new_value = simulate(new, values)

    start_points = end_points(start)
    old_points = end_points(old)
    new_points = end_points(new)
    inserted = set(arguments.inserted)

    def is_inserted(key):
        return key[0] == "port" and key[1].split("[")[0] in inserted

    # The start layout must be the frozen synthesis: every shared end point agrees
    mismatched = [key for key, bit in old_points.items()
                  if key in start_points and not is_inserted(key)
                  and old_value.get(bit) != start_value.get(start_points[key])]
    missing = [key for key in old_points if key not in start_points]
    report.append(f"end points: {len(old_points)} in the frozen synthesis, {len(start_points)} in the "
                  f"start layout, {len(new_points)} in the patched synthesis")
    if mismatched or missing:
        for key in (mismatched + missing)[:20]:
            report.append(f"  start layout differs from the frozen synthesis at {describe(key)}")
        write_report(arguments.report, report)
        raise SystemExit(f"eco_patch: the start layout is not the frozen synthesis "
                         f"({len(mismatched)} end points differ, {len(missing)} missing)")
    report.append("start layout against the frozen synthesis: every shared end point agrees")
    if arguments.pair_by_output:
        report.append(f"registers of the patched synthesis renamed after the start register on the same "
                      f"output net: {len(paired)}")
        for old_name, new_name in paired:
            report.append(f"  {old_name} -> {new_name}")

    added = [key for key in new_points if key not in start_points]
    if added:
        for key in added[:20]:
            report.append(f"  end point without a partner in the start layout: {describe(key)}")
        write_report(arguments.report, report)
        raise SystemExit(f"eco_patch: {len(added)} end points of the patched synthesis are new; "
                         f"a new register needs a spare flop, which this script does not take")
    changed = sorted((key for key, bit in new_points.items() if not is_inserted(key)
                      and new_value.get(bit) != start_value.get(start_points[key])), key=str)
    report.append(f"changed end points: {len(changed)}")
    for key in changed:
        report.append(f"  {describe(key)}")
    # With no changed end point the patch is empty, and the layout step leaves every wire
    if not changed:
        report.append("patch logic: 0 gates")
        report.append("spares used: 0")
        write_report(arguments.report, report)
        with open(arguments.patch, "w") as handle:
            handle.write("# generated by scripts/eco_patch.py: connections of the logic patch\n")
        print("eco_patch: no end point changed, empty patch")
        return

    if arguments.verify:
        verify_patch(arguments, start, new, new_points, is_inserted, held, report)
        return

    locations = read_locations(arguments.start_def)
    spare_prefix = "spare_"

    def fanout(bit):
        return len(start.loads.get(bit, []))

    def place_of_bit(bit):
        source = start.driver.get(bit)
        if source is None or source[0] == "=":
            return None
        return locations.get(source[0])

    def distance(first, second):
        if first is None or second is None:
            return 0.0
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    def usable(bit):
        source = start.driver.get(bit)
        if source is None:
            return bit in start.inputs and not arguments.buffered_inputs
        if source[0] == "=" or source[0].startswith(spare_prefix) or source[0].startswith("eco_fix_"):
            return False
        return fanout(bit) < arguments.max_fanout

    # Each fix: the bits that it takes, a Verilog expression over them, and where its
    # output goes (the loads of a replaced bit, or an end point)
    fixes = []
    layout = Layout(start, start_value, start_points)
    targets = {key: (new_value[new_points[key]] if key in changed else start_value[bit])
               for key, bit in start_points.items()}

    # A second set of patterns, on which every fix is tried before it is taken
    check_values = Values(arguments.seed + "-check", held)
    start_check = simulate(start, check_values)
    new_check = simulate(new, check_values)
    targets_check = {key: (new_check[new_points[key]] if key in new_points else start_check[bit])
                     for key, bit in start_points.items()}

    # ------------------------------------------------------------------------
    # One bit of the old cone replaced by an existing bit, or by one gate of it
    # ------------------------------------------------------------------------

    def observed_of(point, low, high):
        return (low[point] ^ high[point]) & MASK

    fixed_bits = set()

    def one_point_fix(key):
        end_bit = start_points[key]
        sink = locations.get(key[1]) if key[0] == "cell" else None
        candidates = transitive_fanin(start, end_bit, 8)
        best = None
        for x, level in sorted(candidates.items(), key=lambda item: (item[1], item[0])):
            if x in ("1'b0", "1'b1") or not start.loads.get(x) or x in fixed_bits or x.startswith("eco_fix_"):
                continue
            if any(name == "=" for name, _, _ in start.loads[x]):
                continue
            gates, points = layout.fanout_gates(x, 3000)
            if gates is None:
                continue
            if arguments.keep_scan_pins:
                points = [point for point in points
                          if not (point[0] == "cell" and point[2] in SCAN_PINS and start_points[point] == x)]
            point_bits = {point: start_points[point] for point in points}
            low = layout.forced(x, 0, gates, points, point_bits)
            high = layout.forced(x, MASK, gates, points, point_bits)
            care = 0
            required = 0
            possible = True
            for point in points:
                if is_inserted(point):
                    continue
                observed = low[point] ^ high[point]
                target = targets[point]
                # Under --cover a pattern in which x does not reach the point may stay wrong,
                # for a later fix to set right
                if not arguments.cover and (~observed & (low[point] ^ target)) & MASK:
                    possible = False
                    break
                want = ~(high[point] ^ target) & observed & MASK
                clash = (care & observed) & (required ^ want)
                if clash:
                    possible = False
                    break
                care |= observed
                required |= want
            if not possible or not care:
                continue
            if arguments.cover and key in points and not (observed_of(key, low, high) &
                                                          (start_value[start_points[key]] ^ targets[key])):
                continue
            x_value = start_value[x]
            origin = place_of_bit(x) or sink
            fanout_bits = gates_outputs(start, gates)
            nearby = [(z, start_value[z]) for z in usable_bits
                      if z != x and z not in fanout_bits
                      and distance(place_of_bit(z), origin) <= arguments.reach_um]
            for form, function, text in FIX_FORMS:
                if form == "and" and care & ~x_value & required:
                    continue
                if form == "or" and care & x_value & ~required & MASK:
                    continue
                if form == "and":
                    mask = care & x_value
                    goal = required
                elif form == "or":
                    mask = care & ~x_value & MASK
                    goal = required
                elif form == "xor":
                    mask = care
                    goal = required ^ x_value
                else:
                    mask = care
                    goal = required
                found = []
                for z, z_value in nearby:
                    if (z_value ^ goal) & mask == 0:
                        polarity = ""
                    elif (~z_value ^ goal) & mask & MASK == 0:
                        polarity = "~"
                    else:
                        continue
                    gates_count = (0 if form == "net" else 1) + (1 if polarity else 0)
                    found.append((gates_count, distance(place_of_bit(z), origin), z, polarity))
                for gates_count, _, z, polarity in sorted(found)[:8]:
                    z_check = start_check[z] if not polarity else ~start_check[z] & MASK
                    x_check = function(start_check[x], z_check)
                    after = layout.forced(x, x_check, gates, points, point_bits, start_check)
                    if arguments.cover:
                        # No pattern that was right may turn wrong
                        if any(~(start_check[point_bits[point]] ^ targets_check[point]) &
                               (after[point] ^ targets_check[point]) & MASK
                               for point in points if not is_inserted(point)):
                            continue
                    elif any(after[point] != targets_check[point] for point in points
                             if not is_inserted(point)):
                        continue
                    covered = sum(1 for point in points if point in changed_set)
                    rank = (gates_count, -covered, level) if arguments.cover else (gates_count, level)
                    result = (rank, gates_count, level, x, form, z, polarity, text, points)
                    if best is None or result[0] < best[0]:
                        best = result
                    break
            if best is not None and best[1] == 0 and not arguments.cover:
                break
        return best[1:] if best is not None else None

    usable_bits = [bit for bit in start_value if usable(bit) and start_value[bit] not in (0, MASK)]
    changed_set = set(changed)
    remaining = []
    original = start
    pending = list(changed)
    while pending:
        key = pending.pop(0)
        fix = one_point_fix(key)
        if fix is None:
            remaining.append(key)
            continue
        gates_count, level, x, form, z, polarity, text, points = fix
        fixes.append({"kind": "replace", "bit": x, "inputs": [x, z], "form": form, "polarity": polarity,
                      "expression": text.format(x="{0}", z=polarity + "{1}"), "key": key})
        if not arguments.cover:
            report.append(f"  {describe(key)}: {x} replaced by {text.format(x=x, z=polarity + z)} "
                          f"({gates_count} gates)")
            continue
        # The layout with the fixes so far, on which the next end point is judged
        fixed_bits.add(x)
        start = with_fixes(original, fixes, arguments.keep_scan_pins)
        start_value = simulate(start, values)
        start_check = simulate(start, check_values)
        start_points = end_points(start)
        layout = Layout(start, start_value, start_points)
        usable_bits = [bit for bit in start_value if usable(bit) and start_value[bit] not in (0, MASK)]
        still = [point for point in pending if start_value[start_points[point]] != targets[point]]
        report.append(f"  {describe(key)}: {x} replaced by {text.format(x=x, z=polarity + z)} "
                      f"({gates_count} gates); {len(pending) - len(still)} more changed end points "
                      f"set right with it")
        pending = still
    start = original

    # ------------------------------------------------------------------------
    # The rest: the patched synthesis' cone, cut where the start layout has its bits
    # ------------------------------------------------------------------------

    by_value = defaultdict(list)
    for bit, bit_value in start_value.items():
        if usable(bit) and bit_value not in (0, MASK):
            by_value[bit_value].append(bit)

    def choose(bits, near):
        if not bits:
            return None
        return min(bits, key=lambda bit: (distance(place_of_bit(bit), near), fanout(bit), bit))

    for key in remaining:
        if key[0] == "port":
            write_report(arguments.report, report)
            raise SystemExit(f"eco_patch: output port {key[1]} needs a new cone, and this script drives "
                             f"a changed port only through a one-point fix")
        sink = locations.get(key[1]) if key[0] == "cell" else None
        names = {}
        inputs = []
        assigns = []
        visited = set()

        def symbol(bit):
            if bit not in names:
                names[bit] = f"w{len(names)}"
            return names[bit]

        stack = [new_points[key]]
        root = symbol(new_points[key])
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            current_value = new_value[current]
            if current_value in (0, MASK):
                assigns.append((symbol(current), "1'b1" if current_value else "1'b0"))
                continue
            match = choose(by_value.get(current_value, []), sink)
            inverted = False
            if match is None:
                match = choose(by_value.get(~current_value & MASK, []), sink)
                inverted = match is not None
            if match is not None:
                if match not in inputs:
                    inputs.append(match)
                assigns.append((symbol(current), ("~" if inverted else "") + "{" + str(inputs.index(match)) + "}"))
                continue
            source = new.driver.get(current)
            if leaf_key(new, current) is not None or source is None:
                write_report(arguments.report, report)
                raise SystemExit(f"eco_patch: {current} of the patched synthesis has no partner in the start layout")
            if source[0] == "=":
                assigns.append((symbol(current), symbol(source[1])))
                stack.append(source[1])
                continue
            name, pin, _ = source
            cell, pins = new.instances[name]
            library = cells[cell]
            pin_names = {}
            for input_pin in library["inputs"]:
                pin_names[input_pin] = symbol(pins[input_pin][0])
                stack.append(pins[input_pin][0])
            assigns.append((symbol(current), "(" + verilog_expression(library["outputs"][pin], pin_names) + ")"))
        # Inputs that the old cone did not read, such as the address of a new decode. Their
        # logic is mapped on its own, so that the old cone's late inputs stay near the end.
        old_support = transitive_fanin(start, start_points[key], 100)
        fresh = {index for index, bit in enumerate(inputs) if bit not in old_support}
        fixes.append({"kind": "end", "key": key, "inputs": inputs, "root": root, "assigns": assigns,
                      "fresh": fresh})
        report.append(f"  {describe(key)}: cone of the patched synthesis on {len(inputs)} existing bits")

    # ------------------------------------------------------------------------
    # Patch logic in the spare functions
    # ------------------------------------------------------------------------

    cut = {}
    lines = []
    outputs = []
    parts = []
    for number, fix in enumerate(fixes):
        names = []
        for bit in fix["inputs"]:
            cut[bit] = cut.get(bit, f"cut{len(cut)}")
            names.append(cut[bit])
        output = f"out{number}"
        outputs.append(output)
        if fix["kind"] == "replace":
            lines.append(f"  assign {output} = {fix['expression'].format(*names)};")
        else:
            prefix = f"f{number}_"
            texts = {}
            uses = {}
            for target, expression in fix["assigns"]:
                texts[target] = expression
                uses[target] = (set(re.findall(r"\bw\d+\b", expression)),
                                {int(index) for index in re.findall(r"\{(\d+)\}", expression)})
            support = {}

            def support_of(symbol_name):
                if symbol_name not in support:
                    symbols, indices = uses[symbol_name]
                    result = set(indices)
                    for other in symbols:
                        result |= support_of(other)
                    support[symbol_name] = result
                return support[symbol_name]

            sys.setrecursionlimit(100000)
            fresh_only = {name for name in texts if support_of(name) and support_of(name) <= fix["fresh"]}
            frontier = set()
            for name in texts:
                if name not in fresh_only:
                    frontier |= uses[name][0] & fresh_only
            inner = set()
            stack = list(frontier)
            while stack:
                name = stack.pop()
                if name in inner:
                    continue
                inner.add(name)
                stack.extend(uses[name][0])

            def emit(target, into):
                text = re.sub(r"\{(\d+)\}", lambda match: names[int(match.group(1))], texts[target])
                text = re.sub(r"\bw(\d+)\b", lambda match: prefix + "w" + match.group(1), text)
                into.append(f"  wire {prefix}{target};")
                into.append(f"  assign {prefix}{target} = {text};")

            if frontier and fix["root"] not in fresh_only:
                part = f"eco_part{number}"
                part_inputs = sorted({names[index] for name in inner for index in uses[name][1]})
                part_outputs = sorted(prefix + name for name in frontier)
                body = []
                for target in texts:
                    if target in inner:
                        emit(target, body)
                body = [line for line in body if not any(line == f"  wire {name};" for name in part_outputs)]
                parts.append((part, part_inputs, part_outputs, body))
                for name in part_outputs:
                    lines.append(f"  wire {name};")
                connections_text = ", ".join(f".{port}({port})" for port in part_inputs + part_outputs)
                lines.append(f"  {part} u_{part} ({connections_text});")
                for target in texts:
                    if target not in inner:
                        emit(target, lines)
            else:
                for target in texts:
                    emit(target, lines)
            lines.append(f"  assign {output} = {prefix}{fix['root']};")
    source = os.path.join(arguments.work, "patch_cut.v")
    with open(source, "w") as handle:
        handle.write("// generated by scripts/eco_patch.py: logic of the patch over existing bits\n")
        handle.write("module eco_patch (\n")
        handle.write(",\n".join([f"  input  wire {name}" for name in cut.values()] +
                                [f"  output wire {name}" for name in outputs]))
        handle.write("\n);\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")
        for part, part_inputs, part_outputs, body in parts:
            handle.write(f"\nmodule {part} (\n")
            handle.write(",\n".join([f"  input  wire {name}" for name in part_inputs] +
                                    [f"  output wire {name}" for name in part_outputs]))
            handle.write("\n);\n")
            handle.write("\n".join(body) + "\n")
            handle.write("endmodule\n")

    module = map_with_command(arguments.map_command, source, arguments.work, cells)
    best = (len(module["cells"]), "mapping command", module)
    count, script, module = best
    report.append(f"cut: {len(cut)} bits of the start layout feed the patch")
    for bit, name in sorted(cut.items(), key=lambda item: int(item[1][3:])):
        report.append(f"  {name:6s} {bit}")
    needed = defaultdict(int)
    for cell in module["cells"].values():
        needed[cell["type"]] += 1
    report.append(f"patch logic: {count} gates ({script}): " +
                  ", ".join(f"{kind.strip('$_')} {number}" for kind, number in sorted(needed.items())))

    # ------------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------------

    regions = arguments.regions.split(",")
    spares = []
    for name, (cell, pins) in start.instances.items():
        if not name.startswith(spare_prefix) or "_tie_" in name:
            continue
        match = re.match(r"spare_(.+)_(\d+)_([a-z0-9]+)_\d+_(\d+)$", name)
        if not match or match.group(1) not in regions:
            continue
        kind = match.group(3)
        if kind not in OUTPUT_PIN:
            continue
        output_bits = pins.get(OUTPUT_PIN[kind], [])
        if output_bits and start.loads.get(output_bits[0]):
            continue
        spares.append({"name": name, "cell": cell, "kind": kind, "region": match.group(1),
                       "cluster": f"{match.group(1)}_{match.group(2)}", "place": locations[name],
                       "pins": pins})
    free_kinds = defaultdict(int)
    for spare in spares:
        free_kinds[spare["kind"]] += 1

    # Clusters in reach, with their distance from the nearest changed end point
    ends_placed = [locations[key[1]] for key in changed if key[0] == "cell" and key[1] in locations]
    clusters = defaultdict(list)
    for spare in spares:
        clusters[spare["cluster"]].append(spare["place"])
    report.append("clusters in reach (x, y of the cluster in um; Manhattan distance to the nearest "
                  "changed end point):")
    for cluster, places in sorted(clusters.items(), key=lambda item: min(
            distance(item[1][0], end) for end in ends_placed) if ends_placed else 0):
        centre = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))
        nearest = min((distance(centre, end) for end in ends_placed), default=0.0)
        report.append(f"  {cluster:14s} {centre[0]:7.1f} {centre[1]:7.1f} {nearest:6.0f} um, {len(places)} free gates")
    report.append(f"free spares in reach: {len(spares)} in regions {', '.join(regions)}: " +
                  ", ".join(f"{kind} {number}" for kind, number in sorted(free_kinds.items())))

    port_bit = {}
    for name, entry in module["ports"].items():
        port_bit[name] = entry["bits"][0]
    cut_by_name = {name: bit for bit, name in cut.items()}
    driver_of = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                driver_of[cell["connections"][pin][0]] = name
    order = []
    done = set()

    def visit(name):
        if name in done:
            return
        done.add(name)
        cell = module["cells"][name]
        for pin, direction in cell["port_directions"].items():
            if direction == "input" and cell["connections"][pin][0] in driver_of:
                visit(driver_of[cell["connections"][pin][0]])
        order.append(name)

    for name in sorted(module["cells"]):
        visit(name)

    # Where each patch output goes
    sinks = defaultdict(list)
    for number, fix in enumerate(fixes):
        bit = port_bit[f"out{number}"]
        if fix["kind"] == "replace":
            for name, pin, position in start.loads[fix["bit"]]:
                if arguments.keep_scan_pins and pin in SCAN_PINS:
                    continue
                sinks[bit].append((name, pin))
        else:
            sinks[bit].append((fix["key"][1], fix["key"][2]))

    net_of = {}
    place_of = {}
    for name, bit in cut_by_name.items():
        net_of[port_bit[name]] = bit
        place_of[port_bit[name]] = place_of_bit(bit)
    new_nets = []
    connections = []
    used = []
    def gate_choice(name):
        """The nearest free spare that can take a gate, with its cost."""
        cell = module["cells"][name]
        output_number = [cell["connections"][pin][0] for pin, direction
                         in cell["port_directions"].items() if direction == "output"][0]
        anchors = [place_of.get(cell["connections"][pin][0]) for pin, direction
                   in cell["port_directions"].items() if direction == "input"]
        anchors += [locations.get(instance) for instance, _ in sinks.get(output_number, [])]
        anchors = [place for place in anchors if place is not None]
        anchor = None
        if anchors:
            anchor = (sum(place[0] for place in anchors) / len(anchors),
                      sum(place[1] for place in anchors) / len(anchors))
        forms = SPARE_FORMS.get(cell["type"])
        if forms is None:
            raise SystemExit(f"eco_patch: no spare form for {cell['type']}")
        choice = None
        for rank, (kind, mapping) in enumerate(forms):
            for spare in spares:
                if spare["kind"] != kind or spare.get("taken"):
                    continue
                cost = distance(spare["place"], anchor) + rank * FORM_PENALTY_UM
                if choice is None or cost < choice[0]:
                    choice = (cost, spare, kind, mapping, anchor, output_number)
        if choice is None:
            report.append(f"no spare in reach takes {cell['type']}: the patch needs more than the "
                          f"free spares above")
            write_report(arguments.report, report)
            raise SystemExit("eco_patch: the spares in reach do not take the patch")
        return choice

    def ready(name):
        cell = module["cells"][name]
        return all(cell["connections"][pin][0] in net_of
                   for pin, direction in cell["port_directions"].items() if direction == "input")

    # The gate whose nearest spare is nearest goes first, among those whose inputs are placed
    assigned = {}
    pending_gates = list(order)
    while pending_gates:
        options = [(gate_choice(name)[0], name) for name in pending_gates if ready(name)]
        if not options:
            raise SystemExit("eco_patch: a gate of the patch has an input that nothing drives")
        name = min(options)[1]
        pending_gates.remove(name)
        _, spare, kind, mapping, anchor, output_number = gate_choice(name)
        spare["taken"] = True
        assigned[name] = (spare, kind, mapping)
        net_of[output_number] = f"eco_{spare['name']}"
        place_of[output_number] = spare["place"]

    # Then gates move to other free spares, or swap theirs, while the patch's wire shortens
    def output_of(name):
        cell = module["cells"][name]
        return [cell["connections"][pin][0] for pin, direction
                in cell["port_directions"].items() if direction == "output"][0]

    loads_of = defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                loads_of[cell["connections"][pin][0]].append(name)

    # Nets that carry an input of the old cone count three times, because the old cone's
    # inputs arrive late, while the new decode inputs are steady.
    late = set()
    for number, fix in enumerate(fixes):
        for index, bit in enumerate(fix["inputs"]):
            if fix["kind"] == "replace" or index not in fix["fresh"]:
                late.add(port_bit[cut[bit]])
    changed_late = True
    while changed_late:
        changed_late = False
        for name, cell in module["cells"].items():
            inputs_here = [cell["connections"][pin][0] for pin, direction
                           in cell["port_directions"].items() if direction == "input"]
            output_here = [cell["connections"][pin][0] for pin, direction
                           in cell["port_directions"].items() if direction == "output"][0]
            if output_here not in late and any(bit in late for bit in inputs_here):
                late.add(output_here)
                changed_late = True

    def wire(names):
        """Length from each driver to its loads, over the nets of some gates."""
        numbers = set()
        for name in names:
            cell = module["cells"][name]
            numbers.update(cell["connections"][pin][0] for pin in cell["port_directions"])
        total = 0.0
        for number in numbers:
            if number in place_of and number in [port_bit[name] for name in cut_by_name]:
                source = place_of[number]
            elif number in driver_of:
                source = assigned[driver_of[number]][0]["place"]
            else:
                continue
            weight = 3.0 if number in late else 1.0
            for load in loads_of.get(number, []):
                total += weight * distance(source, assigned[load][0]["place"])
            for instance, _ in sinks.get(number, []):
                total += weight * distance(source, locations.get(instance))
        return total

    def forms_of(name):
        return {kind: mapping for kind, mapping in SPARE_FORMS[module["cells"][name]["type"]]}

    improved = True
    while improved:
        improved = False
        for name in sorted(assigned):
            spare, kind, mapping = assigned[name]
            affected = {name} | set(loads_of.get(output_of(name), [])) | \
                {driver_of[module["cells"][name]["connections"][pin][0]]
                 for pin, direction in module["cells"][name]["port_directions"].items()
                 if direction == "input" and module["cells"][name]["connections"][pin][0] in driver_of}
            before = wire(affected)
            best_move = None
            for other in spares:
                if other is spare or other["kind"] not in forms_of(name):
                    continue
                holder = None
                if other.get("taken"):
                    holder = [gate for gate, entry in assigned.items() if entry[0] is other][0]
                    if spare["kind"] not in forms_of(holder):
                        continue
                trial = {name: (other, other["kind"], forms_of(name)[other["kind"]])}
                group = set(affected)
                if holder:
                    trial[holder] = (spare, spare["kind"], forms_of(holder)[spare["kind"]])
                    group |= {holder} | set(loads_of.get(output_of(holder), []))
                saved = {gate: assigned[gate] for gate in trial}
                old_cost = wire(group)
                assigned.update(trial)
                new_cost = wire(group)
                assigned.update(saved)
                if new_cost < old_cost - 1.0 and (best_move is None or new_cost - old_cost < best_move[0]):
                    best_move = (new_cost - old_cost, trial, holder, other)
            if best_move:
                _, trial, holder, other = best_move
                if not holder:
                    spare["taken"] = False
                    other["taken"] = True
                assigned.update(trial)
                improved = True

    for name in order:
        spare, kind, mapping = assigned[name]
        cell = module["cells"][name]
        output_number = output_of(name)
        net = f"eco_{spare['name']}"
        new_nets.append(net)
        net_of[output_number] = net
        place_of[output_number] = spare["place"]
        connections.append((spare["name"], OUTPUT_PIN[kind], net))
    for name in order:
        spare, kind, mapping = assigned[name]
        cell = module["cells"][name]
        letters = {pin: cell["connections"][pin][0] for pin, direction
                   in cell["port_directions"].items() if direction == "input"}
        for spare_pin, letter in mapping.items():
            if letter == "0":
                continue
            connections.append((spare["name"], spare_pin, net_of[letters[letter]]))
        used.append((spare, kind, cell["type"], wire([name])))

    rewired = []
    for number, fix in enumerate(fixes):
        bit = port_bit[f"out{number}"]
        if bit not in net_of:
            raise SystemExit(f"eco_patch: patch output out{number} is a constant")
        for instance, pin in sinks[bit]:
            rewired.append((instance, pin, net_of[bit]))
            connections.append((instance, pin, net_of[bit]))

    # ------------------------------------------------------------------------
    # The patched start netlist against the patched synthesis, on new patterns
    # ------------------------------------------------------------------------

    patched = apply_patch(start, connections, new_nets)

    # A spare of an earlier patch whose output this patch leaves unloaded goes back onto
    # the tie nets that its inputs had in the release layout
    ties = []
    if arguments.release_from:
        base = Netlist(arguments.release_from, cells)
        for name, (cell, pins) in sorted(start.instances.items()):
            library = cells[cell]
            if not name.startswith(spare_prefix) or "_tie_" in name or library["sequential"]:
                continue
            outputs_here = [bit for pin in library["outputs"] for bit in pins.get(pin, [])]
            if not any(start.loads.get(bit) for bit in outputs_here):
                continue
            if any(patched.loads.get(bit) for bit in outputs_here):
                continue
            base_pins = base.instances[name][1]
            for pin in library["inputs"]:
                if pins.get(pin) != base_pins.get(pin):
                    ties.append((name, pin, base_pins[pin][0]))
        patched = apply_patch(patched, ties, [])
    differ = final_differences(patched, new, new_points, is_inserted,
                               Values(arguments.seed + "-final", held))
    report.append(f"spares used: {len(used)}")
    by_cluster = defaultdict(lambda: defaultdict(int))
    for spare, kind, function, spare_distance in used:
        by_cluster[spare["cluster"]][kind] += 1
        report.append(f"  {spare['name']:32s} as {function.strip('$_'):5s} {spare_distance:5.0f} um "
                      f"of wire on its pins")
    for cluster, kinds in sorted(by_cluster.items()):
        report.append(f"  cluster {cluster}: " + ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items())))
    report.append(f"pins rewired onto the patch: {len(rewired)}")
    for instance, pin, net in rewired:
        report.append(f"  {instance}/{pin} -> {net}")
    if arguments.release_from:
        released = sorted({instance for instance, _, _ in ties})
        report.append(f"spares of an earlier patch released, their inputs back on their tie nets: {len(released)}")
        for instance, pin, net in ties:
            report.append(f"  {instance}/{pin} -> {net}")
    report.append(f"check on {WIDTH} new patterns: {len(new_points) - len(differ)} of {len(new_points)} "
                  f"end points of the patched synthesis agree with the patched layout netlist")
    for key in differ[:20]:
        report.append(f"  differs: {describe(key)}")
    write_report(arguments.report, report)
    if differ:
        raise SystemExit(f"eco_patch: the patched layout netlist differs at {len(differ)} end points")

    with open(arguments.patch, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py: connections of the logic patch\n")
        for net in new_nets:
            handle.write(f"net\t{net}\n")
        for instance, pin, net in connections:
            handle.write(f"connect\t{instance}\t{pin}\t{net}\n")
        for instance, pin, net in ties:
            handle.write(f"tie\t{instance}\t{pin}\t{net}\n")


# Kit cells of the spare kinds as the generic gates of the spare forms, pin by pin
KIT_GATES = {
    "inv": ("$_NOT_", {"A": "A"}, "Y"),
    "buf": ("$_BUF_", {"A": "A"}, "X"),
    "nand2": ("$_NAND_", {"A": "A", "B": "B"}, "Y"),
    "nor2": ("$_NOR_", {"A": "A", "B": "B"}, "Y"),
    "and2": ("$_AND_", {"A": "A", "B": "B"}, "X"),
    "or2": ("$_OR_", {"A": "A", "B": "B"}, "X"),
    "xor2": ("$_XOR_", {"A": "A", "B": "B"}, "X"),
    "mux2": ("$_MUX_", {"A0": "A", "A1": "B", "S": "S"}, "X"),
    "a21oi": ("$_AOI3_", {"A1": "A", "A2": "B", "B1": "C"}, "Y"),
    "o21ai": ("$_OAI3_", {"A1": "A", "A2": "B", "B1": "C"}, "Y"),
}
SPARE_CELLS = ["sg13g2_inv_2", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_and2_1",
               "sg13g2_or2_1", "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]


def map_with_command(command, source, work, cells):
    """The patch mapped by an outside command onto the spare cells, as generic gates."""
    output = os.path.join(work, "patch_mapped.v")
    run = subprocess.run(command.split() + [source, "eco_patch", output] + SPARE_CELLS,
                         capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(os.path.join(work, "patch_mapped.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(output):
        raise SystemExit(f"eco_patch: the mapping command failed ({run.returncode}), see patch_mapped.log")
    mapped = Netlist(output, cells)
    alias = {}
    for target, source_bit in mapped.assigns:
        alias[target] = source_bit
    # A buffer only passes a net on, such as a patch output that is one of its inputs
    for name, (cell, pins) in list(mapped.instances.items()):
        if re.match(r"sg13g2_buf_\d+$", cell):
            alias[pins["X"][0]] = pins["A"][0]
            del mapped.instances[name]

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        if bit in ("1'b0", "1'b1"):
            raise SystemExit("eco_patch: the mapped patch has a constant net")
        return bit

    module = {"ports": {}, "cells": {}}
    for bit in mapped.inputs + mapped.outputs:
        module["ports"][bit] = {"bits": [resolve(bit)]}
    for name, (cell, pins) in mapped.instances.items():
        match = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", cell)
        if not match or match.group(1) not in KIT_GATES:
            raise SystemExit(f"eco_patch: the mapped patch holds {cell}, which no spare is")
        kind, letters, output_pin = KIT_GATES[match.group(1)]
        connections = {"Y": [resolve(pins[output_pin][0])]}
        directions = {"Y": "output"}
        for pin, letter in letters.items():
            connections[letter] = [resolve(pins[pin][0])]
            directions[letter] = "input"
        module["cells"][name] = {"type": kind, "connections": connections, "port_directions": directions}
    return module


FIX_CELLS = {"and": "sg13g2_and2_1", "or": "sg13g2_or2_1", "xor": "sg13g2_xor2_1"}


def with_fixes(netlist, fixes, keep_scan_pins):
    """A copy of the netlist with each one-point fix as kit gates, for simulation alone."""
    patched = copy.copy(netlist)
    patched.instances = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
                         for name, (cell, pins) in netlist.instances.items()}
    patched._index()
    for number, fix in enumerate(fixes):
        if fix["kind"] != "replace":
            continue
        x, z = fix["inputs"]
        loads = [(name, pin, position) for name, pin, position in patched.loads.get(x, [])
                 if not (keep_scan_pins and pin in SCAN_PINS)]
        if fix["polarity"]:
            patched.instances[f"eco_fix_{number}_inv"] = ("sg13g2_inv_1", {"A": [z], "Y": [f"eco_fix_{number}_z"]})
            z = f"eco_fix_{number}_z"
        if fix["form"] == "net":
            output = z
        else:
            output = f"eco_fix_{number}"
            patched.instances[f"eco_fix_{number}"] = (FIX_CELLS[fix["form"]],
                                                      {"A": [x], "B": [z], "X": [output]})
        for name, pin, position in loads:
            patched.instances[name][1][pin][position] = output
        patched._index()
    return patched


def pair_by_output(start, new):
    """Renames registers of the new netlist after the start register on the same output net."""
    owner = {}
    for name, (cell, pins) in start.instances.items():
        library = start.cells[cell]
        if library["sequential"]:
            for pin in library["outputs"]:
                for bit in pins.get(pin, []):
                    owner[bit] = name
    renamed = []
    for name in list(new.instances):
        cell, pins = new.instances[name]
        library = new.cells[cell]
        if not library["sequential"] or name in start.instances:
            continue
        partners = {owner.get(bit) for pin in library["outputs"] for bit in pins.get(pin, [])} - {None}
        if len(partners) == 1:
            partner = partners.pop()
            if partner not in new.instances:
                new.instances[partner] = new.instances.pop(name)
                renamed.append((name, partner))
    new._index()
    return renamed


def final_differences(patched, new, new_points, is_inserted, values):
    """End points of the patched synthesis at which the patched layout netlist differs."""
    patched_value = simulate(patched, values)
    new_value = simulate(new, values)
    patched_points = end_points(patched)
    return [key for key, bit in new_points.items()
            if key in patched_points and not is_inserted(key)
            and new_value[bit] != patched_value[patched_points[key]]]


def verify_patch(arguments, start, new, new_points, is_inserted, held, report):
    """The start netlist with a patch file's connections, against the patched synthesis."""
    nets = []
    connections = []
    with open(arguments.verify) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net":
                nets.append(fields[1])
            elif fields[0] in ("connect", "tie"):
                connections.append(tuple(fields[1:4]))
    patched = apply_patch(start, connections, nets)
    differ = final_differences(patched, new, new_points, is_inserted,
                               Values(arguments.seed + "-final", held))
    report.append(f"patch {arguments.verify}: {len(nets)} nets, {len(connections)} connections")
    report.append(f"check on {WIDTH} new patterns: {len(new_points) - len(differ)} of {len(new_points)} "
                  f"end points of the patched synthesis agree with the patched layout netlist")
    for key in differ[:20]:
        report.append(f"  differs: {describe(key)}")
    write_report(arguments.report, report)
    if differ:
        raise SystemExit(f"eco_patch: the patched layout netlist differs at {len(differ)} end points")


def gates_outputs(netlist, gates):
    bits = set()
    for name in gates:
        cell, pins = netlist.instances[name]
        for pin in netlist.cells[cell]["outputs"]:
            bits.update(pins.get(pin, []))
    return bits


def apply_patch(netlist, connections, nets):
    """A copy of the netlist with the patch's connections made."""
    patched = copy.copy(netlist)
    patched.instances = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
                         for name, (cell, pins) in netlist.instances.items()}
    for instance, pin, net in connections:
        cell, pins = patched.instances[instance]
        pins[pin] = [net]
    patched._index()
    return patched


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
