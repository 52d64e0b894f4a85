#!/usr/bin/env python3
"""Two spoiled copies of a functional hand-off SDC for the SDC check.

The first has the late latency of gpu_clk_inputs 10 ps higher, which costs
every in_* setup check 10 ps, and sets a load on a port that does not exist,
which the timer warns about. The second calls the sign-off's procedure for the
mean arrival again without sourcing it, which the timer cannot run.
"""

import argparse
import re
import sys
from pathlib import Path

LATE = re.compile(r"^set_clock_latency -source -late (\S+) \[get_clocks gpu_clk_inputs\]$", re.MULTILINE)
INPUT_DELAY = re.compile(r"^set_input_delay -clock gpu_clk_inputs ", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc")
    parser.add_argument("--latency", required=True, help="the copy with the late latency raised")
    parser.add_argument("--call", required=True, help="the copy that calls at_mean_arrival")
    arguments = parser.parse_args()

    text = Path(arguments.sdc).read_text()
    late = LATE.search(text)
    first_delay = INPUT_DELAY.search(text)
    if not late or not first_delay:
        sys.exit(f"spoil_handoff_sdc: {arguments.sdc} has no late latency or input delay on gpu_clk_inputs")

    raised = f"{float(late[1]) + 10:.4f}"
    spoiled = text[:late.start(1)] + raised + text[late.end(1):]
    spoiled += "set_load 5 [get_ports no_such_port]\n"
    Path(arguments.latency).write_text(spoiled)

    call = "set outside [at_mean_arrival gpu_clk]\n"
    Path(arguments.call).write_text(text[:first_delay.start()] + call + text[first_delay.start():])
    print(f"{arguments.latency}: late latency {late[1]} to {raised} ps and a load on a missing port")
    print(f"{arguments.call}: at_mean_arrival called without its file")


if __name__ == "__main__":
    main()
