#!/usr/bin/env python3
# ===========================================================================
# remove_ports.py      output ports of a netlist made internal
# ===========================================================================
"""Copy a flat Verilog netlist with the named output ports turned into wires.

Exits 1 when a port is missing from the header or its declaration.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port, once a port")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist, encoding="utf-8").read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    with open(args.output, "w", encoding="utf-8") as output:
        output.write(text)


if __name__ == "__main__":
    main()
