#!/usr/bin/env python3
"""Compare the port slacks of the hand-off SDCs with those of the project's SDCs."""

import argparse
import csv
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
READING = "sdc_slack: reading "
READ = "sdc_slack: read "


def read_report(path):
    """{(kind, name, direction, check): slack or None}, the design's worst under the name all"""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "design":
            words.insert(2, "")
        if len(words) != 5 or words[0] not in ("design", "port") or words[3] not in CHECKS:
            raise ValueError(f"{path}: line not understood: {line}")
        slacks[tuple(words[:4])] = None if words[4] == "none" else float(words[4])
    if not any(key[0] == "port" for key in slacks):
        raise ValueError(f"{path}: no port lines")
    return slacks


def reading_messages(log):
    """Lines that the session printed while it read the SDC, or a fault of the log."""
    lines = Path(log).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith(READING)]
    ends = [index for index, line in enumerate(lines) if line.startswith(READ)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        return [f"{log}: the session did not finish reading its SDC"]
    return [line for line in lines[starts[0] + 1:ends[0]] if line.strip()]


def group_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def show(value):
    return "none" if value is None else f"{value:.4f}"


def compare(point, project_path, handoff_path, log_path, tolerance):
    """Rows of one point, the number that failed, and the worst slack of each port group on both sides."""
    rows, failed, groups = [], 0, {}
    messages = reading_messages(log_path)
    for message in messages:
        rows.append([point, "sdc", "", "read", "", "", "", "FAIL", message])
        failed += 1
    try:
        project, handoff = read_report(project_path), read_report(handoff_path)
    except (OSError, ValueError) as error:
        rows.append([point, "all", "", "", "", "", "", "FAIL", f"report missing or unreadable: {error}"])
        return rows, failed + 1, groups

    for key in sorted(set(project) | set(handoff)):
        kind, name, direction, check = key
        ours, theirs = project.get(key, "missing"), handoff.get(key, "missing")
        note, difference = "", ""
        if "missing" in (ours, theirs):
            ok, note = False, "row missing from one side"
        elif ours is None or theirs is None:
            ok = ours is None and theirs is None
            note = "no constrained path" if ok else "constrained on one side only"
        else:
            difference = theirs - ours
            ok = abs(difference) <= tolerance
        rows.append([point, name, direction, check, show(ours) if ours != "missing" else "missing",
                     show(theirs) if theirs != "missing" else "missing",
                     "" if difference == "" else f"{difference:+.4f}", "PASS" if ok else "FAIL", note])
        failed += 0 if ok else 1

        group = (group_of(name), direction, check)
        worst = groups.setdefault(group, [None, None, 0.0, 0])
        for side, value in ((0, ours), (1, theirs)):
            if isinstance(value, float) and (worst[side] is None or value < worst[side]):
                worst[side] = value
        if difference != "":
            worst[2] = max(worst[2], abs(difference))
        worst[3] += 1
    return rows, failed, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--point", nargs=4, action="append", required=True,
                        metavar=("NAME", "PROJECT", "HANDOFF", "HANDOFF_LOG"),
                        help="a mode at a corner: slack reports of the project's and the hand-off SDC, and the "
                             "log of the hand-off session")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="ps; the SDC's latencies are written to 0.0001 ps")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    all_rows, misses = [], []
    for point, project, handoff, log in arguments.point:
        rows, failed, groups = compare(point, project, handoff, log, arguments.tolerance)
        all_rows += rows
        print(f"{point}: worst slack of each port group, project SDC and hand-off SDC (ps)")
        for (group, direction, check), (ours, theirs, largest, count) in sorted(groups.items()):
            print(f"  {group:<14} {direction:<6} {check:<5} {show(ours):>10} {show(theirs):>10}"
                  f"  largest difference {largest:.4f} over {count} rows")
        for row in rows:
            if row[7] == "FAIL":
                print("  FAIL  " + "  ".join(str(value) for value in row[1:] if value not in ("", "FAIL")))
        if failed:
            misses.append(f"{failed} rows of {point} differ, are missing or were not read cleanly")

    with open(arguments.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["point", "port", "direction", "check", "project_ps", "handoff_ps",
                         "handoff_minus_project_ps", "result", "note"])
        writer.writerows(all_rows)
    if misses:
        sys.exit("compare_sdc_slack: " + ", ".join(misses))
    print(f"compare_sdc_slack: {len(all_rows)} rows within {arguments.tolerance:g} ps, "
          "every hand-off SDC read without a message")


if __name__ == "__main__":
    main()
