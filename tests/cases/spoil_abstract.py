#!/usr/bin/env python3
"""Spoil a LEF abstract for check_abstract.py: spoil_abstract.py GOOD.lef BAD.lef

The die grows by one row height, in_cfg is renamed, in_last moves from the
west edge to the east, in_valid changes layer, and VSS leaves M9 for M8.
check_abstract.py must fail on die, pins, sides, layers and supply_VSS.
"""

import re
import sys
from pathlib import Path

good, bad = sys.argv[1], sys.argv[2]
lines = Path(good).read_text().splitlines()
width = None
pin = None
done = set()
out = []
for line in lines:
    words = line.split()
    if words[:1] == ["SIZE"] and pin is None:
        width = float(words[1])
        line = f"  SIZE {words[1]} BY {float(words[3]) + 0.27:g} ;"
        done.add("die")
    elif words[:1] == ["PIN"]:
        pin = words[1]
        if pin == "in_cfg":
            line = line.replace("in_cfg", "in_cfg_spoiled")
            done.add("pins")
    elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
        if pin == "in_cfg":
            line = line.replace("in_cfg", "in_cfg_spoiled")
        pin = None
    elif pin == "in_last" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        line = f"        RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g} ;"
        done.add("sides")
    elif pin == "in_valid" and words[:1] == ["LAYER"]:
        line = re.sub(r"LAYER M(\d)", lambda match: f"LAYER M{int(match[1]) % 7 + 1}", line)
        done.add("layers")
    elif pin == "VSS" and words[:2] == ["LAYER", "M9"]:
        line = line.replace("M9", "M8")
        done.add("supply")
    out.append(line)

missing = {"die", "pins", "sides", "layers", "supply"} - done
if missing or width is None:
    sys.exit(f"spoil_abstract: found nothing to spoil for {' '.join(sorted(missing))}")
Path(bad).write_text("\n".join(out) + "\n")
