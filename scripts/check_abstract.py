#!/usr/bin/env python3
"""Compare the block's LEF abstract with its routed DEF: die, pins, sides, layers and supplies."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_LAYER = "M9"
EDGE_UM = 0.001

# DEF orientations as functions of a shape's offset from the pin's location
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_def(path):
    """Die in um and pins as {name: {use, shapes: [(layer, x1, y1, x2, y2)]}} from the PINS section."""
    units, die, pins_text = None, None, None
    with open(path) as text:
        lines = []
        inside = False
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not one rectangle: {line.strip()}")
                die = numbers
            elif re.match(r"^PINS\s+\d+", line):
                inside = True
            elif inside and line.startswith("END PINS"):
                pins_text = " ".join(lines)
                break
            elif inside:
                lines.append(line.strip())
    if units is None or die is None or pins_text is None:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1.0 / units
    width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale

    pins = {}
    for statement in pins_text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: pin statement not understood: {statement[:80]}")
        name = match[1]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        ports = re.split(r"\+\s+PORT\b", statement)
        if len(ports) == 1:
            ports = [statement]
        else:
            ports = ports[1:]
        shapes = []
        for port in ports:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layers or not place:
                raise Unreadable(f"{path}: pin {name} has a port without layer or placement")
            if place[3] not in ORIENT:
                raise Unreadable(f"{path}: pin {name} has orientation {place[3]}")
            origin_x, origin_y = float(place[1]), float(place[2])
            for layer, x1, y1, x2, y2 in layers:
                corners = [ORIENT[place[3]](float(x), float(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                shapes.append((layer, (min(xs) - die[0]) * scale, (min(ys) - die[1]) * scale,
                               (max(xs) - die[0]) * scale, (max(ys) - die[1]) * scale))
        pins[name] = {"use": use[1] if use else "SIGNAL", "shapes": shapes}
    return (width, height), pins


def read_lef(path, macro):
    size, pins, inside, pin, layer = None, {}, False, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, layer = None, None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1].rstrip(";")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:] if value not in (";", "MASK") and re.match(r"^-?[\d.]+$", value)]
            if layer is None or len(values) < 4:
                raise Unreadable(f"{path}:{number}: shape not understood: {line.strip()}")
            xs, ys = values[0::2], values[1::2]
            pins[pin]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if size is None:
        raise Unreadable(f"{path}: no MACRO {macro} with a SIZE")
    return size, pins


def sides(shapes, size):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
        side = min(gaps, key=gaps.get)
        found.add(side if gaps[side] <= EDGE_UM else "inside")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--macro", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    results = []

    def item(name, ok, detail):
        results.append((name, ok, detail))

    try:
        def_size, def_pins = read_def(arguments.def_file)
        lef_size, lef_pins = read_lef(arguments.lef, arguments.macro)
    except (Unreadable, OSError, ValueError) as error:
        Path(arguments.output).write_text(f"FAIL  read  {error}\n")
        sys.exit(f"check_abstract: {error}")

    item("die", all(abs(a - b) <= EDGE_UM for a, b in zip(lef_size, def_size)),
         f"LEF {lef_size[0]:g} x {lef_size[1]:g} um, DEF {def_size[0]:g} x {def_size[1]:g} um")

    signal = lambda pins: {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals, def_signals = signal(lef_pins), signal(def_pins)
    missing, extra = sorted(def_signals - lef_signals), sorted(lef_signals - def_signals)
    item("pins", not missing and not extra and def_signals,
         f"{len(def_signals)} in the DEF, {len(lef_signals)} in the LEF"
         + (f", missing {' '.join(missing[:5])}" if missing else "")
         + (f", extra {' '.join(extra[:5])}" if extra else ""))

    common = sorted(lef_signals & def_signals)
    wrong_side = [name for name in common
                  if sides(lef_pins[name]["shapes"], lef_size) != sides(def_pins[name]["shapes"], def_size)
                  or "inside" in sides(def_pins[name]["shapes"], def_size)]
    counts = {}
    for name in common:
        for side in sides(def_pins[name]["shapes"], def_size):
            counts[side] = counts.get(side, 0) + 1
    item("sides", not wrong_side and common,
         ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
         + (f"; differ at {' '.join(wrong_side[:5])}" if wrong_side else ""))

    layer_set = lambda shapes: {shape[0] for shape in shapes}
    wrong_layer = [name for name in common
                   if layer_set(lef_pins[name]["shapes"]) != layer_set(def_pins[name]["shapes"])]
    used = sorted({layer for name in common for layer in layer_set(def_pins[name]["shapes"])})
    item("layers", not wrong_layer and common,
         f"DEF pins on {' '.join(used)}" + (f"; differ at {' '.join(wrong_layer[:5])}" if wrong_layer else ""))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin, def_pin = lef_pins.get(supply), def_pins.get(supply)
        lef_count = sum(1 for shape in lef_pin["shapes"] if shape[0] == SUPPLY_LAYER) if lef_pin else 0
        def_count = sum(1 for shape in def_pin["shapes"] if shape[0] == SUPPLY_LAYER) if def_pin else 0
        others = sorted({shape[0] for shape in lef_pin["shapes"]} - {SUPPLY_LAYER}) if lef_pin else []
        ok = (lef_pin is not None and lef_pin["use"] == use and lef_count > 0
              and not others and lef_count == def_count)
        item(f"supply_{supply}", ok,
             f"LEF {lef_count} shapes on {SUPPLY_LAYER}, DEF {def_count}"
             + (f", also on {' '.join(others)}" if others else "")
             + ("" if lef_pin else ", no such LEF pin")
             + (f", USE {lef_pin['use']}" if lef_pin and lef_pin["use"] != use else ""))

    text = "".join(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}\n" for name, ok, detail in results)
    Path(arguments.output).write_text(text)
    print(text, end="")
    if not all(ok for _, ok, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
