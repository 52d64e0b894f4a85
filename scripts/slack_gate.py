#!/usr/bin/env python3
"""Fail a layout stage whose setup or hold slack is negative, unless signoff/pending lists it."""

import argparse
import re
import sys
from pathlib import Path

KEYS = {"max": "busselton_vbs:slack:setup/func/SS", "min": "busselton_vbs:slack:hold/func/FF"}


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
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = Path(args.log).read_text(errors="replace")
    found = {kind: re.findall(rf"^worst slack {kind} (\S+)$", text, re.M) for kind in KEYS}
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
            state = "listed in pending" if KEYS[kind] in listed else "NOT LISTED"
            failed |= KEYS[kind] not in listed
        print(f"slack_gate: {Path(args.log).name} worst {kind} slack {slack:.2f} ps, {state}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
