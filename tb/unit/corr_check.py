#!/usr/bin/env python3
"""Stimulus and check for tb_corr: random tone store, expected updates by prd_arith.correlate."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
sys.path.insert(0, os.path.dirname(__file__))
import prd_arith  # noqa: E402
import hop_reference  # noqa: E402


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def make(path, seed):
    rng = random.Random(seed)
    limit = [32767, 2000, 300][seed % 3]
    words = []
    for address in range(512):
        re = rng.randint(-limit - 1, limit)
        im = rng.randint(-limit - 1, limit)
        if seed % 4 == 2:
            # equal full-scale tones saturate the bins upwards
            re, im = -32768, -32768
        if seed % 4 == 3:
            # opposite tones in the two halves saturate them downwards
            re = im = 32767 if address < 256 else -32768
        words.append(((im & 0xffff) << 16) | (re & 0xffff))
    with open(path, 'w') as out:
        out.write('\n'.join('%08x' % w for w in words) + '\n')
    return words


def tone(words, half, sc, antenna):
    w = words[(half << 8) | (sc << 2) | antenna]
    return (signed16(w & 0xffff), signed16(w >> 16))


if __name__ == '__main__':
    path, seed, cell, offset, reps, group, result = sys.argv[1:8]
    seed, cell, offset, reps, group = (int(v) for v in (seed, cell, offset, reps, group))
    words = make(path, seed)
    if result == '-':
        sys.exit(0)
    table = [line.split() for line in hop_reference.candidate_table(cell, offset, group + 1)]
    table = [[int(v) for v in row] for row in table if int(row[0]) == group]
    want = []
    for g, c, previous_sc, current_sc, distance in table:
        half = g % 2
        previous = [tone(words, 1 - half, previous_sc, a) for a in range(4)]
        current = [tone(words, half, current_sc, a) for a in range(4)]
        value = prd_arith.correlate(previous, current, reps)
        want.append((c, distance, value))
    got = []
    errors = 0
    for line in open(result):
        if line.startswith('ERROR'):
            errors += 1
            print(line.strip())
        if line.startswith('upd '):
            _, c, d, v = line.split()
            v = int(v, 16)
            got.append((int(c), int(d), (signed16(v & 0xffff), signed16(v >> 16))))
    if len(got) != 48:
        errors += 1
        print('%d updates' % len(got))
    for g, w in zip(got, want):
        if g != w:
            errors += 1
            if errors < 10:
                print('got %s want %s' % (g, w))
    saturated = sum(1 for w in want if 32767 in w[2] or -32768 in w[2])
    print('corr: %d errors, %d saturated bins' % (errors, saturated))
    sys.exit(1 if errors else 0)
