#!/usr/bin/env python3
"""Cell counts of a busselton_vbs netlist, with the scan-readiness, macro and SLVT share checks, or the placed-cell target."""

import argparse
import collections
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
MACROS = {"fakeregfile_64x64": 24, "fakeram_256x64": 1}
SCAN_READY = {"DFFHQNx1", "DFFHQNx2", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4"}
ASYNC_FLOPS = {"DFFASRHQNx1"}
SYNCHRONIZER = "u_clocks."
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def instances(path):
    """(cell, instance) of each instance in the netlist's one module."""
    modules, found = 0, []
    for line in path.read_text().splitlines():
        if re.match(r"^\s*module\b", line):
            modules += 1
        match = INSTANCE.match(line)
        if match and match[1] not in KEYWORDS:
            found.append((match[1], match[2].lstrip("\\")))
    if modules != 1:
        raise SystemExit(f"cell_report: {path} holds {modules} modules, where one flat module was expected")
    if not found:
        raise SystemExit(f"cell_report: no instance found in {path}")
    return found


def base(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", cell)


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}[match[1]] if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--out", type=Path, required=True)
    parser.add_argument("--max-placed", type=int,
                        help="judge only the placed standard cells of a layout's netlist, against this target")
    args = parser.parse_args()

    # fill and taps of a layout's netlist count apart from the logic
    everything = instances(args.netlist)
    cells = [(cell, name) for cell, name in everything if not PHYSICAL.match(cell)]
    physical = len(everything) - len(cells)
    by_type = collections.Counter(cell for cell, _ in cells)
    flavours = collections.Counter(flavour(cell) for cell, _ in cells if flavour(cell))
    kit_cells = sum(flavours.values())
    flops = [(cell, name) for cell, name in cells if re.match(r"(DFF|SDF|ASYNC_DFF)", base(cell))]
    gates = [name for cell, name in cells if base(cell).startswith("ICG")]
    slvt_pct = 100.0 * flavours["SLVT"] / kit_cells if kit_cells else 0.0

    faults = []
    placed = len(cells) - sum(by_type[name] for name in MACROS)

    # The placed-cell target is a check of its own, so that a listed miss of it
    # never hides a fault of the others.
    if args.max_placed is not None:
        if placed > args.max_placed:
            faults.append(f"{placed} placed standard cells, more than the target of {args.max_placed}")
    else:
        unready = collections.Counter(base(cell) for cell, name in flops
                                      if base(cell) not in SCAN_READY and not (base(cell) in ASYNC_FLOPS and name.startswith(SYNCHRONIZER)))
        for cell, count in sorted(unready.items()):
            faults.append(f"{count} flops of {cell}, which has no scan twin or lies outside the reset synchronizer")
        for macro, wanted in MACROS.items():
            if by_type[macro] != wanted:
                faults.append(f"{by_type[macro]} instances of {macro}, where {wanted} were expected")
        if slvt_pct > SLVT_LIMIT_PCT:
            faults.append(f"SLVT holds {slvt_pct:.1f}% of the cells (at most {SLVT_LIMIT_PCT:g}%)")

    lines = [f"netlist {args.netlist}", f"cells {len(cells)}", f"physical_cells {physical}", f"kit_cells {kit_cells}", f"flops {len(flops)}",
             f"clock_gates {len(gates)}", f"macros {sum(by_type[name] for name in MACROS)}",
             f"placed_cells {placed}"]
    lines += [f"{name.lower()}_cells {flavours[name]}" for name in ("LVT", "RVT", "SLVT")]
    lines += [f"slvt_pct {slvt_pct:.2f}", ""]
    lines += ["# cells by type", *(f"{count:8d} {cell}" for cell, count in sorted(by_type.items(), key=lambda item: (-item[1], item[0])))]
    lines += ["", "# faults", *faults] if faults else ["", "# faults", "none"]
    args.out.write_text("\n".join(lines) + "\n")

    print(f"cell_report: {len(cells)} cells, {len(flops)} flops, {len(gates)} clock gates, SLVT {slvt_pct:.1f}%")
    for fault in faults:
        print(f"cell_report: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
