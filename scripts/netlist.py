# ============================================================================
# netlist.py  Structural Verilog reader for the project's checks
# ============================================================================
import re

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def _tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token.strip()


def _range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def _expression(tokens, index, widths):
    """Reads one connection expression and returns (list of bit nets, next index)."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = _expression(tokens, index, widths)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        base = token.split("'")[1][0].lower()
        width = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        if base == "b":
            text = digits.rjust(width, "0")
        elif base == "h":
            text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
            text = text[-width:].rjust(width, "0")
        else:
            text = format(int(digits), "0%db" % width)
        return ["1'b" + bit for bit in text], index + 1
    name = token
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        msb = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            lsb = int(tokens[index + 3])
            index += 5
            return ["%s[%d]" % (name, bit) for bit in _range_bits(msb, lsb)], index
        index += 3
        return ["%s[%d]" % (name, msb)], index
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        return ["%s[%d]" % (name, bit) for bit in _range_bits(msb, lsb)], index
    return [name], index


def read(path):
    """Returns {module name: Module}; nets are bit-blasted names such as 'bus[3]'."""
    tokens = list(_tokens(open(path).read()))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        modules[module.name] = module
        widths = {}
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                kind = token
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while True:
                    widths[tokens[index]] = span
                    if kind in ("input", "output", "inout"):
                        module.ports[tokens[index]] = (kind, span)
                    index += 1
                    if tokens[index] == ";":
                        break
                    index += 1
                index += 1
            elif token == "assign":
                left, index = _expression(tokens, index + 1, widths)
                index += 1
                right, index = _expression(tokens, index, widths)
                module.assigns.extend(zip(left, right))
                index += 1
            else:
                cell = token
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    while True:
                        if tokens[index] == "(":
                            depth += 1
                        if tokens[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    index += 1
                instance = Instance(cell, tokens[index])
                index += 2
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        index += 3
                        if tokens[index] == ")":
                            bits = []
                        else:
                            bits, index = _expression(tokens, index, widths)
                        instance.pins[pin] = bits
                        index += 1
                    elif tokens[index] == ",":
                        index += 1
                    else:
                        index += 1
                index += 2
                module.instances.append(instance)
        index += 1
    return modules


def port_bits(module, direction):
    bits = []
    for name, (kind, span) in module.ports.items():
        if kind != direction:
            continue
        if span is None:
            bits.append(name)
        else:
            bits.extend("%s[%d]" % (name, bit) for bit in _range_bits(*span))
    return bits
