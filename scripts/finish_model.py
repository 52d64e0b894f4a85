#!/usr/bin/env python3
"""Fold derates, clock insertion and transition limits into a written timing model."""

import argparse
import re
import sys
from pathlib import Path

DATA_CAP_PS = 80.0
CLOCK_CAP_PS = 45.0
SANITY_PS = 20.0

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TEMPLATE = re.compile(r'^\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{')
INDEX = re.compile(r'^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)')
TABLE = re.compile(r'^(\s*)(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
MAX_TRANSITION = re.compile(r'^(\s*max_transition\s*:\s*)([-+0-9.eE]+)(\s*;.*)$')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;')
ARRIVAL = re.compile(r'^(derated|plain|insertion) (\S+) (\(\S+ [v^]\) )?r (\S+):(\S+) f (\S+):(\S+)$')


def fail(message):
    sys.exit(f"finish_model: {message}")


def braces(line):
    text = re.sub(r'"[^"]*"', "", line)
    return text.count("{") - text.count("}")


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def read_sdc(path):
    """Global derates and the output load of the constraints the model was written from."""
    derates, load = {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["set_timing_derate"] and len(words) == 4:
            derates[(words[1], words[2])] = float(words[3])
        elif words[:1] == ["set_load"] and words[-1] == "[all_outputs]":
            load = float(words[1])
    for key in (("-early", "-cell_delay"), ("-early", "-net_delay"), ("-late", "-cell_delay"), ("-late", "-net_delay")):
        if key not in derates:
            fail(f"{path} sets no global set_timing_derate {' '.join(key)}")
    if load is None:
        fail(f"{path} sets no load on all outputs")
    return derates, load


def read_figures(path):
    figures = {"derated": {}, "plain": {}, "insertion": {}}
    scalars = {}
    for line in Path(path).read_text().splitlines():
        match = ARRIVAL.match(line)
        if match:
            kind, key, clock, rise_min, rise_max, fall_min, fall_max = match.groups()
            label = clock.strip() if clock else "unclocked"
            figures[kind].setdefault(key, {})[label] = (rise_min, rise_max, fall_min, fall_max)
            continue
        words = line.split()
        if len(words) >= 2 and words[0] in ("reference", "mean", "period", "waveform"):
            scalars[words[0]] = " ".join(words[1:])
        else:
            fail(f"{path}: line not understood: {line}")
    for name in ("reference", "mean", "period", "waveform"):
        if name not in scalars:
            fail(f"{path} has no {name}")
    return figures, scalars


def arrival(figures, kind, port, label, edge, side):
    """One arrival in ps, or None where the report has none."""
    times = figures[kind].get(port, {}).get(label)
    if times is None:
        return None
    value = times[{("r", "early"): 0, ("r", "late"): 1, ("f", "early"): 2, ("f", "late"): 3}[(edge, side)]]
    return None if value.startswith("-") and not re.match(r"^-[0-9.]", value) else float(value)


def parse_values(lines):
    text = " ".join(line.strip() for line in lines)
    match = re.search(r'values\s*\((.*)\)\s*;', text)
    if not match:
        fail(f"no values in table: {text[:80]}")
    rows = re.findall(r'"([^"]*)"', match[1])
    return [[float(value) for value in row.split(",")] for row in rows]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, index_1, index_2, first, second):
    i, j, s = interpolate(index_1, first)
    if len(table) == 1:
        row = table[0]
        k, l, t = interpolate(index_2 or index_1, second if index_2 else first)
        return row[k] + t * (row[l] - row[k])
    k, l, t = interpolate(index_2, second)
    low = table[i][k] + t * (table[i][l] - table[i][k])
    high = table[j][k] + t * (table[j][l] - table[j][k])
    return low + s * (high - low)


def format_values(indent, rows):
    body = ",\\\n".join(f'{indent}"{",".join(number(value) for value in row)}"' for row in rows)
    return f"{indent}values({body.lstrip()});"


class Model:
    def __init__(self, text, derates, load, figures, scalars):
        self.lines = text.splitlines()
        self.derates = derates
        self.load = load
        self.figures = figures
        self.scalars = scalars
        self.templates = {}
        self.clock_pins = set()
        self.scaled = 0
        self.worst_check = 0.0
        self.insertions = 0

    def read_templates(self):
        name = None
        for line in self.lines:
            match = TEMPLATE.match(line)
            if match:
                name = match[1]
                self.templates[name] = {}
                continue
            match = INDEX.match(line)
            if match and name:
                self.templates[name][match[1]] = [float(value) for value in match[2].split(",")]
            if line.strip() == "}":
                name = None

    def find_clock_pins(self):
        pin = None
        depth = 0
        for line in self.lines:
            match = PIN.match(line)
            if match:
                pin, depth = match[1], 0
            if pin is not None:
                depth += braces(line)
                if depth == 1 and re.match(r"^\s*clock\s*:\s*true\s*;", line):
                    self.clock_pins.add(pin)
                if depth <= 0:
                    pin = None

    def arrivals(self, port, related, edge, side):
        """Derated and plain arrival at the port in the flat block; None for a reset arc that has none."""
        label = "(gpu_clk ^)" if related == "gpu_clk" else "unclocked"
        derated = arrival(self.figures, "derated", port, label, edge, side)
        plain = arrival(self.figures, "plain", port, label, edge, side)
        if derated is None and plain is None and related != "gpu_clk" and side == "early":
            return None
        if derated is None or plain is None or plain <= 0:
            fail(f"no {side} {edge} arrival at {port} from {related} in the figures")
        return derated, plain

    def scale_timing(self, port, block, capacitance):
        attributes = {}
        for line in block:
            match = ATTRIBUTE.match(line)
            if match:
                attributes.setdefault(match[1], match[2])
        kind = attributes.get("timing_type", "")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return self.insertion(block, kind)
        if kind not in ("rising_edge", "falling_edge", "combinational"):
            return block
        related = attributes.get("related_pin")
        if related not in ("gpu_clk", "rst_n"):
            fail(f"{port}: arc from {related}, which the figures do not cover")
        if kind == "falling_edge":
            fail(f"{port}: falling-edge arc, which the figures do not cover")
        side = "early" if "sdf_cond" in attributes else "late"
        result, index = [], 0
        while index < len(block):
            match = TABLE.match(block[index])
            if not match:
                result.append(block[index])
                index += 1
                continue
            end = index
            depth = 0
            while True:
                depth += braces(block[end])
                if depth == 0:
                    break
                end += 1
            table_lines = block[index:end + 1]
            edge = "r" if match[2] == "cell_rise" else "f"
            rows = parse_values(table_lines[1:-1])
            template = self.templates.get(match[3])
            if template is None:
                fail(f"{port}: unknown template {match[3]}")
            measured = self.arrivals(port, related, edge, side)
            if measured is None:
                # The reset has no hold check, so the flat block reports no
                # early arrival from it. Its paths hold no SRAM, so the uniform
                # early derate is exact there.
                if self.derates[("-early", "-cell_delay")] != self.derates[("-early", "-net_delay")]:
                    fail("early cell and net derates differ, and the reset's early arcs have no measurement")
                ratio = self.derates[("-early", "-cell_delay")]
            else:
                derated, plain = measured
                # The load axis counts the pin's own capacitance, which is the
                # wire of the flat block's port net, on top of the SDC's load.
                if capacitance is None:
                    fail(f"{port} has no capacitance, so its arcs cannot be read at the SDC's load")
                model = lookup(rows, template.get("index_1", [0.0]), template.get("index_2"), 0.0,
                               self.load + capacitance)
                self.worst_check = max(self.worst_check, abs(model - plain))
                if abs(model - plain) > SANITY_PS:
                    fail(f"{port} {side} {match[2]} from {related}: the model gives {model:.2f} ps where the "
                         f"flat block gives {plain:.2f} ps, so the arc is not the arrival it should be")
                # Scale the whole table so that it gives the derated arrival
                # at the constraints' load, which also takes out the writer's
                # interpolation error there.
                ratio = derated / model
            scaled = [[value * ratio for value in row] for row in rows]
            result.append(table_lines[0])
            result.append(format_values(" ", scaled))
            result.append(table_lines[-1])
            self.scaled += 1
            index = end + 1
        return result

    def insertion(self, block, kind):
        side = "early" if kind == "min_clock_tree_path" else "late"
        transitions = sorted(self.figures["insertion"], key=float)
        if not transitions:
            fail("the figures hold no insertion")
        fall_edge = float(self.scalars["waveform"].split()[1])
        rise, fall = [], []
        for transition in transitions:
            rise_value = arrival(self.figures, "insertion", transition, "(gpu_clk ^)", "r", side)
            fall_value = arrival(self.figures, "insertion", transition, "(gpu_clk v)", "f", side)
            if rise_value is None or fall_value is None:
                fail(f"no {side} insertion at {transition} ps")
            rise.append(rise_value)
            fall.append(fall_value - fall_edge)
        index = ",".join(number(float(value)) for value in transitions)
        result = []
        skip = 0
        for line in block:
            match = TABLE.match(line)
            if match:
                values = rise if match[2] == "cell_rise" else fall
                result.append(line)
                result.append(f'{match[1]}  index_1("{index}");')
                result.append(f'{match[1]}  values("{",".join(number(value) for value in values)}");')
                skip = braces(line)
                continue
            if skip > 0:
                skip += braces(line)
                if skip == 0:
                    result.append(line)
                continue
            result.append(line)
        self.insertions += 1
        return result

    def rewrite(self):
        output, pin, depth, index = [], None, 0, 0
        has_limit, capacitance = False, None
        while index < len(self.lines):
            line = self.lines[index]
            match = PIN.match(line)
            if match:
                pin, depth, has_limit, capacitance = match[1], 0, False, None
            if pin is not None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                end, level = index, 0
                while True:
                    level += braces(self.lines[end])
                    if level == 0:
                        break
                    end += 1
                if not has_limit:
                    output.append(f"      max_transition : {number(self.cap(pin))};")
                    has_limit = True
                output.extend(self.scale_timing(pin, self.lines[index:end + 1], capacitance))
                index = end + 1
                continue
            if pin is not None:
                own = CAPACITANCE.match(line)
                if own and depth == 1:
                    capacitance = float(own[1])
                limit = MAX_TRANSITION.match(line)
                if limit and depth == 1:
                    line = limit[1] + number(min(float(limit[2]), self.cap(pin))) + limit[3]
                    has_limit = True
                depth += braces(line)
                if depth <= 0:
                    if not has_limit:
                        output.append(f"      max_transition : {number(self.cap(pin))};")
                    pin = None
            output.append(line)
            index += 1
        return output

    def cap(self, pin):
        return CLOCK_CAP_PS if pin in self.clock_pins else DATA_CAP_PS


def header(corner, derates, scalars, figures):
    zero = sorted(figures["insertion"], key=float)[0]
    early = arrival(figures, "insertion", zero, "(gpu_clk ^)", "r", "early")
    late = arrival(figures, "insertion", zero, "(gpu_clk ^)", "r", "late")
    text = [
        f"/* Busselton-VBS at {corner}, timed with the functional constraints and the routed block's parasitics.",
        f"   Every arc carries the derates of those constraints (cells {derates[('-late', '-cell_delay')]} late and "
        f"{derates[('-early', '-cell_delay')]} early, nets {derates[('-late', '-net_delay')]} and "
        f"{derates[('-early', '-net_delay')]}, the SRAMs their own), so the top must not derate this cell again.",
        f"   min_clock_tree_path and max_clock_tree_path on gpu_clk give the early and late insertion from gpu_clk to",
        f"   {scalars['reference']}, the register that the port budgets count from (at a 0 ps transition, "
        f"{early:.1f} and {late:.1f} ps, mean {(early + late) / 2:.1f}).",
        f"   Clock the neighbours' registers to that latency. Transition limits: {number(CLOCK_CAP_PS)} ps on clock pins, "
        f"{number(DATA_CAP_PS)} ps on the rest. */",
    ]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="model written by write_timing_model")
    parser.add_argument("--figures", required=True, help="arrivals from the model's session")
    parser.add_argument("--sdc", required=True, help="constraints the model was written from")
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    derates, load = read_sdc(arguments.sdc)
    figures, scalars = read_figures(arguments.figures)
    model = Model(Path(arguments.raw).read_text(), derates, load, figures, scalars)
    model.read_templates()
    model.find_clock_pins()
    if "gpu_clk" not in model.clock_pins:
        fail("gpu_clk is no clock pin in the model")
    lines = model.rewrite()
    if model.insertions != 2:
        fail("the model has no min_clock_tree_path and max_clock_tree_path on gpu_clk")
    if model.scaled == 0:
        fail("no output arc was scaled")

    library = next((i for i, line in enumerate(lines) if re.match(r"^\s*library\s*\(", line)), None)
    if library is None:
        fail("no library group")
    lines[library + 1:library + 1] = header(arguments.corner, derates, scalars, figures)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: {model.scaled} output tables derated, undrated tables off the flat block "
          f"by up to {model.worst_check:.2f} ps at the load, insertion from {scalars['reference']}")


if __name__ == "__main__":
    main()
