#!/usr/bin/env python3
"""Share of clock trunk wire on the trunk layers in a routed DEF."""

import argparse
import re
import sys

TRUNK_CELL = re.compile(r"^clock_(trunk|tree)_")


def net_statements(path):
    """Each statement of the NETS section, joined onto one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                return
            statement.append(text)
            if text.endswith(";"):
                yield " ".join(statement)
                statement = []


def wire_lengths(statement, units):
    """Length of routed wire on each layer, in microns."""
    lengths = {}
    for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        words = part.split()
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                step = abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / units
            previous = current
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--least-pct", type=float, default=95.0)
    args = parser.parse_args()

    units = None
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if units is None:
        print(f"FAIL  trunk_layers  no UNITS in {args.def_file}")
        return 1

    totals = {}
    trunk_nets = 0
    unrouted = []
    for statement in net_statements(args.def_file):
        name = statement.split()[1]
        cells = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement.split("+")[0])
        if not any(TRUNK_CELL.match(cell.replace("\\", "")) for cell in cells):
            continue
        trunk_nets += 1
        lengths = wire_lengths(statement, units)
        if not lengths:
            unrouted.append(name)
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length

    total = sum(totals.values())
    for layer in sorted(totals):
        print(f"  {layer:4} {totals[layer]:9.1f} um")
    if trunk_nets == 0 or unrouted or total == 0.0:
        print(f"FAIL  trunk_layers  {len(unrouted)} of {trunk_nets} trunk nets unrouted in {args.def_file}")
        return 1
    share = 100.0 * sum(totals.get(layer, 0.0) for layer in args.layers) / total
    verdict = "PASS" if share >= args.least_pct else "FAIL"
    print(f"{verdict}  trunk_layers  {share:.1f} % of {total:.1f} um on {'/'.join(args.layers)}"
          f" (at least {args.least_pct:.0f} %), {trunk_nets} nets")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
