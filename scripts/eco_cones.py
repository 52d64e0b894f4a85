#!/usr/bin/env python3
"""Registers that a functional change adds, removes or changes, and the logic to add for it.

eco_cones.py --old OLD.v --new NEW.v --routed ROUTED.v --libs LIB_LIST --expected LIST --out DIR

OLD.v and NEW.v come from synthesis with the same settings, so registers keep their RTL names
while gates and nets do not match. All three netlists are simulated together on random words,
with every register output, input port and macro output given the same random value in each.
A register or output port whose inputs then differ between OLD.v and NEW.v, or depend on a
new register, has changed. The
fan-in cones of new and changed endpoints are taken from NEW.v, and each cone stops at a net
whose value, or its complement, some net of the routed netlist already has, so that only logic
that is really new gets copied. The final equivalence proof checks the result; the random words
only choose what to copy. The run fails unless the registers that differ are exactly those of
the expected list.
"""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SE", "SI"}
SEGMENT = 1024
WIDTH = 3 * SEGMENT
MASK = (1 << WIDTH) - 1
# a routed net stands in for a new one only where the word has this many ones and zeros
MIN_ONES = 16
# largest new cone that a rectification adds in front of a routed net
RECTIFY_CELLS = 4


def stem(name):
    """Register name without the synthesis suffix ($_DFF_P_, $_DFFE_PP_ and the like)."""
    return re.sub(r"\$_\w+_$", "", name)


def read_libraries(lib_list):
    """Output pins of every cell, and the Boolean function of each combinational output."""
    outputs = {}
    functions = {}
    with open(lib_list) as handle:
        paths = [line.strip() for line in handle if line.strip()]
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin_re = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    dir_re = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    fun_re = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = dir_re.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                match = fun_re.match(line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return outputs, functions


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin words."""
    expr = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("&  &", "&")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expr)))
    for name in names:
        expr = re.sub(rf"\b{name}\b", f"v['{name}']", expr)
    if expr.strip() in ("1", "0"):
        constant = MASK if expr.strip() == "1" else 0
        return lambda v: constant
    code = compile(f"({expr}) & {MASK}", text, "eval")
    return lambda v: eval(code, {}, {"v": v})


class Netlist:
    """One flat gate-level module: ports, instances and their connections, bit by bit."""

    def __init__(self, path, outputs):
        text = open(path).read()
        module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"{path}: no module")
        body = module.group(2)
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                self.widths[name] = rng
                (self.inputs if kind == "input" else self.outputs).extend(self._bits(name, rng))
        self.cells = {}
        self.masters = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
            master, name, conns = match.group(1), match.group(2), match.group(3)
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", conns.strip(), re.S):
                pins[pin] = self._expr_bits(expr)
            if not pins and master not in outputs:
                continue  # fill, taps and other cells without signal pins
            self.cells[name] = pins
            self.masters[name] = master
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"{path}: assign statements are not handled")
        self.output_pins = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.cells.items():
            outs = outputs.get(self.masters[name])
            if outs is None:
                sys.exit(f"{path}: no library cell {self.masters[name]} for {name}")
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    key = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)
                    if pin in outs:
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)

    def input_bits(self, cell):
        outs = self.output_pins[self.masters[cell]]
        return [bit for pin, bits in self.cells[cell].items() if pin not in outs
                for bit in bits if bit is not None]

    @staticmethod
    def _bits(name, rng):
        if not rng:
            return [name]
        high, low = [int(v) for v in rng[1:-1].split(":")]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def _expr_bits(self, expr):
        expr = expr.strip()
        if not expr:
            return [None]
        if expr.startswith("{"):
            bits = []
            for part in expr[1:-1].split(","):
                bits.extend(self._expr_bits(part))
            return bits
        if re.match(r"^\d+'b[01]+$", expr):
            return [f"1'b{c}" for c in expr.split("'b")[1]]
        if expr.startswith("\\"):
            return [expr[1:].strip()]
        if expr in self.widths and self.widths[expr]:
            return self._bits(expr, self.widths[expr])
        return [expr]

    def start_point(self, net):
        """The start point that drives a net, or None where a combinational cell drives it."""
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net in self.inputs:
            return ("port", net)
        drive = self.driver.get(net)
        if drive is None:
            return ("undriven", net)
        cell, pin, bit = drive
        if SEQUENTIAL.match(self.masters[cell]):
            return ("seq", stem(cell), pin, bit)
        return None

    def simulate(self, functions, value_of):
        """A random word on every net, from the start points' words."""
        words = {}
        order = []
        state = {}
        for net in self.driver:
            if self.start_point(net) is not None:
                continue
            cell = self.driver[net][0]
            if state.get(cell) is None:
                state[cell] = 0
        # depth-first order of the combinational cells
        visiting = set()
        done = set()

        def net_word(net):
            point = self.start_point(net)
            return None if point is None else value_of(point)

        for root_cell in list(state):
            stack = [(root_cell, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in done:
                    continue
                if expanded:
                    done.add(cell)
                    order.append(cell)
                    continue
                if cell in visiting:
                    continue
                visiting.add(cell)
                stack.append((cell, True))
                for bit in self.input_bits(cell):
                    if self.start_point(bit) is None:
                        driver = self.driver[bit][0]
                        if driver not in done:
                            stack.append((driver, False))
        self.order = order
        self.evaluate(functions, words, order, net_word)
        for net in self.driver:
            if net not in words:
                words[net] = net_word(net)
        for net in self.inputs:
            words[net] = value_of(("port", net))
        for net in ("1'b0", "1'b1"):
            words[net] = value_of(("const", net))
        return words

    def evaluate(self, functions, words, order, net_word=lambda net: None, overrides=None):
        """Words of the cells given, in order; overrides replace what their loads read."""
        overrides = overrides or {}
        for cell in order:
            master = self.masters[cell]
            pins = self.cells[cell]
            values = {}
            for pin, bits in pins.items():
                if pin in self.output_pins[master]:
                    continue
                net = bits[0]
                if net is None:
                    values[pin] = 0
                    continue
                word = overrides.get(net, words.get(net))
                if word is None:
                    word = net_word(net)
                    if word is None:
                        sys.exit(f"{self.path}: loop or unordered net {net} at {cell}")
                    words[net] = word
                values[pin] = word
            for pin in self.output_pins[master]:
                function = functions.get((master, pin))
                if function is None:
                    sys.exit(f"{self.path}: no function for {master}/{pin}")
                net = pins.get(pin, [None])[0]
                if net is not None:
                    words[net] = function(values)

    def fanout_cells(self, nets):
        """Combinational cells that the nets reach before the next register."""
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for cell, pin, _ in self.loads.get(net, []):
                if cell in cells or SEQUENTIAL.match(self.masters[cell]):
                    continue
                cells.add(cell)
                for out in self.output_pins[self.masters[cell]]:
                    bits = self.cells[cell].get(out, [None])
                    if bits[0] is not None:
                        stack.append(bits[0])
        return cells


def random_word(point):
    """Uniform bits, then bits mostly 1 and bits mostly 0, so that wide compares and
    AND trees of the change are reached too."""
    if point[0] == "const":
        return MASK if point[1] == "1'b1" else 0
    parts = []
    for salt in range(9):
        seed = hashlib.sha256(f"{salt} {point!r}".encode()).digest()
        parts.append(int.from_bytes(hashlib.shake_256(seed).digest(SEGMENT // 8), "big"))
    dense = parts[1] | parts[2] | parts[3]
    sparse = parts[4] & parts[5] & parts[6]
    return parts[0] | dense << SEGMENT | sparse << (2 * SEGMENT)


def supports(netlist):
    """Start points that each net depends on, memoized over the netlist."""
    memo = {}

    def visit(root):
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            point = netlist.start_point(net)
            if point is not None:
                memo[net] = frozenset([point])
                continue
            inputs = netlist.input_bits(netlist.driver[net][0])
            if expanded:
                result = set()
                for bit in inputs:
                    result |= memo[bit]
                memo[net] = frozenset(result)
            else:
                stack.append((net, True))
                stack.extend((bit, False) for bit in inputs if bit not in memo)
        return memo[root]

    return visit


def endpoints(netlist):
    """Every sequential input pin bit and output port, with the net on it."""
    points = {}
    for cell, pins in netlist.cells.items():
        master = netlist.masters[cell]
        if not SEQUENTIAL.match(master):
            continue
        for pin, bits in pins.items():
            if pin in netlist.output_pins[master] or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            for index, net in enumerate(bits):
                bit = len(bits) - 1 - index if len(bits) > 1 else None
                points[(stem(cell), pin, bit)] = net
    for port in netlist.outputs:
        points[("port", port, None)] = port
    return points


def tcl_value(value):
    """A Tcl dict or list of the value, every word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(key))} {tcl_value(item)}" for key, item in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = "null" if value is None else str(value)
    if re.search(r"[{}\\]", text):
        sys.exit(f"no Tcl word for {text!r}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, functions = read_libraries(args.libs)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    old_words = old.simulate(functions, random_word)
    new_words = new.simulate(functions, random_word)
    routed_words = routed.simulate(functions, random_word)

    # Registers by name
    old_seq = {stem(c): c for c, m in old.masters.items() if SEQUENTIAL.match(m)}
    new_seq = {stem(c): c for c, m in new.masters.items() if SEQUENTIAL.match(m)}
    added = sorted(set(new_seq) - set(old_seq))
    removed = sorted(set(old_seq) - set(new_seq))

    old_points = endpoints(old)
    new_points = endpoints(new)
    # Changed: the words differ, or the inputs depend on a new register. The second
    # catches changes that the random words rarely reach, such as a merge of two
    # lanes of one block; a support that differs in old registers alone is the
    # synthesis's own restructuring and changes nothing.
    new_support = supports(new)
    added_set = set(added)
    changed_points = []
    for key, net in sorted(new_points.items(), key=str):
        if key not in old_points or old_words[old_points[key]] != new_words[net] \
                or any(point[0] == "seq" and point[1] in added_set for point in new_support(net)):
            changed_points.append(key)
    changed = sorted({key[0] for key in changed_points if key[0] != "port" and key[0] in old_seq})
    ports = sorted(key[1] for key in changed_points if key[0] == "port")

    lines = [f"added {name}" for name in added] + [f"removed {name}" for name in removed] \
        + [f"changed {name}" for name in changed] + [f"output {name}" for name in ports]
    with open(f"{args.out}/registers.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The ECO goes on only with exactly the expected registers
    with open(args.expected) as handle:
        expected = [line.split("#")[0].strip() for line in handle]
    expected = sorted(line for line in expected if line)
    if sorted(lines) != expected:
        for line in sorted(set(lines) - set(expected)):
            print(f"UNEXPECTED  {line}")
        for line in sorted(set(expected) - set(lines)):
            print(f"MISSING     {line}")
        print(f"FAIL  the registers that differ are not those of {args.expected}")
        return 1
    print(f"PASS  the registers that differ are exactly those of {args.expected}")

    # A new clock gate whose clock, enable and test pins are those of an unchanged gate is
    # not copied: its registers go on that gate's copies in the layout.
    gate_pins = {}
    for name in sorted(old_seq):
        cell = new_seq.get(name)
        if cell and GATE.match(new.masters[cell]) and name not in changed:
            pins = new.cells[cell]
            gate_pins.setdefault((pins["CLK"][0], pins["ENA"][0], pins["SE"][0]), name)
    gate_family = {}
    for name in added:
        cell = new_seq[name]
        if GATE.match(new.masters[cell]):
            pins = new.cells[cell]
            twin = gate_pins.get((pins["CLK"][0], pins["ENA"][0], pins["SE"][0]))
            if twin:
                gate_family[name] = twin

    # Nets of the routed netlist by their word, a driver pin for each. Nets behind
    # buffers and hold cells are skipped where the net ahead of them has the word.
    def driver_rank(net):
        cell = routed.driver.get(net, (None,))[0]
        if cell is None:
            return 0
        master = routed.masters[cell]
        if SEQUENTIAL.match(master):
            return 0
        if re.match(r"^(BUF|HB)", master):
            return 2
        return 1

    def known_nets(words, skip=()):
        known = {}
        for net, word in words.items():
            if word is None or net in ("1'b0", "1'b1") or net in skip \
                    or not MIN_ONES <= bin(word).count("1") <= WIDTH - MIN_ONES:
                continue
            point = routed.start_point(net)
            if point and point[0] == "port":
                continue
            if routed.driver.get(net) and GATE.match(routed.masters[routed.driver[net][0]]):
                continue
            if word not in known or driver_rank(net) < driver_rank(known[word]):
                known[word] = net
        return known

    def routed_pin(net):
        if net in routed.inputs:
            return ["port", net, None]
        cell, pin, bit = routed.driver[net]
        return ["pin", cell, pin if bit is None else f"{pin}[{bit}]"]

    # A routed net stands in only where it depends on exactly the same start points
    routed_support = supports(routed)
    new_registers = set(added)

    def old_support_of(net):
        return frozenset(point for point in new_support(net)
                         if not (point[0] == "seq" and point[1] in new_registers))

    def make_leaf_of(known, avoid=frozenset()):
        def leaf_of(net):
            """A routed net with this net's word, or its complement, as [pin, inverted]."""
            point = new.start_point(net)
            if point is not None and point[0] == "seq" and point[1] not in old_seq:
                return None
            word = new_words[net]
            if not MIN_ONES <= bin(word).count("1") <= WIDTH - MIN_ONES:
                return None
            for candidate, inverted in ((word, 0), (word ^ MASK, 1)):
                if candidate in known and known[candidate] not in avoid \
                        and routed_support(known[candidate]) == new_support(net):
                    return [routed_pin(known[candidate]), inverted]
            return None
        return leaf_of

    def copy_cones(root_nets, leaf_of, stop=frozenset()):
        """Cells of the new netlist between the roots and the leaves, and the leaves."""
        cells = set()
        leaves = {}
        stack = list(root_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop:
                continue
            leaf = leaf_of(net)
            if leaf is not None:
                leaves[net] = leaf
                continue
            point = new.start_point(net)
            if point is not None:
                if point[0] == "seq" and point[1] in new_seq and point[1] not in old_seq:
                    pin = point[2] if point[3] is None else f"{point[2]}[{point[3]}]"
                    leaves[net] = [["new", new_seq[point[1]], pin], 0]
                elif point[0] == "const":
                    leaves[net] = [["const", point[1], None], 0]
                else:
                    sys.exit(f"no routed net carries the start point {point} of {net}")
                continue
            cell = new.driver[net][0]
            cells.add(cell)
            stack.extend(new.input_bits(cell))
        return cells, leaves

    # Cones of the new and changed endpoints in the new netlist
    roots = {}
    for key in changed_points:
        if key[0] in gate_family:
            continue
        if key[0] == "port":
            roots[f"port {key[1]}"] = key[1]
        else:
            pin = key[1] if key[2] is None else f"{key[1]}[{key[2]}]"
            roots[f"{key[0]} {pin}"] = new_points[key]
    routed_points = endpoints(routed)
    root_keys = {}
    for key in changed_points:
        root = f"{key[0]} {key[1] if key[2] is None else f'{key[1]}[{key[2]}]'}"
        if root in roots and key in routed_points:
            root_keys[root] = key

    def settled(words):
        """Roots whose routed endpoint has the new value already, and endpoints that agree."""
        done = {root for root, key in root_keys.items()
                if words[routed_points[key]] == new_words[new_points[key]]}
        agree = {key for key, net in routed_points.items()
                 if key in new_points and words[net] == new_words[new_points[key]]}
        return done, agree

    # Rectification: where a net of the new logic is a routed net with the change
    # folded in, that routed net's loads take the new net, and the routed logic
    # behind them serves unchanged. A candidate is kept only where the random
    # words then show more roots right and no endpoint that agreed now wrong.
    known = known_nets(routed_words)
    leaf_of = make_leaf_of(known)
    zero_words = new.simulate(functions, lambda point: MASK if point[0] == "seq" and point[1] in new_registers
                              else random_word(point))
    cone, _ = copy_cones(roots.values(), leaf_of)
    candidates = []
    for cell in sorted(cone):
        for pin in sorted(new.output_pins[new.masters[cell]]):
            net = new.cells[cell].get(pin, [None])[0]
            if net is None or new_words[net] == zero_words[net]:
                continue
            old_net = known.get(zero_words[net])
            if old_net is None or routed_support(old_net) != old_support_of(net):
                continue
            size = len(copy_cones([net], make_leaf_of(known, {old_net}))[0])
            if size <= RECTIFY_CELLS:
                candidates.append((size, net, old_net))
    substitutions = {}
    words = routed_words
    done, agree = settled(words)
    fixed = set(root_keys.values())
    for size, net, old_net in sorted(candidates):
        if old_net in substitutions.values() or net in substitutions:
            continue
        overrides = {old: new_words[new_net] for new_net, old in substitutions.items()}
        overrides[old_net] = new_words[net]
        trial = dict(routed_words)
        fanout = routed.fanout_cells(overrides)
        routed.evaluate(functions, trial, [c for c in routed.order if c in fanout], overrides=overrides)
        trial_done, trial_agree = settled(trial)
        if len(trial_done) > len(done) and (agree - fixed) <= trial_agree:
            substitutions[net] = old_net
            words, done, agree = trial, trial_done, trial_agree
    for root in done:
        del roots[root]
    print(f"rectified: {len(substitutions)} routed nets take new logic, {len(done)} changed endpoints served")

    # After the substitutions the moved nets keep their old value for the new logic
    # alone, and every net behind them has its new word
    moved = set(substitutions.values())
    cells, leaves = copy_cones(substitutions, make_leaf_of(known, moved - moved))
    more_cells, more_leaves = copy_cones(roots.values(), make_leaf_of(known_nets(words, skip=moved)),
                                         stop=set(substitutions))
    cells |= more_cells
    for net, leaf in more_leaves.items():
        leaves.setdefault(net, leaf)

    routed_seq = {stem(c): c for c, m in routed.masters.items() if SEQUENTIAL.match(m)}

    # Registers of the routed block on the same clock as each new register, so
    # that the new one can join one of their clock nets
    def registers_on(net):
        return sorted(stem(cell) for cell, pin, _ in new.loads[net]
                      if pin == "CLK" and REGISTER.match(new.masters[cell]) and stem(cell) in routed_seq)

    clock_siblings = {}
    for name in added:
        cell = new_seq[name]
        if not REGISTER.match(new.masters[cell]):
            continue
        clock = new.cells[cell]["CLK"][0]
        siblings = registers_on(clock)
        driver = new.driver.get(clock, (None,))[0]
        if not siblings and driver and stem(driver) in gate_family:
            twin = new_seq[gate_family[stem(driver)]]
            siblings = registers_on(new.cells[twin]["GCLK"][0])
        if not siblings:
            sys.exit(f"no register of the routed block shares the clock of {name}")
        # registers of the same wrapper or unit first
        siblings.sort(key=lambda sibling: (-len(os.path.commonprefix([sibling, name])), sibling))
        clock_siblings[name] = [routed_seq[sibling] for sibling in siblings[:64]]
    missing = [name for name in changed + removed if name not in routed_seq]
    if missing:
        sys.exit(f"registers missing in the routed netlist: {missing[:5]}")

    patch = {
        "added": added,
        "routed_names": {name: routed_seq[name] for name in changed + removed},
        "removed": removed,
        "changed": changed,
        "outputs": ports,
        "registers": {name: {"master": new.masters[new_seq[name]], "name": new_seq[name],
                             "pins": new.cells[new_seq[name]]} for name in added},
        "gate_family": gate_family,
        "substitutions": {net: routed_pin(old_net) for net, old_net in substitutions.items()},
        "clock_siblings": clock_siblings,
        "roots": roots,
        "leaves": leaves,
        "cells": {name: {"master": new.masters[name], "pins": new.cells[name]} for name in sorted(cells)},
        "output_pins": {master: sorted(outputs[master]) for master in
                        sorted({new.masters[name] for name in cells})},
    }
    with open(f"{args.out}/patch.json", "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    with open(f"{args.out}/patch.tcl", "w") as handle:
        handle.write(f"# written by scripts/eco_cones.py from {args.new}\nset patch {tcl_value(patch)}\n")

    inverters = sum(1 for leaf in leaves.values() if leaf[1])
    print(f"registers: {len(added)} added, {len(removed)} removed, {len(changed)} changed; "
          f"outputs changed: {len(ports)}; cone cells to copy: {len(cells)}, "
          f"inverters on routed nets: {inverters}")

    return 0


if __name__ == "__main__":
    sys.exit(main())
