#!/usr/bin/env python3
"""Holds the clock arrivals of a layout to the clock tree budgets of the specification.

A budget that is missed and listed in signoff/pending under its key (clock_budgets.NAME, with its
reason) is reported as open; a listed key that does not fail, or a row without a reason, fails.
"""

import argparse
import os
import re
import sys

LINE = re.compile(r"^(\S+)\s+(clk|smp_clk)\s+(slow|fast)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
GROUPS = ["ingress_ports", "report_ports", "top"] + [f"{kind}_{index}" for kind in ("slice", "sram")
                                                      for index in range(3)]


def read_report(path):
    rows = {}
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    if not lines or not lines[0].startswith("group"):
        sys.exit(f"clock budgets: {path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        match = LINE.match(line)
        if not match:
            sys.exit(f"clock budgets: {path}:{number}: unparsed line: {line}")
        group, clock, corner = match.group(1, 2, 3)
        mean, least, most, spread = (float(value) for value in match.group(5, 6, 7, 8))
        rows[(group, clock, corner)] = (int(match.group(4)), mean, least, most, spread)
    return rows


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and words[0].startswith("clock_budgets.") and not line.startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--insertion-slow", type=float, required=True)
    parser.add_argument("--insertion-fast", type=float, required=True)
    parser.add_argument("--slice-spread", type=float, required=True)
    parser.add_argument("--sram-offset", type=float, required=True)
    parser.add_argument("--port-spread", type=float, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    rows = read_report(args.report)
    failures = []
    for corner in ("slow", "fast"):
        missing = [(None, f"{group} {corner}: missing from the report") for group in GROUPS
                   if rows.get((group, "smp_clk" if group == "ingress_ports" else "clk", corner), (0,))[0] == 0]
        if missing:
            failures += missing
            continue

        insertion = args.insertion_slow if corner == "slow" else args.insertion_fast
        latest = max(row[3] for key, row in rows.items() if key[2] == corner)
        print(f"clock budgets: {corner} insertion {latest:.3f} ns, budget {insertion:.3f}")
        if latest > insertion:
            failures.append((f"clock_budgets.insertion_{corner}",
                             f"{corner}: insertion {latest:.3f} ns over {insertion:.3f}"))

        for index in range(3):
            _, slice_mean, _, _, spread = rows[(f"slice_{index}", "clk", corner)]
            _, _, least, most, _ = rows[(f"sram_{index}", "clk", corner)]
            offset = max(most - slice_mean, slice_mean - least)
            print(f"clock budgets: {corner} slice {index} spread {spread:.3f} ns, "
                  f"SRAM clock pins within {offset:.3f} ns of the slice mean")
            if spread > args.slice_spread:
                failures.append((f"clock_budgets.slice_{index}_spread_{corner}",
                                 f"{corner}: slice {index} spread {spread:.3f} ns over {args.slice_spread:.3f}"))
            if offset > args.sram_offset:
                failures.append((f"clock_budgets.sram_{index}_offset_{corner}",
                                 f"{corner}: slice {index} SRAM clock pins {offset:.3f} ns off, over {args.sram_offset:.3f}"))

        for group, clock in (("ingress_ports", "smp_clk"), ("report_ports", "clk")):
            spread = rows[(group, clock, corner)][4]
            print(f"clock budgets: {corner} {group} spread {spread:.3f} ns")
            if spread > args.port_spread:
                failures.append((f"clock_budgets.{group}_spread_{corner}",
                                 f"{corner}: {group} spread {spread:.3f} ns over {args.port_spread:.3f}"))

    pending = read_pending(args.pending)
    faults = []
    opened = []
    for key, message in failures:
        if key in pending and pending[key]:
            opened.append(f"{message} (pending: {pending[key]})")
        else:
            faults.append(message)
    failing_keys = {key for key, _ in failures}
    for key, reason in sorted(pending.items()):
        if not reason:
            faults.append(f"pending row {key} gives no reason")
        elif key not in failing_keys:
            faults.append(f"nothing fails under the pending row {key}: remove the row")
    for message in opened:
        print(f"clock budgets: OPEN: {message}")
    for message in faults:
        print(f"clock budgets: FAIL: {message}")
    print("clock budgets: " + ("FAIL" if faults else "OPEN" if opened else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
