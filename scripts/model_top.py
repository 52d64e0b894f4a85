#!/usr/bin/env python3
"""Write a top that holds the block's timing model alone, and its constraints."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;")
OUTSIDE = re.compile(r"^(\s*)set outside \[at_mean_arrival (\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$outside(?: (-max|-min))? (\S+) (.+)$")


def fail(message):
    sys.exit(f"model_top: {message}")


def read_ports(netlist, module):
    """Port declarations of the module, read up to its first wire."""
    ports, inside = [], False
    with open(netlist) as text:
        for line in text:
            if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append((match[1], match[2] or "", match[3]))
            elif re.match(r"^\s*(wire|\w+\s+\w+\s*\(|endmodule)", line):
                break
    if not ports:
        fail(f"{netlist} declares no ports of {module}")
    return ports


def write_netlist(path, module, top, instance, ports):
    names = [name for _, _, name in ports]
    lines = [f"module {top} ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {module} {instance} (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_constraints(path, source, module):
    """The block's constraints, with port delays counted from virtual clocks for the neighbours."""
    lines = Path(source).read_text().splitlines()
    out, neighbours = [], None
    for line in lines:
        match = OUTSIDE.match(line)
        if match:
            indent, clock = match.groups()
            period = next((re.search(r"-period\s+(\S+)", other)[1] for other in lines
                           if re.match(rf"^\s*create_clock\b.*-name\s+{clock}\b.*-period", other)), None)
            if period is None:
                fail(f"{source}: no create_clock -name {clock} -period")
            neighbours = clock
            out.append(f"{indent}# Neighbours' clocks, whose source latency is the block's insertion. OpenSTA")
            out.append(f"{indent}# counts a reference pin's late arrival on max paths at both ends, so the")
            out.append(f"{indent}# outputs' clock gets the late insertion as its early latency.")
            for side in ("inputs", "outputs"):
                out.append(f"{indent}create_clock -name {clock}_{side} -period {period}")
                for other in lines:
                    if re.match(rf"^\s*set_clock_uncertainty\b.*\[get_clocks {clock}\]", other):
                        out.append(indent + other.strip().replace(f"[get_clocks {clock}]", f"[get_clocks {clock}_{side}]"))
            continue
        match = DELAY.match(line)
        if match:
            indent, command, side, value, rest = match.groups()
            if neighbours is None:
                fail(f"{source}: a port delay before 'set outside': {line.strip()}")
            clock = f"{neighbours}_{'inputs' if command == 'set_input_delay' else 'outputs'}"
            out.append(f"{indent}{command} -clock {clock}{' ' + side if side else ''} {value} {rest}")
            continue
        if re.search(r"\bset_(input|output)_delay\b", line.split("#")[0]):
            fail(f"{source}: a port delay not counted from $outside: {line.strip()}")
        out.append(line)
    if neighbours is None:
        fail(f"{source}: no 'set outside [at_mean_arrival CLOCK]'")
    out += [
        "",
        "# Block model",
        "# Its arcs carry the block's derates already.",
        f"set_timing_derate -early -cell_delay 1.0 [get_lib_cells */{module}]",
        f"set_timing_derate -late -cell_delay 1.0 [get_lib_cells */{module}]",
        "",
    ]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the block's netlist, for its ports")
    parser.add_argument("--module", required=True)
    parser.add_argument("--sdc", required=True, help="the block's constraints")
    parser.add_argument("--top", default="model_top")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out-netlist", help="left out when only the constraints are wanted")
    parser.add_argument("--out-sdc", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.module)
    if arguments.out_netlist:
        write_netlist(arguments.out_netlist, arguments.module, arguments.top, arguments.instance, ports)
        print(f"{arguments.out_netlist}: {len(ports)} ports")
    write_constraints(arguments.out_sdc, arguments.sdc, arguments.module)
    print(f"{arguments.out_sdc}: from {arguments.sdc}")


if __name__ == "__main__":
    main()
