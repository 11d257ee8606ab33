#!/usr/bin/env python3
"""Checks a synthesis report for every section and path group, and it and its netlist for unmapped
instances."""

import argparse
import math
import re
import sys

SECTIONS = ["libraries", "clocks", "summary", "cells by type", "area", "timing", "unmapped"]
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
GROUPS = ["inputs to registers", "registers to outputs", "clock gate enables", "reset recovery",
          "from rst_n", "from smp_rst_n"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify"}


def read_sections(path):
    sections = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("## "):
                current = line[3:].strip()
                sections[current] = []
            elif current is not None and line.strip():
                sections[current].append(line)
    return sections


def find_number(lines, pattern):
    for line in lines:
        match = re.match(pattern + r"\s+" + NUMBER + r"\s*$", line.strip())
        if match:
            return float(match.group(1))
    return None


def read_groups(lines):
    """Worst slack, start and end of each path group (None where it has no path), and the group
    lines that are unreadable or repeated."""
    groups = {}
    problems = []
    for line in lines:
        line = line.strip()
        if not line.startswith("group "):
            continue
        timed = re.match(r"^group (.+?): slack " + NUMBER + r" from (\S+) to (\S+)$", line)
        empty = re.match(r"^group (.+?): no path$", line)
        match = timed or empty
        if not match:
            problems.append(f"unreadable group line: {line}")
        elif match.group(1) in groups:
            problems.append(f"group '{match.group(1)}' appears twice")
        elif timed:
            groups[timed.group(1)] = (float(timed.group(2)), timed.group(3), timed.group(4))
        else:
            groups[empty.group(1)] = None
    return groups, problems


def liberty_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as liberty:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", liberty.read(), re.M))
    return cells


def netlist_instances(path):
    """Modules of the netlist, and (module, type, name) of every instance."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    modules = set()
    instances = []
    module = None
    statement = re.compile(r"^\s*" + IDENTIFIER + r"\s+(?:#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*\(", re.M | re.S)
    for match in statement.finditer(text):
        kind, name = match.group(1), match.group(2)
        if kind == "module":
            module = name
            modules.add(name)
        elif kind not in KEYWORDS:
            instances.append((module, kind, name))
    return modules, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    errors = []
    try:
        sections = read_sections(args.report)
    except OSError as error:
        sys.exit(f"synth report: cannot read {args.report}: {error}")
    for name in SECTIONS:
        if not sections.get(name):
            errors.append(f"section '{name}' is missing or empty")

    cells = find_number(sections.get("summary", []), r"cells")
    area = find_number(sections.get("area", []), r"area")
    slack = find_number(sections.get("timing", []), r"worst slack")
    unmapped = find_number(sections.get("unmapped", []), r"unmapped instances")
    cell_rows = [line for line in sections.get("cells by type", [])
                 if re.match(r"^\s*\d+\s+" + NUMBER + r"\s+\S+$", line) and not line.strip().endswith(" cells")]
    path_end = any(re.search(r"slack \((met|violated)\)", line) for line in sections.get("timing", []))
    clocks = [line for line in sections.get("clocks", []) if re.match(r"^\S+ period " + NUMBER + "$", line)]
    groups, group_problems = read_groups(sections.get("timing", []))

    if cells is None or cells <= 0:
        errors.append("no cell count in the summary")
    if not cell_rows:
        errors.append("no cell type in the cell table")
    if area is None or area <= 0:
        errors.append("no area")
    if slack is None:
        errors.append("no worst slack")
    if not path_end:
        errors.append("no worst path")
    if not clocks:
        errors.append("no clock period")
    if unmapped is None:
        errors.append("no count of unmapped instances")
    elif unmapped > 0:
        errors.append(f"{int(unmapped)} unmapped instances in the report: "
                      + "; ".join(sections["unmapped"][1:]))

    # path groups: each pair of clocks, then the ports, gates and resets
    clock_names = [line.split()[0] for line in clocks]
    expected = [f"{launch} to {capture}" for launch in clock_names for capture in clock_names] + GROUPS
    errors.extend(group_problems)
    for name in expected:
        if name not in groups:
            errors.append(f"group '{name}' is missing")
    for name, entry in groups.items():
        if entry is None:
            errors.append(f"group '{name}' has no timed path")
    # The groups are meant to cover every endpoint, so a worst slack outside them shows a group
    # that the report lacks.
    group_slacks = [entry[0] for entry in groups.values() if entry]
    if group_slacks and slack is not None and not math.isclose(min(group_slacks), slack, abs_tol=5e-5):
        errors.append(f"worst slack {slack} ns is in no group, whose worst is {min(group_slacks)} ns")

    # Unmapped instances are counted again from the netlist, against the Liberty files that the
    # report names, so that a report that undercounts still fails.
    try:
        known = liberty_cells(sections.get("libraries", []))
        modules, instances = netlist_instances(args.netlist)
    except OSError as error:
        errors.append(f"cannot read an input: {error}")
        known, modules, instances = set(), set(), []
    if not known:
        errors.append("no Liberty cell read")
    if not instances:
        errors.append(f"no instance in {args.netlist}")
    strangers = [entry for entry in instances if entry[1] not in modules and entry[1] not in known]
    for module, kind, name in strangers[:10]:
        errors.append(f"unmapped instance {name} of {kind} in module {module}")
    if len(strangers) > 10:
        errors.append(f"and {len(strangers) - 10} more unmapped instances")

    timed = ", ".join(clocks)
    print(f"synth report: {int(cells or 0)} cells of {len(cell_rows)} types, area {area}, "
          f"worst slack {slack} ns ({timed}), unmapped {len(strangers)} in the netlist "
          f"and {'?' if unmapped is None else int(unmapped)} in the report")
    for name, entry in groups.items():
        if entry:
            print(f"synth report: group {name}: worst slack {entry[0]} ns, from {entry[1]} to {entry[2]}")
        else:
            print(f"synth report: group {name}: no path")
    if errors:
        for error in errors:
            print(f"synth report: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
