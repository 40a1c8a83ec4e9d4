#!/usr/bin/env python3
# ============================================================================
# async_samplers.py  Registers that sample an asynchronously cleared net
# ============================================================================
import argparse
import collections
import fnmatch
import itertools
import re
import sys


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    return LIBERTY_TOKEN.findall(text)


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """Returns the cell groups of a Liberty file by name."""
    tokens = _liberty_tokens(path)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError("%s: unbalanced '}' at token %d" % (path, index))
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise CheckError("%s: ends inside a statement" % path)
        following = tokens[index + 1]
        if following == ":":
            # A simple attribute holds one value and may end at the line without ';'
            if index + 2 >= len(tokens) or tokens[index + 2] in ("{", "}", "(", ")", ";", ":"):
                raise CheckError("%s: attribute %s has no value" % (path, token))
            stack[-1].attributes[token] = _unquote(tokens[index + 2])
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ";" else 3
            continue
        if following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    arguments.append(_unquote(tokens[end]))
                end += 1
            if end + 1 >= len(tokens):
                raise CheckError("%s: ends inside group %s" % (path, token))
            if tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
            continue
        raise CheckError("%s: cannot parse near '%s %s'" % (path, token, following))
    if len(stack) != 1:
        raise CheckError("%s: ends inside group %s" % (path, stack[-1].kind))
    cells = {}
    for library in root.children("library"):
        for cell in library.children("cell"):
            cells[cell.arguments[0]] = cell
    if not cells:
        raise CheckError("%s: no cells" % path)
    return cells


# Boolean functions as Liberty writes them: ! and ' invert, * & and juxtaposition
# are AND, ^ is XOR, + and | are OR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&^+|()])")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise CheckError("function '%s': cannot parse" % self.text)
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.tree = self._or()
        if self.index != len(self.tokens):
            raise CheckError("function '%s': cannot parse" % self.text)
        self.inputs = sorted(set(token for token in self.tokens if re.match(r"[A-Za-z_]", token)))

    def _peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def _or(self):
        node = self._xor()
        while self._peek() in ("+", "|"):
            self.index += 1
            node = ("or", node, self._xor())
        return node

    def _xor(self):
        node = self._and()
        while self._peek() == "^":
            self.index += 1
            node = ("xor", node, self._and())
        return node

    def _and(self):
        node = self._not()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self.index += 1
            elif token is None or token in ("+", "|", "^", ")"):
                return node
            node = ("and", node, self._not())

    def _not(self):
        if self._peek() == "!":
            self.index += 1
            return ("not", self._not())
        node = self._atom()
        while self._peek() == "'":
            self.index += 1
            node = ("not", node)
        return node

    def _atom(self):
        token = self._peek()
        if token is None:
            raise CheckError("function '%s': ends early" % self.text)
        self.index += 1
        if token == "(":
            node = self._or()
            if self._peek() != ")":
                raise CheckError("function '%s': unbalanced" % self.text)
            self.index += 1
            return node
        if token in ("0", "1"):
            return ("constant", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("input", token)
        raise CheckError("function '%s': unexpected '%s'" % (self.text, token))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "constant":
            return node[1]
        if kind == "input":
            return values[node[1]]
        if kind == "not":
            return 1 - self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def reduce(self, constants):
        """The constant value under the held inputs, or None, and the free inputs
        on which the value depends."""
        free = [name for name in self.inputs if name not in constants]
        values = dict((name, constants[name]) for name in self.inputs if name in constants)
        results = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            results[bits] = self.value(values)
        depends = []
        for position, name in enumerate(free):
            for bits, result in results.items():
                if bits[position] == 0:
                    flipped = bits[:position] + (1,) + bits[position + 1:]
                    if results[flipped] != result:
                        depends.append(name)
                        break
        constant = None
        if len(set(results.values())) == 1:
            constant = next(iter(results.values()))
        return constant, depends


# Cell kinds
COMBINATIONAL = "combinational"
FLOP = "flop"
LATCH = "latch"
CLOCK_GATE = "clock gate"
MACRO = "macro"
PASSIVE = "passive"


class CellModel:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.clock = None
        self.sampled = None
        self.clear = []
        self.clock_pins = set()
        self.sampled_pins = set()


def _pins(cell):
    directions = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.arguments:
                directions[name] = (group.attributes.get("direction", ""), group)
        elif group.kind == "bus":
            directions[group.arguments[0]] = (group.attributes.get("direction", ""), group)
    return directions


def classify(cell):
    name = cell.arguments[0]
    pins = _pins(cell)
    flops = cell.children("ff")
    latches = cell.children("latch")
    inputs = set(pin for pin, (direction, _) in pins.items() if direction == "input")
    outputs = set(pin for pin, (direction, _) in pins.items() if direction == "output")

    if "clock_gating_integrated_cell" in cell.attributes:
        model = CellModel(name, CLOCK_GATE)
        for pin, (direction, group) in pins.items():
            if group.attributes.get("clock_gate_clock_pin") == "true":
                model.clock_pins.add(pin)
            elif group.attributes.get("clock_gate_enable_pin") == "true" \
                    or group.attributes.get("clock_gate_test_pin") == "true":
                model.sampled_pins.add(pin)
            elif direction == "input":
                raise CheckError("cell %s: input %s of the clock gate has no role" % (name, pin))
        if not model.clock_pins or not model.sampled_pins:
            raise CheckError("cell %s: clock gate without clock or enable pin" % name)
    elif cell.children("memory"):
        model = CellModel(name, MACRO)
        for pin, (direction, group) in pins.items():
            if direction == "input":
                if group.attributes.get("clock") == "true":
                    model.clock_pins.add(pin)
                else:
                    model.sampled_pins.add(pin)
        if not model.clock_pins:
            raise CheckError("cell %s: memory without a clock pin" % name)
    elif len(flops) + len(latches) == 1 and not cell.children("statetable"):
        storage = (flops + latches)[0]
        model = CellModel(name, FLOP if flops else LATCH)
        clock = storage.attributes.get("clocked_on" if flops else "enable")
        sampled = storage.attributes.get("next_state" if flops else "data_in")
        if not clock or not sampled:
            raise CheckError("cell %s: storage group without clock or data" % name)
        model.clock = Function(clock)
        model.sampled = Function(sampled)
        for attribute in ("clear", "preset"):
            if attribute in storage.attributes:
                model.clear.append(Function(storage.attributes[attribute]))
        states = set(storage.arguments)
        for pin in outputs:
            function = pins[pin][1].attributes.get("function")
            if function is None or not set(Function(function).inputs) <= states:
                raise CheckError("cell %s: output %s is not a state of the register" % (name, pin))
        model.clock_pins = set(model.clock.inputs)
        model.sampled_pins = set(model.sampled.inputs)
        known = model.clock_pins | model.sampled_pins
        for function in model.clear:
            known |= set(function.inputs)
        if not known <= inputs or known != inputs:
            raise CheckError("cell %s: register pins %s do not match its inputs %s"
                             % (name, sorted(known), sorted(inputs)))
    elif not flops and not latches and not cell.children("statetable"):
        if not outputs:
            model = CellModel(name, PASSIVE)
        else:
            model = CellModel(name, COMBINATIONAL)
            for pin in outputs:
                function = pins[pin][1].attributes.get("function")
                if function is None:
                    raise CheckError("cell %s: output %s has no function" % (name, pin))
                model.functions[pin] = Function(function)
                if not set(model.functions[pin].inputs) <= inputs:
                    raise CheckError("cell %s: function of %s reads a pin that is no input" % (name, pin))
    else:
        raise CheckError("cell %s: cannot classify (%d ff, %d latch, %d statetable)"
                         % (name, len(flops), len(latches), len(cell.children("statetable"))))
    model.inputs = inputs
    model.outputs = outputs
    return model


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
DECLARATIONS = ("input", "output", "inout", "wire")


def _statements(path):
    tokens = []
    comment = False
    number = 0
    for number, text in enumerate(open(path), 1):
        if comment or "/*" in text:
            parts = re.split(r"(/\*|\*/)", text)
            text = ""
            for part in parts:
                if part in ("/*", "*/"):
                    comment = part == "/*"
                elif not comment:
                    text += part
        text = text.split("//")[0]
        position = 0
        for match in NETLIST_TOKEN.finditer(text):
            if text[position:match.start()].strip():
                raise CheckError("line %d: cannot parse: %s" % (number, text.strip()[:120]))
            position = match.end()
            tokens.append((match.group(0), number))
            if match.group(0) in (";", "endmodule"):
                yield tokens
                tokens = []
        if text[position:].strip():
            raise CheckError("line %d: cannot parse: %s" % (number, text.strip()[:120]))
    if tokens or comment:
        raise CheckError("line %d: file ends inside a statement" % number)


class Cursor:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            line = self.tokens[min(self.index, len(self.tokens) - 1)][1]
            raise CheckError("line %d: cannot parse: expected %s, found %s" % (line, expected or "a token", token))
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", token):
            self.index -= 1
            self.take("a name")
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.take("a number")
        return int(token)


def _span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def _bits(cursor, widths):
    token = cursor.peek()
    if token == "{":
        cursor.take("{")
        bits = _bits(cursor, widths)
        while cursor.peek() == ",":
            cursor.take(",")
            bits += _bits(cursor, widths)
        cursor.take("}")
        return bits
    if token is not None and "'" in token:
        cursor.take()
        width, literal = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[literal[0].lower()]
        digits = literal[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise CheckError("unknown bits in constant %s" % token)
        value = int(digits, base)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(int(width)))]
    name = cursor.name()
    if cursor.peek() != "[":
        if widths.get(name):
            return ["%s[%d]" % (name, bit) for bit in _span(*widths[name])]
        return [name]
    cursor.take("[")
    high = cursor.number()
    low = high
    if cursor.peek() == ":":
        cursor.take(":")
        low = cursor.number()
    cursor.take("]")
    return ["%s[%d]" % (name, bit) for bit in _span(high, low)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def read_netlist(path, top):
    modules = []
    instances = []
    assigns = []
    ports = {}
    widths = {}
    current = None
    ended = False
    for tokens in _statements(path):
        cursor = Cursor(tokens)
        first = cursor.peek()
        if first == "module":
            cursor.take()
            current = cursor.name()
            modules.append(current)
            continue
        if first == "endmodule":
            ended = ended or current == top
            current = None
            continue
        if current is None:
            raise CheckError("line %d: statement outside a module" % tokens[0][1])
        if current != top:
            continue
        if first in DECLARATIONS:
            cursor.take()
            span = None
            if cursor.peek() == "[":
                cursor.take("[")
                high = cursor.number()
                cursor.take(":")
                low = cursor.number()
                cursor.take("]")
                span = (high, low)
            while True:
                name = cursor.name()
                widths[name] = span
                if first != "wire":
                    ports[name] = (first, span)
                if cursor.peek() == ",":
                    cursor.take(",")
                    continue
                cursor.take(";")
                break
            continue
        if first == "assign":
            cursor.take()
            left = _bits(cursor, widths)
            cursor.take("=")
            right = _bits(cursor, widths)
            cursor.take(";")
            if len(left) != len(right):
                raise CheckError("line %d: assignment of %d bits from %d" % (tokens[0][1], len(left), len(right)))
            assigns.extend(zip(left, right))
            continue
        cell = cursor.name()
        if cursor.peek() == "#":
            raise CheckError("line %d: parameterized instance of %s" % (tokens[0][1], cell))
        instance = Instance(cell, cursor.name())
        cursor.take("(")
        while cursor.peek() != ")":
            cursor.take(".")
            pin = cursor.name()
            cursor.take("(")
            instance.pins[pin] = [] if cursor.peek() == ")" else _bits(cursor, widths)
            cursor.take(")")
            if cursor.peek() == ",":
                cursor.take(",")
        cursor.take(")")
        cursor.take(";")
        instances.append(instance)
    if top not in modules:
        raise CheckError("module %s not found (modules: %s)" % (top, ", ".join(modules[:5]) or "none"))
    if not ended:
        raise CheckError("module %s has no endmodule" % top)
    inner = [instance.cell for instance in instances if instance.cell in modules]
    if inner:
        raise CheckError("the netlist is hierarchical (%s); a flat netlist is needed" % inner[0])
    if not instances:
        raise CheckError("module %s holds no cells" % top)
    port_bits = {}
    for name, (direction, span) in ports.items():
        bits = [name] if span is None else ["%s[%d]" % (name, bit) for bit in _span(*span)]
        for bit in bits:
            port_bits[bit] = direction
    return instances, assigns, port_bits


# ============================================================================
# Analysis
# ============================================================================

NONE, RAW, CLEARED = 0, 1, 2


class Design:
    def __init__(self, instances, assigns, ports, models, held):
        self.instances = instances
        self.ports = ports
        self.models = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.constants = {}

        unknown = sorted(set(instance.cell for instance in instances if instance.cell not in models))
        if unknown:
            raise CheckError("%d cells not in the libraries, such as %s" % (len(unknown), ", ".join(unknown[:5])))
        for instance in instances:
            model = models[instance.cell]
            self.models[instance.name] = model
            for pin, bits in instance.pins.items():
                if pin not in model.inputs and pin not in model.outputs:
                    raise CheckError("%s (%s) has no pin %s" % (instance.name, instance.cell, pin))
                if len(bits) > 1 and model.kind != MACRO:
                    raise CheckError("%s.%s connects %d bits" % (instance.name, pin, len(bits)))
                for net in bits:
                    if pin in model.outputs:
                        if net in self.drivers:
                            raise CheckError("net %s has two drivers (%s and %s)"
                                             % (net, self.drivers[net][0].name, instance.name))
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.aliases = collections.defaultdict(list)
        for left, right in assigns:
            if left in self.drivers:
                raise CheckError("net %s has a driver and an assignment" % left)
            self.aliases[right].append(left)

        for name, value in held.items():
            if self.ports.get(name) != "input":
                raise CheckError("held input %s is not an input port" % name)
            self.constants[name] = value
        self._propagate_constants()

    def _set_constant(self, net, value, queue):
        if net in self.constants:
            return
        self.constants[net] = value
        queue.append(net)

    def _propagate_constants(self):
        queue = collections.deque(self.constants)
        for instance in self.instances:
            for bits in instance.pins.values():
                for net in bits:
                    if net.startswith("1'b"):
                        self._set_constant(net, int(net[3]), queue)
            model = self.models[instance.name]
            if model.kind == COMBINATIONAL:
                for pin, function in model.functions.items():
                    if not function.inputs and instance.pins.get(pin):
                        self._set_constant(instance.pins[pin][0], function.value({}), queue)
        while queue:
            net = queue.popleft()
            for alias in self.aliases.get(net, []):
                self._set_constant(alias, self.constants[net], queue)
            for instance, _ in self.loads.get(net, []):
                model = self.models[instance.name]
                if model.kind != COMBINATIONAL:
                    continue
                for pin, function in model.functions.items():
                    if not instance.pins.get(pin):
                        continue
                    constant, _ = function.reduce(self.pin_constants(instance, function.inputs))
                    if constant is not None:
                        self._set_constant(instance.pins[pin][0], constant, queue)

    def pin_constants(self, instance, pins):
        values = {}
        for pin in pins:
            bits = instance.pins.get(pin)
            if not bits:
                raise CheckError("%s (%s): input %s is not connected" % (instance.name, instance.cell, pin))
            if bits[0] in self.constants:
                values[pin] = self.constants[bits[0]]
        return values

    def depends(self, instance, function):
        return function.reduce(self.pin_constants(instance, function.inputs))[1]

    def active(self, instance, function):
        constant, depends = function.reduce(self.pin_constants(instance, function.inputs))
        return [] if constant == 0 else depends

    def trace(self, reset):
        """Marks the nets that the reset drives as itself (RAW) and those that it
        clears asynchronously (CLEARED), and the registers whose clear it drives."""
        if self.ports.get(reset) != "input":
            raise CheckError("reset %s is not an input port" % reset)
        if reset in self.constants:
            raise CheckError("reset %s is held" % reset)

        # The reset itself: its buffers, inverters and gates that depend on it alone
        raw = set([reset])
        queue = collections.deque([reset])
        while queue:
            net = queue.popleft()
            for alias in self.aliases.get(net, []):
                if alias not in raw:
                    raw.add(alias)
                    queue.append(alias)
            for instance, pin in self.loads.get(net, []):
                model = self.models[instance.name]
                if model.kind != COMBINATIONAL:
                    continue
                for output, function in model.functions.items():
                    depends = self.depends(instance, function)
                    if pin not in depends or not instance.pins.get(output):
                        continue
                    if all(instance.pins[name][0] in raw for name in depends) and instance.pins[output][0] not in raw:
                        raw.add(instance.pins[output][0])
                        queue.append(instance.pins[output][0])

        state = dict((net, RAW) for net in raw)
        cleared = set()
        queue = collections.deque(raw)

        def raise_state(net, value):
            if net in self.constants or state.get(net, NONE) >= value:
                return
            state[net] = value
            queue.append(net)

        while queue:
            net = queue.popleft()
            for alias in self.aliases.get(net, []):
                raise_state(alias, state[net])
            for instance, pin in self.loads.get(net, []):
                model = self.models[instance.name]
                if model.kind == COMBINATIONAL:
                    for output, function in model.functions.items():
                        if not instance.pins.get(output) or instance.pins[output][0] in raw:
                            continue
                        if pin in self.depends(instance, function):
                            raise_state(instance.pins[output][0], CLEARED)
                elif model.kind in (FLOP, LATCH):
                    if any(pin in self.active(instance, function) for function in model.clear) \
                            and instance.name not in cleared:
                        cleared.add(instance.name)
                        for output in model.outputs:
                            if instance.pins.get(output):
                                raise_state(instance.pins[output][0], CLEARED)
                    elif model.kind == LATCH and pin in self.depends(instance, model.sampled):
                        # An open latch passes the change on between edges
                        for output in model.outputs:
                            if instance.pins.get(output):
                                raise_state(instance.pins[output][0], CLEARED)
        return state, cleared

    def samplers(self, state, cleared):
        """Pins of registers outside the reset's clear that sample a marked net."""
        findings = []
        synchronizers = []
        for net, value in state.items():
            for instance, pin in self.loads.get(net, []):
                model = self.models[instance.name]
                if model.kind in (COMBINATIONAL, PASSIVE) or instance.name in cleared:
                    continue
                if model.kind in (FLOP, LATCH):
                    clock = pin in self.depends(instance, model.clock)
                    sampled = pin in self.depends(instance, model.sampled)
                    if not clock and not sampled:
                        continue
                else:
                    clock = pin in model.clock_pins
                    if not clock and pin not in model.sampled_pins:
                        continue
                    if pin in self.pin_constants(instance, [pin]):
                        continue
                if value == RAW and model.kind == FLOP and not clock:
                    synchronizers.append((instance, pin))
                    continue
                findings.append((instance, pin, net, "clock" if clock else "data"))
        return findings, synchronizers

    def observable(self, instance):
        """Whether a register's outputs reach a port or a register pin that counts
        under the held inputs (a lockup latch feeds only scan data pins)."""
        model = self.models[instance.name]
        queue = collections.deque(instance.pins[pin][0] for pin in model.outputs if instance.pins.get(pin))
        seen = set(queue)
        while queue:
            net = queue.popleft()
            if net in self.constants:
                continue
            if self.ports.get(net) == "output":
                return True
            following = list(self.aliases.get(net, []))
            for load, pin in self.loads.get(net, []):
                kind = self.models[load.name].kind
                load_model = self.models[load.name]
                if kind == COMBINATIONAL:
                    for output, function in load_model.functions.items():
                        if load.pins.get(output) and pin in self.depends(load, function):
                            following.append(load.pins[output][0])
                elif kind in (FLOP, LATCH):
                    if pin in self.depends(load, load_model.clock) or pin in self.depends(load, load_model.sampled) \
                            or any(pin in self.active(load, function) for function in load_model.clear):
                        return True
                elif kind in (CLOCK_GATE, MACRO):
                    return True
            for net in following:
                if net not in seen:
                    seen.add(net)
                    queue.append(net)
        return False

    def reset_of(self, instance):
        model = self.models[instance.name]
        pins = set()
        for function in model.clear:
            pins |= set(self.active(instance, function))
        if not pins:
            return "no reset"
        return "reset from " + ", ".join(sorted(instance.pins[pin][0] for pin in pins))

    def sources(self, net, state, cleared, limit=4):
        """Registers of the clear, or gates that take the raw reset, behind a net."""
        found = []
        seen = set()
        stack = [net]
        while stack and len(found) < limit:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for source, aliases in self.aliases.items():
                if net in aliases:
                    stack.append(source)
            if net not in self.drivers:
                continue
            instance, _ = self.drivers[net]
            model = self.models[instance.name]
            if instance.name in cleared or model.kind != COMBINATIONAL:
                found.append(instance.name)
                continue
            inputs = [bits[0] for pin, bits in instance.pins.items() if pin in model.inputs and bits]
            if any(state.get(bit) == RAW for bit in inputs) and state.get(net) == CLEARED:
                found.append("%s (takes the raw reset)" % instance.name)
                continue
            stack.extend(bit for bit in inputs if state.get(bit, NONE) != NONE)
        return found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Fails when a register without the reset's own asynchronous clear samples a net "
                    "that the reset clears asynchronously, other than the listed takers at their data "
                    "inputs.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="td_rake")
    parser.add_argument("--reset", default="axi_rst_n")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held by case analysis, such as test_mode=0")
    parser.add_argument("--taker", action="append", default=[], metavar="PATTERN",
                        help="register that takes a transfer on the ready that the port shows, and so samples "
                             "the reset's cut on purpose; each pattern must match a sampler")
    arguments = parser.parse_args()

    try:
        held = {}
        for item in arguments.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError("--hold %s: give PORT=0 or PORT=1" % item)
            held[port] = int(value)
        models = {}
        for path in arguments.liberty:
            for name, cell in read_liberty(path).items():
                models[name] = cell
        instances, assigns, ports = read_netlist(arguments.netlist, arguments.top)
        used = set(instance.cell for instance in instances)
        models = dict((name, classify(cell)) for name, cell in models.items() if name in used)
        design = Design(instances, assigns, ports, models, held)
        state, cleared = design.trace(arguments.reset)
        findings, synchronizers = design.samplers(state, cleared)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print("ASYNC SAMPLERS FAIL: %s" % error)
        return 1

    held_text = ", ".join("%s=%d" % item for item in sorted(held.items())) or "nothing"
    marked = sum(1 for value in state.values() if value == CLEARED)
    print("netlist   %s" % arguments.netlist)
    print("reset     %s, held: %s" % (arguments.reset, held_text))
    print("cleared   %d registers, %d nets cleared asynchronously" % (len(cleared), marked))
    for instance, pin in sorted(synchronizers, key=lambda item: item[0].name):
        print("sync      %s/%s samples the raw reset" % (instance.name, pin))

    if not cleared and not synchronizers:
        print("ASYNC SAMPLERS FAIL: %s reaches no register" % arguments.reset)
        return 1

    registers = set()
    failures = 0
    matched = set()
    for instance, pin, net, role in sorted(findings, key=lambda item: (item[0].name, item[1])):
        sources = ", ".join(design.sources(net, state, cleared)) or net
        if not design.observable(instance):
            print("unused    %s/%s (%s) from %s: its output reaches nothing that counts with %s"
                  % (instance.name, pin, instance.cell, sources, held_text))
            continue
        takers = [pattern for pattern in arguments.taker if fnmatch.fnmatchcase(instance.name, pattern)]
        if takers and role == "data":
            matched.update(takers)
            print("taker     %s/%s (%s) from %s" % (instance.name, pin, instance.cell, sources))
            continue
        registers.add(instance.name)
        failures += 1
        print("sampler   %s/%s (%s, %s, %s) from %s" % (instance.name, pin, instance.cell, design.reset_of(instance),
                                                      role, sources))
    unmatched = [pattern for pattern in arguments.taker if pattern not in matched]
    for pattern in unmatched:
        print("ASYNC SAMPLERS FAIL: --taker %s matches no register that samples the cut" % pattern)
    if unmatched and not failures:
        return 1
    if failures:
        print("ASYNC SAMPLERS FAIL: %d pins of %d registers sample a net that %s clears asynchronously"
              % (failures, len(registers), arguments.reset))
        return 1
    print("ASYNC SAMPLERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
