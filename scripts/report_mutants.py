#!/usr/bin/env python3
"""Runs the report path's unit bench on mutated copies of the report arbiter.

Every mutation in tests/cases/report_mutants/mutations.txt must make the bench fail, and the
unmutated RTL must pass. A mutation whose text is not found exactly once stops the run.
"""
import argparse
import os
import pathlib
import subprocess
import sys

repo = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=repo / "rtl/prd_report.v")
parser.add_argument("--mutations", default=repo / "tests/cases/report_mutants/mutations.txt")
parser.add_argument("--out", default=repo / "build/report_mutants")
parser.add_argument("--seed", default="1")
parser.add_argument("--cycles", default="50000")
args = parser.parse_args()

rtl = pathlib.Path(args.rtl).read_text()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

mutations = []
for number, line in enumerate(pathlib.Path(args.mutations).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    name, _, edit = line.partition("|")
    edit, _, equivalent = edit.partition(" ;; equivalent: ")
    old, arrow, new = edit.partition(" => ")
    if not arrow:
        sys.exit(f"report_mutants: line {number} has no ' => '")
    old = old.strip().replace("\\n", "\n")
    new = new.strip().replace("\\n", "\n")
    if rtl.count(old) != 1:
        sys.exit(f"report_mutants: {name.strip()}: text found {rtl.count(old)} times, not once")
    mutations.append((name.strip(), old, new, equivalent.strip()))
if not mutations:
    sys.exit("report_mutants: no mutations read")


def bench(rtl_file, label):
    result = subprocess.run(["bash", str(repo / "scripts/report_unit.sh"), "--rtl", str(rtl_file),
                             "--seeds", args.seed, "--cycles", args.cycles, "--out", str(out / label)],
                            capture_output=True, text=True)
    (out / f"{label}.log").write_text(result.stdout + result.stderr)
    return result.returncode


status = 0
if bench(args.rtl, "control") != 0:
    print("report_mutants: the unmutated RTL fails the bench")
    status = 1
survivors = []
caught = 0
for name, old, new, equivalent in mutations:
    copy = out / f"{name}.v"
    copy.write_text(rtl.replace(old, new))
    code = bench(copy, name)
    if code == 0 and equivalent:
        print(f"report_mutants: {name}: survives, equivalent ({equivalent})")
        continue
    if code == 0:
        survivors.append(name)
    elif equivalent:
        print(f"report_mutants: {name} is listed as equivalent but fails the bench")
        status = 1
    caught += code != 0
    print(f"report_mutants: {name}: {'survives' if code == 0 else 'caught'}")
listed = sum(1 for mutation in mutations if mutation[3])
print(f"report_mutants: {caught} of {len(mutations) - listed} mutations caught, {listed} listed as equivalent")
if survivors:
    print("report_mutants: survivors " + " ".join(survivors))
    status = 1
sys.exit(status)
