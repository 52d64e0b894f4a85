#!/usr/bin/env python3
"""Instances that each layout stage adds, by cause, from the stage databases' instance lists."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "shift_hold", "route", "final"]

# Log lines whose numbers are summed for a cause, by stage
LOG_COUNTS = {
    ("floorplan", "endcaps"): [r"Inserted (\d+) endcaps"],
    ("floorplan", "taps"): [r"Inserted (\d+) tapcells"],
    ("place", "constant macro pins"): [r"macro ties: \d+ groups of constant macro pins, (\d+) cells added"],
    ("place", "port buffers"): [r"Inserted (\d+) \S+ input buffers", r"Inserted (\d+) \S+ output buffers"],
    ("place", "slew and load repair"): [r"Inserted (\d+) buffers in \d+ nets"],
    ("place", "setup repair"): [r"Inserted (\d+) buffers\.$"],
    ("cts", "clock gate copies"): [r"clock gates: \d+ in the netlist, (\d+) copies"],
    ("cts", "leaf buffers"): [r"leaf level: (\d+) leaf buffers"],
    ("cts", "buffers for free registers"): [r"(\d+) buffers for free registers"],
    ("cts", "setup repair"): [r"Inserted (\d+) buffers\.$"],
    ("cts", "hold repair"): [r"Inserted (\d+) hold buffers"],
    ("shift_hold", "slew and load repair"): [r"Inserted (\d+) buffers in \d+ nets"],
    ("shift_hold", "hold repair"): [r"Inserted (\d+) hold buffers"],
    ("route", "slew and load repair"): [r"Inserted (\d+) buffers in \d+ nets"],
    ("route", "setup repair"): [r"Inserted (\d+) buffers\.$"],
    ("route", "hold repair"): [r"Inserted (\d+) hold buffers"],
}
REMOVED = r"Removed (\d+) buffers\."

# Name patterns of the clock tree stage's own cells, matched in this order
CLOCK_CELLS = [
    (r"^clock_trunk_\d+$", "trunk repeaters"),
    (r"^clock_tree_\d+(_\d+)+$", "H-tree buffers"),
    (r"^clock_cluster_\d+(_\d+)?$", "cluster buffers"),
    (r"^clock_leaf_\d+$", "leaf buffers"),
    (r"^clock_free_\d+$", "buffers for free registers"),
    (r"_macro_clock_buffer$", "SRAM clock buffers"),
    (r"_copy\d+$", "clock gate copies"),
]


def read_list(path):
    instances = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: expected name, master, type and area")
        instances[words[0]] = (words[1], words[2], float(words[3]))
    return instances


def counter(name):
    match = re.search(r"(\d+)$", name)
    return int(match.group(1)) if match else -1


def classify(stage, name, master, kind, first_port):
    if kind == "CORE_SPACER":
        return "fill"
    if kind == "CORE_WELLTAP":
        return "endcaps" if name.startswith("PHY_EDGE") else "taps"
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("macro_tie_"):
        return "constant macro pins"
    if re.match(r"^scan_out_buffer_\d+$", name):
        return "scan-out buffers"
    if re.match(r"^hold\d+$", name):
        return "hold repair"
    if re.match(r"^load_slew\d+$", name):
        return "slew and load repair"
    for pattern, cause in CLOCK_CELLS:
        if re.search(pattern, name):
            return cause
    if re.match(r"^(rebuffer|remap)\d+$", name):
        if stage == "place" and counter(name) < first_port:
            return "timing-driven global placement"
        return "setup repair" if name.startswith("rebuffer") else "logic rebuilt by setup repair"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cell copies"
    if stage == "place" and master.startswith("BUF"):
        return "buffers behind tie cells"
    return "unclassified"


def log_count(log_dir, stage, cause):
    patterns = LOG_COUNTS.get((stage, cause))
    log = Path(log_dir) / f"{stage}.log"
    if not patterns or not log.exists():
        return None
    text = log.read_text(errors="replace")
    return sum(int(value) for pattern in patterns for value in re.findall(pattern, text, re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lists", required=True, help="folder with STAGE.txt from scripts/instance_list.tcl")
    parser.add_argument("--logs", required=True, help="folder with the stage logs")
    parser.add_argument("--synth", required=True, help="the synthesized netlist's cells.txt")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    synth = dict(re.findall(r"^(\w+) (\d+)$", Path(args.synth).read_text(), re.M))
    lists = {stage: read_list(Path(args.lists) / f"{stage}.txt") for stage in STAGES}
    routed = lists[STAGES[-1]]

    origin = {}
    rows = []
    removed = {}
    previous = None
    for stage in STAGES:
        current = lists[stage]
        if previous is None:
            added = {name: value for name, value in current.items()
                     if value[1] in ("CORE_WELLTAP", "CORE_SPACER")}
            removed[stage] = 0
        else:
            added = {name: value for name, value in current.items() if name not in previous}
            removed[stage] = sum(1 for name in previous if name not in current)
        ports = [counter(name) for name in added if re.match(r"^(input|output)\d+$", name)]
        first_port = min(ports) if ports else -1
        causes = Counter()
        for name, (master, kind, _) in added.items():
            cause = classify(stage, name, master, kind, first_port)
            causes[cause] += 1
            origin[name] = (stage, cause)
        for cause, count in causes.items():
            kept = [name for name in routed if origin.get(name) == (stage, cause)]
            area = sum(routed[name][2] for name in kept)
            rows.append((stage, cause, log_count(args.logs, stage, cause), count, len(kept), area))
        previous = current

    physical = ("CORE_WELLTAP", "CORE_SPACER", "BLOCK")
    placed = sum(1 for _, kind, _ in routed.values() if kind not in physical)
    synthesized = [name for name in routed if name not in origin and routed[name][1] != "BLOCK"]
    added = sum(row[4] for row in rows if row[1] not in ("fill", "taps", "endcaps"))

    lines = [f"synthesized kit cells {synth.get('kit_cells', '?')}, macros {synth.get('macros', '?')}",
             f"routed instances {len(routed)}, placed cells without taps, fill and macros {placed}",
             f"synthesized kit cells kept {len(synthesized)} "
             f"({sum(routed[name][2] for name in synthesized):.1f} um2), added and kept {added}, "
             f"together {len(synthesized) + added}",
             "",
             f"{'stage':<11} {'cause':<32} {'log':>8} {'at stage end':>13} {'routed':>8} {'area um2':>9}"]
    for stage, cause, logged, count, kept, area in rows:
        shown = "-" if logged is None else str(logged)
        lines.append(f"{stage:<11} {cause:<32} {shown:>8} {count:>13} {kept:>8} {area:>9.1f}")
    lines.append("")
    for stage in STAGES[1:]:
        log = Path(args.logs) / f"{stage}.log"
        buffers = sum(int(value) for value in re.findall(REMOVED, log.read_text(errors="replace"), re.M)) \
            if log.exists() else 0
        lines.append(f"{stage:<11} removed {removed[stage]:>6} instances of the stage before "
                     f"(log: {buffers} buffers removed by setup repair)")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    unclassified = [row for row in rows if row[1] == "unclassified"]
    if unclassified:
        print(f"instance_growth: {sum(row[3] for row in unclassified)} instances have no cause", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
