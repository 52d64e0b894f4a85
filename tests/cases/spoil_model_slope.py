#!/usr/bin/env python3
"""Spoil a timing model for check-models: spoil_model_slope.py GOOD.lib BAD.lib --sdc FUNC.sdc

Every clock-to-output and reset table gets twice its slope along the load axis,
pivoted on the constraints' load plus the pin's own capacitance, which is the
total that the model's top puts on the pin. The model still gives the same
delays at that load, so only the second operating point can catch it.
"""

import argparse
import re
import sys
from pathlib import Path

TEMPLATE = re.compile(r'^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{')
INDEX = re.compile(r'^\s*(index_[12]|variable_2)\s*[(:]\s*"?([^";)]*)"?\s*\)?\s*;')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{')


def interpolate(axis, value, row):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            share = (value - axis[index]) / (axis[index + 1] - axis[index])
            return row[index] + share * (row[index + 1] - row[index])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--sdc", required=True, help="constraints with the load on every output")
    arguments = parser.parse_args()

    loads = re.findall(r"^set_load (\S+) \[all_outputs\]\s*$", Path(arguments.sdc).read_text(), re.MULTILINE)
    if len(loads) != 1:
        sys.exit(f"spoil_model_slope: {arguments.sdc} sets {len(loads)} loads on all outputs, where one is wanted")
    load = float(loads[0])

    lines = Path(arguments.good).read_text().splitlines()
    templates, name = {}, None
    for line in lines:
        match = TEMPLATE.match(line)
        if match:
            name = match[1]
            templates[name] = {}
        elif name:
            match = INDEX.match(line)
            if match:
                templates[name][match[1]] = match[2]
            if line.strip() == "}":
                name = None

    out, capacitance, kind, table, changed = [], None, None, None, 0
    for line in lines:
        if PIN.match(line):
            capacitance, kind = None, None
        match = CAPACITANCE.match(line)
        if match:
            capacitance = float(match[1])
        match = TIMING_TYPE.match(line)
        if match:
            kind = match[1]
        match = TABLE.match(line)
        if match and kind in ("rising_edge", "combinational"):
            template = templates.get(match[2], {})
            if template.get("variable_2") == "total_output_net_capacitance":
                table = [float(value) for value in template["index_2"].split(",")]
        if table and line.strip().startswith(("values", '"')):
            if capacitance is None:
                sys.exit("spoil_model_slope: a table before its pin's capacitance")
            pivot = load + capacitance

            def steeper(row):
                values = [float(value) for value in row[1].split(",")]
                middle = interpolate(table, pivot, values)
                return '"' + ",".join(f"{2 * value - middle:.2f}" for value in values) + '"'

            line = re.sub(r'"([^"]*)"', steeper, line)
            changed += 1
        if table and line.strip() == "}":
            table = None
        out.append(line)

    if changed == 0:
        sys.exit("spoil_model_slope: no clock-to-output or reset table found")
    Path(arguments.bad).write_text("\n".join(out) + "\n")
    print(f"{arguments.bad}: {changed} table lines with twice the load slope about {load:g} fF")


if __name__ == "__main__":
    main()
