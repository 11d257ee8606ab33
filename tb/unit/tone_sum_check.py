#!/usr/bin/env python3
"""Stimulus and check for tb_tone_sum: five symbols of four antennas, tone sums by prd_arith."""

import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
import prd_arith  # noqa: E402


def word(sample):
    return ((sample[1] & 0xffff) << 16) | (sample[0] & 0xffff)


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def make(path, seed):
    rng = random.Random(seed)
    symbols = []
    for s in range(5):
        scale = [32767, 20000, 4000, 32767, 32767][s]
        antennas = []
        for a in range(4):
            tone_bin = rng.choice(list(range(24)) + list(range(40, 64)))
            samples = []
            for n in range(64):
                value = cmath.exp(2j * cmath.pi * tone_bin * n / 64)
                if s in (0, 2):
                    samples.append((rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)))
                elif s == 4:
                    # square waves put more than full scale into one bin
                    samples.append((scale if value.real >= 0 else -scale - 1, scale if value.imag >= 0 else -scale - 1))
                else:
                    samples.append((int(scale * value.real), int(scale * value.imag)))
            antennas.append(samples)
        symbols.append(antennas)
    with open(path, 'w') as out:
        for antennas in symbols:
            for samples in antennas:
                for sample in samples:
                    out.write('%08x\n' % word(sample))
    return symbols


def expected(symbols):
    tones = {}
    for s, antennas in enumerate(symbols):
        for a, samples in enumerate(antennas):
            bins = prd_arith.fft64_bins(samples)
            for n in range(48):
                value = prd_arith.tone_scale(bins[(n - 24) % 64])
                if s == 0:
                    tones[(n, a)] = value
                else:
                    tones[(n, a)] = prd_arith.add_saturate16(tones[(n, a)], value)
    return tones


if __name__ == '__main__':
    if sys.argv[1] == 'make':
        make(sys.argv[2], int(sys.argv[3]))
    else:
        symbols = make(sys.argv[2], int(sys.argv[3]))
        tones = expected(symbols)
        errors = 0
        saturated = 0
        for line in open(sys.argv[4]):
            if line.startswith('ERROR'):
                errors += 1
                print(line.strip())
            if not line.startswith('tone'):
                continue
            _, index, value = line.split()
            index = int(index)
            value = int(value, 16)
            got = (signed16(value & 0xffff), signed16(value >> 16))
            want = tones[(index >> 2, index & 3)]
            saturated += int(32767 in want or -32768 in want)
            if got != want:
                errors += 1
                if errors < 10:
                    print('tone n=%d a=%d got %s want %s' % (index >> 2, index & 3, got, want))
        print('tone_sum: %d errors, %d saturated tones checked' % (errors, saturated))
        sys.exit(1 if errors else 0)
