#!/usr/bin/env python3
"""Copy a flat netlist with the A1 and B inputs of one AO21 gate swapped."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = list(INSTANCE.finditer(text))
    data_nets = set()
    for match in instances:
        if match[2].startswith(("SDF", "DFF")):
            pins = dict(PIN.findall(match[4]))
            if "D" in pins:
                data_nets.add(pins["D"].strip())

    # The first AO21 that feeds a register's data pin directly, so that the
    # change reaches a compare point. A1 & A2 | B and B & A2 | A1 differ
    # whenever A2 is 0 and A1 differs from B.
    for match in instances:
        if not match[2].startswith("AO21x"):
            continue
        pins = dict(PIN.findall(match[4]))
        if pins.get("Y", "").strip() not in data_nets or pins["A1"] == pins["B"]:
            continue
        body = re.sub(r"\.A1\(", ".@B(", match[4])
        body = re.sub(r"\.B\(", ".A1(", body)
        body = body.replace(".@B(", ".B(")
        start, end = match.span(4)
        args.out.write_text(text[:start] + body + text[end:])
        print(f"spoil_netlist: {match[3]} ({match[2]}) has A1 {pins['B'].strip()} and B {pins['A1'].strip()}")
        return
    sys.exit(f"spoil_netlist: no AO21 gate drives a register's data pin in {args.netlist}")


if __name__ == "__main__":
    main()
