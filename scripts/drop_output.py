#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_output.py  Copy of a netlist without one output port
# ----------------------------------------------------------------------------
"""Copy a flat Verilog netlist, with one output port of its module turned into
a plain wire. The equivalence proof compares functional outputs only, and the
scan outputs that layout stitches are tied low in the RTL."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist without one output port")
    parser.add_argument("port")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()
    name = re.escape(arguments.port)

    # Port list of the module header
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"drop_output: no module header in {arguments.netlist}", file=sys.stderr)
        sys.exit(1)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != arguments.port]
    if len(kept) == len(ports):
        print(f"drop_output: {arguments.port} is not a port of the module", file=sys.stderr)
        sys.exit(1)
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declaration
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{arguments.port};", text)
    if count != 1:
        print(f"drop_output: found {count} output declarations of {arguments.port}", file=sys.stderr)
        sys.exit(1)

    with open(arguments.copy, "w", encoding="utf-8") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
