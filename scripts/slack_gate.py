#!/usr/bin/env python3
"""Fail a layout stage whose setup or hold slack is negative, unless signoff/pending lists it,
and fail a pending row of the stage under which nothing is negative.

Reads either report_worst_slack lines ('worst slack max -12.5') or the corner lines of the
shift and route sessions ('extracted SS wns -1.0 ps tns -1.0 ps hold 18.5 ps'), taking the
last label of the latter."""

import argparse
import re
import sys
from pathlib import Path

KINDS = {"max": "setup", "min": "hold"}

# Key prefix and the figures that each stage's log must give
STAGES = {
    "place": ("place", {"max"}),
    "cts": ("cts", {"max"}),
    "shift_hold": ("shift", {"min"}),
    "route": ("route", {"max", "min"}),
    "eco": ("eco", {"max", "min"}),
}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def read_slacks(text):
    found = {kind: re.findall(rf"^worst slack {kind} (\S+)$", text, re.M) for kind in KINDS}
    corners = re.findall(r"^(\w+)\s+(SS|FF)\s+wns\s+(\S+) ps\s+tns\s+\S+ ps\s+hold\s+(\S+) ps$", text, re.M)
    if corners:
        last = [row for row in corners if row[0] == corners[-1][0]]
        found["max"] += [wns for _, corner, wns, _ in last if corner == "SS"]
        found["min"] += [min((hold for _, _, _, hold in last), key=float)]
    return {kind: values[-1] for kind, values in found.items() if values}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the stage's log")
    parser.add_argument("--stage", choices=sorted(STAGES), help="by default the log's name")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    stage = args.stage or Path(args.log).stem
    if stage not in STAGES:
        print(f"slack_gate: {args.log} is no stage log ({', '.join(STAGES)}); give --stage", file=sys.stderr)
        return 1
    prefix, required = STAGES[stage]
    keys = {kind: f"{prefix}_{name}_slack" for kind, name in KINDS.items()}
    try:
        text = Path(args.log).read_text(errors="replace")
        listed = pending_keys(args.pending) if Path(args.pending).exists() else set()
    except OSError as error:
        print(f"slack_gate: {error}", file=sys.stderr)
        return 1

    slacks = read_slacks(text)
    name = Path(args.log).name
    failed = False
    for kind in KINDS:
        key = keys[kind]
        if kind not in slacks:
            if kind in required or key in listed:
                print(f"slack_gate: {name} gives no {KINDS[kind]} slack", file=sys.stderr)
                failed = True
            continue
        try:
            slack = float(slacks[kind])
        except ValueError:
            print(f"slack_gate: cannot read the slack '{slacks[kind]}' in {args.log}", file=sys.stderr)
            return 1
        if slack < 0 and key in listed:
            state = f"listed in signoff/pending as {key}"
        elif slack < 0:
            state = f"NOT LISTED as {key}"
            failed = True
        elif key in listed:
            state = f"met, but signoff/pending still lists {key}: remove the row"
            failed = True
        else:
            state = "met"
        print(f"slack_gate: {name} worst {KINDS[kind]} slack {slack:.2f} ps, {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
