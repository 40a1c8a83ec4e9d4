#!/usr/bin/env python3
# ============================================================================
# remove_ports.py  Copy of a flat netlist without some ports
# ============================================================================
import argparse
import re
import sys


def remove(text, top, names):
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if start is None:
        raise ValueError("module %s not found" % top)
    end = text.index(";", start.end())
    header = text[start.start():end]

    # Port list
    for name in names:
        pattern = re.compile(r"(\(|,)\s*%s\s*(?=,|\))" % re.escape(name))
        header, count = pattern.subn(lambda match: match.group(1), header, count=1)
        if count == 0:
            raise ValueError("port %s not in the port list of %s" % (name, top))
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r",(\s*)\)$", r"\1)", header)

    # Declarations become wires, so that the cells keep their connections
    body = text[end:]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        body, count = declaration.subn(lambda match: "%swire%s%s;" % (match.group(1), match.group(2), name),
                                       body, count=1)
        if count == 0:
            raise ValueError("no output declaration of %s" % name)
    return text[:start.start()] + header + body


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist whose top lacks the named outputs.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="td_rake")
    parser.add_argument("--port", action="append", required=True, help="output port to remove, once a port")
    arguments = parser.parse_args()

    try:
        text = remove(open(arguments.netlist).read(), arguments.top, arguments.port)
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
