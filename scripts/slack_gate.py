#!/usr/bin/env python3
"""Fail a layout stage whose setup or hold slack is negative, unless signoff/pending lists it.

Reads either report_worst_slack lines ('worst slack max -12.5') or the route stage's
corner lines ('extracted SS wns -1.0 ps tns -1.0 ps hold 18.5 ps'), taking the last
label of the latter."""

import argparse
import re
import sys
from pathlib import Path

KINDS = {"max": "setup", "min": "hold"}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the stage's log, with report_worst_slack and report_tns output")
    parser.add_argument("--stage", help="the key's stage, by default the log's name (place, cts, route)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    stage = args.stage or Path(args.log).stem.split("_")[0]
    keys = {kind: f"{stage}_{name}_slack" for kind, name in KINDS.items()}
    text = Path(args.log).read_text(errors="replace")
    found = {kind: re.findall(rf"^worst slack {kind} (\S+)$", text, re.M) for kind in KINDS}
    corners = re.findall(r"^(\w+)\s+(SS|FF)\s+wns\s+(\S+) ps\s+tns\s+\S+ ps\s+hold\s+(\S+) ps$", text, re.M)
    if corners:
        last = [row for row in corners if row[0] == corners[-1][0]]
        found["max"] += [wns for _, corner, wns, _ in last if corner == "SS"]
        found["min"] += [min((hold for _, _, _, hold in last), key=float)]
    if not found["max"]:
        print(f"slack_gate: {args.log} has no 'worst slack max' line", file=sys.stderr)
        return 1

    listed = pending_keys(args.pending) if Path(args.pending).exists() else set()
    failed = False
    for kind, values in found.items():
        if not values:
            continue
        try:
            slack = float(values[-1])
        except ValueError:
            print(f"slack_gate: cannot read the slack '{values[-1]}' in {args.log}", file=sys.stderr)
            return 1
        state = "met"
        if slack < 0:
            state = f"listed in pending as {keys[kind]}" if keys[kind] in listed else f"NOT LISTED as {keys[kind]}"
            failed |= keys[kind] not in listed
        print(f"slack_gate: {Path(args.log).name} worst {kind} slack {slack:.2f} ps, {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
