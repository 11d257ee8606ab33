#!/usr/bin/env python3
"""Regenerate the test cases into a scratch folder and compare them with the committed ones."""

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')
# inputs in tests/cases/ that are written by hand, not by the generator: each must be present, and
# the comparison leaves them out
WRITTEN = ['report_mutants']


def main():
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(ROOT, 'model', 'generate_cases.py'), '--out', scratch], check=True)
        problems = [f'{name}: the hand-written input is missing' for name in WRITTEN
                    if not os.path.isdir(os.path.join(CASES, name))]
        committed = sorted(name for name in os.listdir(CASES) if name not in WRITTEN)
        generated = sorted(os.listdir(scratch))
        if committed != generated:
            problems.append(f'cases differ: committed {committed}, generated {generated}')
        for name in sorted(set(committed) & set(generated)):
            compare = filecmp.dircmp(os.path.join(CASES, name), os.path.join(scratch, name))
            if compare.left_only or compare.right_only or compare.diff_files:
                problems.append(f'{name}: only committed {compare.left_only}, only generated {compare.right_only}, '
                                f'different {compare.diff_files}')
            _, mismatch, errors = filecmp.cmpfiles(os.path.join(CASES, name), os.path.join(scratch, name),
                                                   compare.common_files, shallow=False)
            if mismatch or errors:
                problems.append(f'{name}: different {mismatch}, unreadable {errors}')
        for problem in problems:
            print(problem)
        print('cases: ' + ('FAIL' if problems else f'PASS, {len(committed)} cases reproduced'))
        return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
