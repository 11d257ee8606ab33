#!/usr/bin/env python3
"""NPRACH hop pattern per candidate (3GPP TS 36.211, sections 7.2 and 10.1.6.1): Gold sequence,
f(t), nt(i) per residue, candidate subcarrier and hop distance."""

import sys


def gold_sequence(c_init, length, nc=1600):
    total = nc + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def hop_f(cell_id, count):
    c = gold_sequence(cell_id, 10 * count + 10)
    f = []
    previous = 0
    for t in range(count):
        value = sum(c[n] << (n - (10 * t + 1)) for n in range(10 * t + 1, 10 * t + 10))
        previous = (previous + value % 11 + 1) % 12
        f.append(previous)
    return f


def tone_indices(residue, groups, f):
    nt = [residue]
    for i in range(1, groups):
        if i % 4 in (1, 3):
            nt.append(nt[i - 1] + 1 if nt[i - 1] % 2 == 0 else nt[i - 1] - 1)
        elif i % 4 == 2:
            nt.append(nt[i - 1] + 6 if nt[i - 1] < 6 else nt[i - 1] - 6)
        else:
            nt.append((nt[0] + f[i // 4]) % 12)
    return nt


def subcarrier(offset, band, nt):
    sc = offset + 12 * band + nt
    if sc >= 96:
        sc -= 96
    elif sc >= 48:
        sc -= 48
    return sc


def candidate_table(cell_id, offset, groups):
    """Lines 'g c previous current distance' for groups 1 .. groups-1."""
    f = hop_f(cell_id, groups // 4 + 1)
    nts = [tone_indices(r, groups, f) for r in range(12)]
    lines = []
    for g in range(1, groups):
        for c in range(48):
            nt = nts[c % 12]
            lines.append('%d %d %d %d %d' % (g, c, subcarrier(offset, c // 12, nt[g - 1]),
                                             subcarrier(offset, c // 12, nt[g]), nt[g] - nt[g - 1]))
    return lines


if __name__ == '__main__':
    cell, off, groups = (int(a) for a in sys.argv[1:4])
    print('\n'.join(candidate_table(cell, off, groups)))
