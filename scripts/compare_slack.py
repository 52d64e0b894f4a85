#!/usr/bin/env python3
"""Compare port-group slacks of the timing models with the flat routed block."""

import argparse
import csv
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_report(path):
    """{(group, direction, check): slack or None} and the report's other lines."""
    slacks, notes = {}, {}
    text = Path(path).read_text()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "slack" and len(words) == 5 and words[3] in CHECKS:
            value = None if words[4] == "none" else float(words[4])
            slacks[(words[1], words[2], words[3])] = value
        elif words[0] in ("reference", "neighbours"):
            notes[words[0]] = " ".join(words[1:])
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    if not slacks:
        raise ValueError(f"{path}: no slack lines")
    return slacks, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flat", required=True, help="report of the flat block, with CORNER for the corner")
    parser.add_argument("--model", required=True, help="report of the model's top, with CORNER for the corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    rows, failed = [], 0
    for corner in arguments.corners:
        try:
            flat, flat_notes = read_report(arguments.flat.replace("CORNER", corner))
            model, model_notes = read_report(arguments.model.replace("CORNER", corner))
        except (OSError, ValueError) as error:
            rows.append([corner, "all", "", "", "", "", "", "FAIL", f"report missing or unreadable: {error}"])
            failed += 1
            continue
        for key in sorted(set(flat) | set(model)):
            group, direction, check = key
            flat_slack, model_slack = flat.get(key, "missing"), model.get(key, "missing")
            note = ""
            if "missing" in (flat_slack, model_slack):
                ok, difference = False, ""
                note = "row missing from one side"
            elif flat_slack is None or model_slack is None:
                ok, difference = flat_slack is None and model_slack is None, ""
                note = "no constrained path" if ok else "constrained on one side only"
            else:
                difference = model_slack - flat_slack
                ok = abs(difference) <= arguments.tolerance
            show = lambda value: "none" if value is None else value if isinstance(value, str) else f"{value:.2f}"
            rows.append([corner, group, direction, check, show(flat_slack), show(model_slack),
                         "" if difference == "" else f"{difference:+.2f}", "PASS" if ok else "FAIL", note])
            failed += 0 if ok else 1
        rows.append([corner, "clock", "", "", flat_notes.get("reference", ""), model_notes.get("neighbours", ""),
                     "", "", "flat: reference register; model: neighbours' early and late latency"])

    with open(arguments.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "group", "direction", "check", "flat_ps", "model_ps", "model_minus_flat_ps",
                         "result", "note"])
        writer.writerows(rows)
    for row in rows:
        print("  ".join(str(value) for value in row if value != ""))
    if failed:
        sys.exit(f"compare_slack: {failed} rows outside {arguments.tolerance:g} ps or missing")
    print(f"compare_slack: every row within {arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
