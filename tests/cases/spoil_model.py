#!/usr/bin/env python3
"""Spoil a timing model for check-models: spoil_model.py GOOD.lib BAD.lib

Every setup_rising table of an in_* pin asks 10 ps more, so the in_* input
setup row must come out 10 ps worse than the flat block.
"""

import re
import sys
from pathlib import Path

MORE_PS = 10.0

good, bad = sys.argv[1], sys.argv[2]
out, pin, setup, changed = [], None, False, 0
for line in Path(good).read_text().splitlines():
    match = re.match(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
    if match:
        pin = match[1]
    if re.match(r"^\s*timing\s*\(\s*\)", line):
        setup = False
    if re.match(r"^\s*timing_type\s*:\s*setup_rising\s*;", line):
        setup = True
    if setup and pin and pin.startswith("in_") and '"' in line and re.search(r"\d", line):
        line = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number[0]) + MORE_PS:g}", line)
        changed += 1
    out.append(line)

if changed == 0:
    sys.exit("spoil_model: no in_* setup table found")
Path(bad).write_text("\n".join(out) + "\n")
print(f"{bad}: {changed} table lines of in_* setup checks raised by {MORE_PS:g} ps")
