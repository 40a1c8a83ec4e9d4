#!/usr/bin/env python3
# ============================================================================
# check_views.py  Read-back of the hand-off views
# ============================================================================
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

# A model figure may differ from the flat block's by this much at any port
TOLERANCE_NS = 0.020

# The written constraints must give the project's own worst slacks, printed to 0.1 ps
SLACK_TOLERANCE_NS = 0.0001

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
OBSTRUCTED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = OBSTRUCTED_LAYERS
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Ports compared between model and flat block, in the order of the table
PORT_GROUPS = [
    ("rx_*", "input"),
    ("sym_ready", "input"),
    ("s_axi_*", "input"),
    ("sym_*", "output"),
    ("s_axi_*", "output"),
]

# core_rst_n is compared on its own. The model takes its core_clk checks from the core-side
# synchronizer without the SDC's exceptions there, so only its axi_clk checks are held to the
# flat block.
RESET_PORT = "core_rst_n"
RESET_CLOCK = "axi_clk"
# Interface budget of core_rst_n, its setup uncertainty and the axi_clk period
RESET_INPUT_MAX_NS = 4.0
RESET_UNCERTAINTY_NS = 0.2
AXI_PERIOD_NS = 2.0 * float(os.environ["CORE_PERIOD_NS"])


def port_group(port, direction):
    """Index of the first port group that holds the port, or None."""
    for index, (pattern, side) in enumerate(PORT_GROUPS):
        if direction == side and fnmatch.fnmatch(port, pattern):
            return index
    return None


MESSAGE = re.compile(r"\[(WARNING|ERROR)|^\s*(Warning|Error)\b", re.I)
NUMBER = r"(-?[0-9.]+(?:e-?\d+)?)"
RECORDS = {
    "macro": re.compile(r"^view macro (\S+) (\S+) %s %s$" % (NUMBER, NUMBER)),
    "pin": re.compile(r"^view pin (\S+) (\S+) (\S+)$"),
    "shape": re.compile(r"^view shape (\S+) (\S+) %s %s %s %s$" % ((NUMBER,) * 4)),
    "obstruction": re.compile(r"^view obstruction (\S+) %s %s %s %s$" % ((NUMBER,) * 4)),
    "port": re.compile(r"^view port (\S+) (input|output|inout)$"),
    "instances": re.compile(r"^view instances (\d+)$"),
    "slack": re.compile(r"^view slack (\S+) (setup|hold) %s$" % NUMBER),
    "timing": re.compile(r"^view timing (\S+) (rise|fall) (setup|hold|late|early) (\S+) %s$" % NUMBER),
    "through": re.compile(r"^view through (\S+) (\S+) (rise|fall) (late|early) %s$" % NUMBER),
    "constraint": re.compile(r"^view constraint (\S+) (rise|fall) (setup|hold) (\S+) %s$" % NUMBER),
}


class Check:
    def __init__(self, views, design, router):
        self.views = views
        self.design = design
        self.router = router
        self.folder = os.path.join(views, "check")
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def view(self, suffix):
        return os.path.join(self.views, self.design + suffix)

    # ------------------------------------------------------------------------
    # Router sessions
    # ------------------------------------------------------------------------

    def session(self, name, sections, **settings):
        """Runs one session of check_views.tcl and returns its records by kind."""
        environment = dict(os.environ, VIEWS=self.views, **settings)
        log = os.path.join(self.folder, name + ".log")
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(self.router) + ["scripts/check_views.tcl"], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0:
            self.fault("%s: the router stopped with exit %d (%s)" % (name, status, log))

        records = {kind: [] for kind in RECORDS}
        records["message"] = []
        found = []
        section = "kit"
        for line in open(log, errors="replace"):
            line = line.rstrip("\n")
            if line.startswith("=== "):
                section = line[4:].strip()
                found.append(section)
            elif line.startswith("view "):
                kind = line.split()[1] if len(line.split()) > 1 else ""
                match = RECORDS[kind].match(line) if kind in RECORDS else None
                if match:
                    records[kind].append(match.groups())
                else:
                    self.fault("%s: unparsed line: %s" % (name, line))
            elif MESSAGE.search(line):
                records["message"].append((section, line.strip()))
        for expected in sections + ["end"]:
            if expected not in found:
                self.fault("%s: section '%s' missing from %s" % (name, expected, log))
        return records

    def messages(self, name, records, constant=()):
        """Every warning or error fails, except one on reading the model that names a port
        without timing on the flat side. Such a port is constant, and the model says so."""
        for section, line in records["message"]:
            named = [port for port in constant
                     if re.search(r"(?<![\w\[])%s(?![\w\[])" % re.escape(port), line)]
            if section == "read model" and named:
                self.notes.append("%s: %s" % (name, line))
            else:
                self.fault("%s, %s: %s" % (name, section, line))

    # ------------------------------------------------------------------------
    # GDS
    # ------------------------------------------------------------------------

    def check_gds(self, macros):
        import klayout.db as db

        layout = db.Layout()
        layout.read(self.view(".gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [self.design]:
            self.fault("GDS: top cells %s, expected %s alone" % (tops, self.design))
            return None
        top = layout.cell(self.design)

        for index in top.each_child_cell():
            cell = layout.cell(index)
            if cell.is_empty() or cell.is_ghost_cell():
                self.fault("GDS: cell %s has no layout" % cell.name)

        # Each SRAM must carry its full layout, not an abstract or an empty frame
        for name, size in macros.items():
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
            if not layout.has_cell(name):
                self.fault("GDS: no cell %s" % name)
                continue
            cell = layout.cell(name)
            shapes = sum(sum(1 for _ in cell.begin_shapes_rec(layer)) for layer in layout.layer_indexes())
            box = cell.dbbox()
            print("GDS: %s placed %d times, %d shapes, %.2f x %.2f um" % (name, placed, shapes, box.width(), box.height()))
            if placed == 0:
                self.fault("GDS: %s is not placed" % name)
            if shapes < 10000 or box.width() < size[0] - 1 or box.height() < size[1] - 1:
                self.fault("GDS: %s holds %d shapes in %.2f x %.2f um, less than its %.2f x %.2f um layout"
                           % (name, shapes, box.width(), box.height(), size[0], size[1]))
        box = top.dbbox()
        print("GDS: %s %.2f x %.2f um, %d cells" % (self.design, box.width(), box.height(), layout.cells()))
        return box

    # ------------------------------------------------------------------------
    # LEF abstract
    # ------------------------------------------------------------------------

    def check_abstract(self, records, ports, outline):
        macros = records["macro"]
        if len(macros) != 1 or macros[0][0] != self.design or macros[0][1] != "BLOCK":
            self.fault("LEF: expected one BLOCK macro %s, read %s" % (self.design, macros))
            return
        width, height = float(macros[0][2]), float(macros[0][3])
        print("LEF: %s %.2f x %.2f um" % (self.design, width, height))
        if outline is not None and (abs(outline.left) > 0.005 or abs(outline.bottom) > 0.005 or
                                    abs(outline.width() - width) > 0.005 or abs(outline.height() - height) > 0.005):
            self.fault("LEF: size %.2f x %.2f differs from the GDS outline %s" % (width, height, outline))

        pins = {name: (signal, direction) for name, signal, direction in records["pin"]}
        shapes = {}
        for name, layer, *box in records["shape"]:
            shapes.setdefault(name, []).append((layer, [float(value) for value in box]))

        # Signal pins: one for each netlist port, on a signal layer at the outline
        for port, direction in sorted(ports.items()):
            if port not in pins:
                self.fault("LEF: no pin %s" % port)
                continue
            if pins[port] != ("SIGNAL", direction.upper()):
                self.fault("LEF: pin %s is %s %s, the netlist port %s" % (port, *pins[port], direction))
            for layer, (left, bottom, right, top) in shapes.get(port, []):
                if layer not in PIN_LAYERS:
                    self.fault("LEF: pin %s on %s" % (port, layer))
                if left > 0.005 and bottom > 0.005 and right < width - 0.005 and top < height - 0.005:
                    self.fault("LEF: pin %s lies inside the outline" % port)
            if port not in shapes:
                self.fault("LEF: pin %s has no shape" % port)
        for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
            self.fault("LEF: pin %s is no port of the netlist" % name)

        # Supply pins on TopMetal1 alone
        for name, use in SUPPLIES.items():
            if name not in pins or pins[name][0] != use:
                self.fault("LEF: no %s pin %s" % (use, name))
                continue
            layers = {layer for layer, _ in shapes.get(name, [])}
            print("LEF: %s %d shapes on %s" % (name, len(shapes.get(name, [])), " ".join(sorted(layers))))
            if layers != {SUPPLY_LAYER}:
                self.fault("LEF: %s shapes on %s, expected %s alone" % (name, sorted(layers), SUPPLY_LAYER))

        # Obstructions over the whole outline on Metal1 to Metal5, and none above
        covered = set()
        for layer, *box in records["obstruction"]:
            left, bottom, right, top = (float(value) for value in box)
            if layer not in OBSTRUCTED_LAYERS:
                self.fault("LEF: obstruction on %s" % layer)
            elif left <= 0.005 and bottom <= 0.005 and right >= width - 0.005 and top >= height - 0.005:
                covered.add(layer)
        print("LEF: %d signal pins, obstructions over the outline on %s"
              % (len(pins) - len(SUPPLIES), " ".join(sorted(covered))))
        for layer in sorted(OBSTRUCTED_LAYERS - covered):
            self.fault("LEF: no obstruction over the outline on %s" % layer)

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    def check_sdc_text(self, mode):
        path = self.view("_%s.sdc" % mode)
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" or "/opt" in line or "{*}" in line or \
                    re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line):
                self.fault("SDC %s line %d is not resolved: %s" % (mode, number, line.strip()))

    def wrapper(self, path):
        """Writes a top module with the netlist's ports around one instance of the model."""
        text = open(self.view(".v")).read()
        header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(self.design), text, re.S | re.M)
        if not header:
            self.fault("netlist: no module %s" % self.design)
            return
        names = [name.strip() for name in header.group(1).split(",")]
        declarations = dict((match.group(3), match.group(1) + (" " + match.group(2) if match.group(2) else ""))
                            for match in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                                     text, re.M))
        lines = ["module %s_model (%s);" % (self.design, ", ".join(names))]
        for name in names:
            if name not in declarations:
                self.fault("netlist: port %s has no declaration" % name)
                return
            lines.append("  %s %s;" % (declarations[name], name))
        lines.append("  %s block (%s);" % (self.design, ", ".join(".%s(%s)" % (name, name) for name in names)))
        lines.append("endmodule")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Port timing
    # ------------------------------------------------------------------------

    def compare(self, corner, flat, model, directions):
        """Prints the worst difference of each port group and returns it in ns."""
        flat = {tuple(record[:4]): float(record[4]) for record in flat}
        model = {tuple(record[:4]): float(record[4]) for record in model}
        if not flat:
            self.fault("%s: the flat block gave no port figures" % corner)
        for key in sorted(set(flat) - set(model)):
            self.fault("%s: the model has no %s %s %s for %s" % (corner, key[2], key[1], key[3], key[0]))
        for key in sorted(set(model) - set(flat)):
            self.fault("%s: the model has %s %s %s for %s, which the flat block lacks" % (corner, key[2], key[1], key[3], key[0]))

        worst_all = 0.0
        for index, (pattern, direction) in enumerate(PORT_GROUPS):
            groups = {}
            for key in sorted(set(flat) & set(model)):
                port, edge, kind, clock = key
                if port_group(port, directions.get(port)) != index:
                    continue
                difference = model[key] - flat[key]
                if abs(difference) > TOLERANCE_NS:
                    self.fault("%s: %s %s %s of %s: model %.4f ns, flat %.4f ns"
                               % (corner, kind, edge, clock, port, model[key], flat[key]))
                group = groups.setdefault((kind, clock), [0, None])
                group[0] += 1
                if group[1] is None or abs(difference) > abs(group[1][0]):
                    group[1] = (difference, key)
            for (kind, clock), (count, (difference, key)) in sorted(groups.items()):
                worst_all = max(worst_all, abs(difference))
                print("%-6s %-10s %-7s %-8s %-8s %5d %9.4f %9.4f %8.1f  %s %s"
                      % (corner, pattern, direction, kind, clock, count, model[key], flat[key],
                         1e3 * difference, key[0], key[1]))
        return worst_all


    def compare_through(self, corner, flat, model):
        """Delays from an input straight to an output, model against flat."""
        flat = {tuple(record[:4]): float(record[4]) for record in flat}
        model = {tuple(record[:4]): float(record[4]) for record in model}
        for key in sorted(set(flat) ^ set(model)):
            side = "model" if key in flat else "flat block"
            self.fault("%s: the %s has no %s %s delay from %s to %s" % (corner, side, key[3], key[2], key[0], key[1]))
        worst = 0.0
        for key in sorted(set(flat) & set(model)):
            difference = model[key] - flat[key]
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_NS:
                self.fault("%s: %s %s delay from %s to %s: model %.4f ns, flat %.4f ns"
                           % (corner, key[3], key[2], key[0], key[1], model[key], flat[key]))
            print("%-6s %-10s %-7s %-8s %-8s %5d %9.4f %9.4f %8.1f  %s %s"
                  % (corner, key[0], "through", key[3], key[2], 1, model[key], flat[key],
                     1e3 * difference, key[1], key[2]))
        return worst

    def compare_reset(self, corner, flat, model):
        """Setup and hold of core_rst_n against axi_clk, model against flat. Each of the
        four must be on both sides."""
        flat = {tuple(record[:4]): float(record[4]) for record in flat if record[3] == RESET_CLOCK}
        model = {tuple(record[:4]): float(record[4]) for record in model if record[3] == RESET_CLOCK}
        worst = 0.0
        for kind in ("setup", "hold"):
            for edge in ("rise", "fall"):
                key = (RESET_PORT, edge, kind, RESET_CLOCK)
                missing = [side for side, figures in (("flat block", flat), ("model", model)) if key not in figures]
                for side in missing:
                    self.fault("%s: the %s has no %s %s %s for %s" % (corner, side, kind, edge, RESET_CLOCK, RESET_PORT))
                if missing:
                    continue
                difference = model[key] - flat[key]
                if kind == "setup" and difference > TOLERANCE_NS:
                    # A model that asks for core_rst_n earlier than the block needs is safe for
                    # the modem, as long as the interface's input delay still fits the period.
                    need = model[key] + RESET_INPUT_MAX_NS + RESET_UNCERTAINTY_NS
                    print("note: %s: %s %s of %s is %.0f ps pessimistic in the model; with the %.1f ns input "
                          "delay it needs %.3f ns of the %.3f ns period"
                          % (corner, kind, edge, RESET_PORT, 1e3 * difference, RESET_INPUT_MAX_NS, need, AXI_PERIOD_NS))
                    if need > AXI_PERIOD_NS:
                        self.fault("%s: %s %s %s of %s: model %.4f ns leaves no room for the %.1f ns input delay"
                                   % (corner, kind, edge, RESET_CLOCK, RESET_PORT, model[key], RESET_INPUT_MAX_NS))
                else:
                    worst = max(worst, abs(difference))
                    if abs(difference) > TOLERANCE_NS:
                        self.fault("%s: %s %s %s of %s: model %.4f ns, flat %.4f ns"
                                   % (corner, kind, edge, RESET_CLOCK, RESET_PORT, model[key], flat[key]))
                print("%-6s %-10s %-7s %-8s %-8s %5d %9.4f %9.4f %8.1f  %s %s"
                      % (corner, RESET_PORT, "input", kind, RESET_CLOCK, 1, model[key], flat[key],
                         1e3 * difference, RESET_PORT, edge))
        return worst


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and compares the timing models with the flat block.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--design", default="td_rake")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--sram-lef", required=True, help="LEF of the SRAM macro, for its size")
    arguments = parser.parse_args()

    check = Check(arguments.views, arguments.design, arguments.router)
    os.makedirs(check.folder, exist_ok=True)

    # Files
    paths = [check.view(suffix) for suffix in (".gds", ".lef", "_slow.lib", "_fast.lib", ".v", ".spef", "_func.sdc", "_shift.sdc")]
    paths.append(os.path.join(check.views, "model.sdc"))
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        check.fault("missing view %s" % path)
    if missing:
        return report(check)

    # GDS with the SRAMs merged
    sram_lef = open(arguments.sram_lef).read()
    macros = {name: (float(width), float(height)) for name, width, height in
              re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", sram_lef, re.S)}
    outline = check.check_gds(macros)

    # Netlist and constraints of each mode, against the project's own constraints
    ports = {}
    for mode in MODES:
        check.check_sdc_text(mode)
        view = check.session("netlist_%s" % mode, ["read netlist", "ports", "read constraints", "slack"],
                             PART="netlist", MODE=mode)
        source = check.session("source_%s" % mode, ["read netlist", "read constraints", "slack"], PART="source", MODE=mode)
        check.messages("netlist_%s" % mode, view)
        check.messages("source_%s" % mode, source)
        ports = {name: direction for name, direction in view["port"]} or ports
        if view["instances"]:
            print("netlist %s: %s ports, %s instances linked" % (mode, len(view["port"]), view["instances"][0][0]))
        written = {check_kind: float(value) for _, check_kind, value in view["slack"]}
        own = {check_kind: float(value) for _, check_kind, value in source["slack"]}
        for check_kind in ("setup", "hold"):
            if check_kind not in written or check_kind not in own:
                check.fault("SDC %s: no %s slack" % (mode, check_kind))
                continue
            print("SDC %s: worst %s slack %.4f ns, with the project's constraints %.4f ns"
                  % (mode, check_kind, written[check_kind], own[check_kind]))
            if abs(written[check_kind] - own[check_kind]) > SLACK_TOLERANCE_NS:
                check.fault("SDC %s: worst %s slack %.4f ns differs from %.4f ns"
                            % (mode, check_kind, written[check_kind], own[check_kind]))

    # LEF abstract
    abstract = check.session("abstract", ["read abstract", "abstract"], PART="abstract")
    check.messages("abstract", abstract)
    if not ports:
        check.fault("netlist: no ports read")
    check.check_abstract(abstract, ports, outline)

    # Liberty models against the flat block, one corner a session
    wrapper = os.path.join(check.folder, "%s_model.v" % arguments.design)
    check.wrapper(wrapper)
    model_sdc = os.path.join(check.views, "model.sdc")
    print()
    print("%-6s %-10s %-7s %-8s %-8s %5s %9s %9s %8s  %s"
          % ("corner", "ports", "dir", "figure", "clock", "count", "model_ns", "flat_ns", "diff_ps", "worst port"))
    worst = 0.0
    for corner in CORNERS:
        flat = check.session("flat_%s" % corner, ["read netlist", "read model constraints", "through timing",
                                                  "port timing", "reset timing"], PART="flat", CORNER=corner,
                             SDC=model_sdc)
        model = check.session("model_%s" % corner, ["read model", "read model constraints", "through timing",
                                                    "port timing", "reset timing"], PART="model", CORNER=corner,
                              SDC=model_sdc, WRAPPER=wrapper)
        worst = max(worst, check.compare(corner, flat["timing"], model["timing"], ports))
        worst = max(worst, check.compare_through(corner, flat["through"], model["through"]))
        worst = max(worst, check.compare_reset(corner, flat["constraint"], model["constraint"]))
        timed = {record[0] for record in flat["timing"]}
        check.messages("flat_%s" % corner, flat)
        untimed = [port for port, direction in ports.items() if port_group(port, direction) is not None and port not in timed]
        check.messages("model_%s" % corner, model, untimed)
    print("worst difference %.1f ps, tolerance %.0f ps" % (1e3 * worst, 1e3 * TOLERANCE_NS))
    return report(check)


def report(check):
    for note in check.notes:
        print("note: %s" % note)
    for fault in check.faults:
        print("FAIL: %s" % fault)
    print("VIEWS %s" % ("FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
