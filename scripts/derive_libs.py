#!/usr/bin/env python3
"""Derive the Busselton-VBS library set from the ASAP7 platform's NLDM views."""

import argparse
import concurrent.futures
import gzip
import os
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = (
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SEQ", "220123"),
    ("SIMPLE", "211120"),
)
MACROS = ("fakeregfile_64x64", "fakeram_256x64")

DATA_CAP_PS = 80.0
CLOCK_CAP_PS = 45.0

GROUP_START = re.compile(r"^\s*(pin|bus)\s*\(")
MAX_TRANSITION = re.compile(r"^(\s*max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$")
DEFAULT_MAX_TRANSITION = re.compile(r"^(\s*default_max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$")
CLOCK_ATTRIBUTE = re.compile(r"^\s*(clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*true\s*;")
INPUT_DIRECTION = re.compile(r"^\s*direction\s*:\s*input\s*;")
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;')


def braces(line):
    """Net change of nesting depth, with quoted text left out."""
    text = re.sub(r'"[^"]*"', "", line)
    return text.count("{") - text.count("}")


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", encoding="utf-8", errors="strict")
    return open(path, encoding="utf-8")


def source_name(path):
    return path.name[:-3] if path.suffix == ".gz" else path.name


class Capper:
    """Lowers max_transition on every pin, and sets it on input pins that have none."""

    def __init__(self):
        self.scale = None

    def caps(self):
        if self.scale is None:
            raise ValueError("time_unit must come before the first pin")
        return DATA_CAP_PS * self.scale, CLOCK_CAP_PS * self.scale

    def pin_group(self, lines):
        data_cap, clock_cap = self.caps()
        depth, clock, inward, limited = 0, False, False, False
        for line in lines[1:]:
            if depth == 0:
                clock |= bool(CLOCK_ATTRIBUTE.match(line))
                inward |= bool(INPUT_DIRECTION.match(line))
            depth += braces(line)
        cap = clock_cap if clock else data_cap
        result, depth = [lines[0]], 0
        for line in lines[1:]:
            match = MAX_TRANSITION.match(line) if depth == 0 else None
            if match:
                line = match[1] + number(min(float(match[2]), cap)) + match[3]
                limited = True
            result.append(line)
            depth += braces(line)
        if inward and not limited:
            indent = re.match(r"\s*", lines[1] if len(lines) > 1 else "")[0] or "      "
            result.insert(1, f"{indent}max_transition : {number(cap)};")
        return result

    def run(self, lines):
        """Yields the edited lines."""
        depth, group, group_depth = 0, None, 0
        for line in lines:
            line = line.rstrip("\r\n")
            if group is not None:
                group.append(line)
                group_depth += braces(line)
                if group_depth <= 0:
                    yield from self.pin_group(group)
                    group = None
                continue
            unit = TIME_UNIT.match(line)
            if unit:
                self.scale = 1.0 if unit[1] == "ps" else 0.001
            if depth == 2 and GROUP_START.match(line):
                group, group_depth = [line], braces(line)
                if group_depth <= 0:
                    yield from self.pin_group(group)
                    group = None
                continue
            match = DEFAULT_MAX_TRANSITION.match(line) if depth == 1 else None
            if match:
                line = match[1] + number(min(float(match[2]), self.caps()[0])) + match[3]
            depth += braces(line)
            yield line


def conditions(platform, corner):
    """Nominal process, temperature and voltage and the operating conditions of the corner's cell libraries."""
    path = platform / "lib/NLDM" / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    with open_text(path) as handle:
        head = handle.read(20000)
    found = {}
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE]+)\s*;", head, re.M)
        if not match:
            raise ValueError(f"{path.name}: no {key}")
        found[key] = match[1]
    block = re.search(r"operating_conditions\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", head)
    if not block:
        raise ValueError(f"{path.name}: no operating_conditions")
    found["name"] = block[1]
    return found


def retarget(lines, macro, corner, pvt):
    """Renames a typical-only macro view to the corner, without touching its tables."""
    library = re.compile(rf"^(\s*library\s*\(\s*){re.escape(macro)}(\s*\).*)$")
    nominal = re.compile(r"^(\s*)(nom_process|nom_temperature|nom_voltage)(\s*:\s*)[-0-9.eE]+(\s*;.*)$")
    conditions_start = re.compile(r"^(\s*operating_conditions\s*\()\s*[\w.]+(\s*\).*)$")
    default = re.compile(r"^(\s*default_operating_conditions\s*:\s*)[\w.]+(\s*;.*)$")
    inside = False
    values = {"process": pvt["nom_process"], "temperature": pvt["nom_temperature"], "voltage": pvt["nom_voltage"]}
    for line in lines:
        if match := library.match(line):
            line = f"{match[1]}{macro}_{corner}{match[2]}"
        elif match := nominal.match(line):
            line = f"{match[1]}{match[2]}{match[3]}{pvt[match[2]]}{match[4]}"
        elif match := conditions_start.match(line):
            line, inside = f"{match[1]}{pvt['name']}{match[2]}", True
        elif match := default.match(line):
            line = f"{match[1]}{pvt['name']}{match[2]}"
        elif inside:
            field = re.match(r"^(\s*)(process|temperature|voltage)(\s*:\s*)[-0-9.eE]+(\s*;.*)$", line)
            if field:
                line = f"{field[1]}{field[2]}{field[3]}{values[field[2]]}{field[4]}"
            if "}" in line:
                inside = False
        yield line


def derive(job):
    source, target, corner, pvt = job
    note = (f"/* Generated by scripts/derive_libs.py from {source_name(source)}: max_transition capped at "
            f"{number(DATA_CAP_PS)} ps on data pins and {number(CLOCK_CAP_PS)} ps on clock pins")
    note += f", typical view renamed to {corner}. */" if pvt else ". */"
    with open_text(source) as handle:
        lines = Capper().run(handle)
        if pvt:
            lines = retarget(lines, source.stem, corner, pvt)
        text = note + "\n" + "\n".join(lines) + "\n"
    partial = target.with_name(target.name + ".partial")
    partial.write_text(text, encoding="utf-8")
    os.replace(partial, target)
    return target


def jobs(platform, out):
    """{corner: [(source, target, corner, is_macro)]}."""
    folder = platform / "lib/NLDM"
    found = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for group, date in GROUPS:
                name = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
                source = folder / name if (folder / name).exists() else folder / (name + ".gz")
                found[corner].append((source, out / corner / name, corner, False))
        for macro in MACROS:
            found[corner].append((folder / f"{macro}.lib", out / corner / f"{macro}.lib", corner, True))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=Path("build/libs"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    found = jobs(args.platform, args.out)
    missing = [str(source) for corner in found.values() for source, *_ in corner if not source.exists()]
    if missing:
        sys.exit("derive_libs: missing " + ", ".join(missing))
    for corner in CORNERS:
        (args.out / corner).mkdir(parents=True, exist_ok=True)

    pvts = {corner: conditions(args.platform, corner) for corner in CORNERS}
    every = [(source, target, corner, pvts[corner] if macro else None) for corner in CORNERS
             for source, target, corner, macro in found[corner]]
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(derive, every))

    # Cells first, since the first library read sets the units; macros last.
    for corner in CORNERS:
        listing = args.out / f"{corner}.list"
        listing.write_text("".join(f"{target}\n" for _, target, _, _ in found[corner]))


if __name__ == "__main__":
    main()
