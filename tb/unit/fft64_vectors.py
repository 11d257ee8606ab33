#!/usr/bin/env python3
"""Input blocks and expected stream-order outputs for the fft64 unit testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import prd_arith  # noqa: E402

FULL_POSITIVE = 32767
FULL_NEGATIVE = -32768


def full_scale(value):
    return FULL_POSITIVE if value >= 0 else FULL_NEGATIVE


def extreme_blocks():
    blocks = []
    for re, im in ((FULL_NEGATIVE, FULL_NEGATIVE), (FULL_POSITIVE, FULL_POSITIVE),
                   (FULL_NEGATIVE, FULL_POSITIVE), (FULL_POSITIVE, FULL_NEGATIVE)):
        blocks.append([(re, im)] * 64)
    blocks.append([(FULL_NEGATIVE if n % 2 else FULL_POSITIVE,
                    FULL_POSITIVE if n % 2 else FULL_NEGATIVE) for n in range(64)])

    # square waves near each bin, which drive every stage to its largest words
    for bin_index in (1, 3, 5, 7, 11, 13, 21, 31, 32, 45, 63):
        block = []
        for n in range(64):
            angle = 2 * math.pi * bin_index * n / 64
            block.append((full_scale(math.cos(angle)), full_scale(math.sin(angle))))
        blocks.append(block)
        blocks.append([(-1 - re, -1 - im) for re, im in block])

    for place in (0, 1, 31, 32, 63):
        block = [(0, 0)] * 64
        block[place] = (FULL_NEGATIVE, FULL_NEGATIVE)
        blocks.append(block)
    return blocks


def random_blocks(generator, count):
    blocks = []
    for number in range(count):
        kind = number % 4
        block = []
        for _ in range(64):
            if kind == 0:
                sample = (generator.randint(FULL_NEGATIVE, FULL_POSITIVE),
                          generator.randint(FULL_NEGATIVE, FULL_POSITIVE))
            elif kind == 1:
                sample = (generator.choice((FULL_NEGATIVE, FULL_POSITIVE)),
                          generator.choice((FULL_NEGATIVE, FULL_POSITIVE)))
            elif kind == 2:
                sample = (generator.randint(-300, 300), generator.randint(-300, 300))
            else:
                sample = (generator.choice((FULL_NEGATIVE, FULL_POSITIVE, generator.randint(-4, 4))),
                          generator.choice((FULL_NEGATIVE, FULL_POSITIVE, generator.randint(-4, 4))))
            block.append(sample)
        blocks.append(block)
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default='build/unit/fft64')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random', type=int, default=40)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    blocks = extreme_blocks() + random_blocks(generator, arguments.random)
    blocks.append([(0, 0)] * 64)
    generator.shuffle(blocks)

    # Gaps of flush steps ahead of each block; those under the latency start
    # a block while the previous one is still in the pipeline.
    gap_choices = (0, 0, 0, 0, 1, 2, 3, 7, 31, 63, 64, 65, 74, 75, 76, 100, 140)

    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, 'vectors.txt')
    with open(path, 'w') as handle:
        handle.write('%d\n' % len(blocks))
        for number, block in enumerate(blocks):
            gap = 5 if number == 0 else generator.choice(gap_choices)
            tag = generator.randrange(16)
            handle.write('%d %d\n' % (gap, tag))
            for re, im in block:
                handle.write('%d %d\n' % (re, im))
            for re, im in prd_arith.fft64(block):
                assert -(1 << 23) <= re < (1 << 23) and -(1 << 23) <= im < (1 << 23)
                handle.write('%d %d\n' % (re, im))
    print('%d blocks in %s' % (len(blocks), path))


if __name__ == '__main__':
    main()
