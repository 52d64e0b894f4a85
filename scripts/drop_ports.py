#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(rf"\bmodule\s+\\?{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header[1].split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
        # Only the port list and the direction change, so every connection stays.
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output")
        text = declaration.sub(rf"\1wire\2{port};", text)
    kept = ", ".join(name for name in names if name not in args.port)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]
    args.out.write_text(text)


if __name__ == "__main__":
    main()
