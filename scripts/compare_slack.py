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


def compare(point, tolerance, corners, flat_pattern, model_pattern):
    """Rows of one operating point and the number of them that failed."""
    rows, failed = [], 0
    show = lambda value: "none" if value is None else value if isinstance(value, str) else f"{value:.2f}"
    for corner in corners:
        try:
            flat, flat_notes = read_report(flat_pattern.replace("CORNER", corner))
            model, model_notes = read_report(model_pattern.replace("CORNER", corner))
        except (OSError, ValueError) as error:
            rows.append([point, corner, "all", "", "", "", "", "", f"{tolerance:g}", "FAIL",
                         f"report missing or unreadable: {error}"])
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
                ok = abs(difference) <= tolerance
            rows.append([point, corner, group, direction, check, show(flat_slack), show(model_slack),
                         "" if difference == "" else f"{difference:+.2f}", f"{tolerance:g}",
                         "PASS" if ok else "FAIL", note])
            failed += 0 if ok else 1
        rows.append([point, corner, "clock", "", "", flat_notes.get("reference", ""),
                     model_notes.get("neighbours", ""), "", "", "",
                     "flat: reference register; model: neighbours' early and late latency"])
    return rows, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--point", nargs=4, action="append", required=True,
                        metavar=("NAME", "TOLERANCE", "FLAT", "MODEL"),
                        help="an operating point: its tolerance in ps and the reports of the flat block and of "
                             "the model's top, with CORNER for the corner")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    rows, misses = [], []
    for name, tolerance, flat, model in arguments.point:
        point_rows, failed = compare(name, float(tolerance), arguments.corners, flat, model)
        rows += point_rows
        if failed:
            misses.append(f"{failed} rows of {name} outside {float(tolerance):g} ps or missing")

    with open(arguments.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["point", "corner", "group", "direction", "check", "flat_ps", "model_ps",
                         "model_minus_flat_ps", "tolerance_ps", "result", "note"])
        writer.writerows(rows)
    for row in rows:
        print("  ".join(str(value) for value in row if value != ""))
    if misses:
        sys.exit("compare_slack: " + ", ".join(misses))
    print("compare_slack: every row within its tolerance at "
          + " and ".join(f"{name} ({float(tolerance):g} ps)" for name, tolerance, _, _ in arguments.point))


if __name__ == "__main__":
    main()
