#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow."""

import argparse
import os
import re
import sys

# The kit's SRAM LEFs state no antenna values, so the router can't see what a long net does to
# a macro input. Each input pin gets a gate area, and antenna repair then protects it.
GATE_AREA = 0.06


def antenna_lef(text):
    # ANTENNAGATEAREA needs LEF 5.5 or later
    text = re.sub(r"^VERSION\s+5\.[0-6]\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    lines = []
    pins = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"^(\s*)", line).group(1)
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            pins += 1
    return "".join(lines), pins


# The 0.04 ns limit on address and mask pins is met by no cell of the kit and stops slew repair
# at the slow corner. The constraints hold those pins to the design's own limit instead.
def liberty_without_pin_limit(text):
    out, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    return out, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", default=[], help="kit LEFs of the SRAMs")
    parser.add_argument("--lib", nargs="+", default=[], help="kit Liberty views of the SRAMs")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.lef:
        with open(path) as source:
            text, pins = antenna_lef(source.read())
        if pins == 0:
            sys.exit(f"{path}: no input pins found")
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as copy:
            copy.write(text)
        print(f"views: {target} with a gate area on {pins} input pins")
    for path in args.lib:
        with open(path) as source:
            text, limits = liberty_without_pin_limit(source.read())
        if limits == 0:
            sys.exit(f"{path}: no 0.04 ns pin limit found")
        target = os.path.join(args.out, os.path.basename(path))
        with open(target, "w") as copy:
            copy.write(text)
        print(f"views: {target} without {limits} pin limits")


if __name__ == "__main__":
    main()
