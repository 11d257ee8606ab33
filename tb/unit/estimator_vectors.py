#!/usr/bin/env python3
"""Vectors for the estimator unit testbench, from the arithmetic model."""

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import prd_arith as arith  # noqa: E402

CANDIDATES = 48
BINS = 24
FULL = 1 << 23


def fft_input(bins):
    samples = [(0, 0)] * 64
    for d in range(-12, 12):
        samples[d % 64] = bins[d + 12]
    return samples


def report_word(candidate, stream, case):
    best_power = -1
    best_bin = 0
    best_value = (0, 0)
    for t, value in enumerate(stream):
        k = arith.bit_reverse6(t)
        p = arith.power(value)
        if p > best_power or (p == best_power and k < best_bin):
            best_power = p
            best_bin = k
            best_value = value
    phase = arith.cordic_phase(best_value)
    if case['format'] == 0:
        phase = (phase + arith.PHASE_FORMAT0_CORRECTION) % 4096
    timing = (64 - best_bin) % 64
    detected = 1 if best_power >= case['threshold'] << 16 else 0
    power_field = min(best_power >> 16, (1 << 23) - 1)
    return (candidate << 56 | detected << 55 | timing << 49 | phase << 37 | case['skipped'] << 34
            | case['lost'] << 31 | power_field << 8 | case['sfn'])


def tone_bins(rng, amplitude):
    k0 = rng.randrange(64)
    start = rng.uniform(0, 2 * math.pi)
    bins = []
    for d in range(-12, 12):
        value = amplitude * cmath.exp(1j * (start + 2 * math.pi * k0 * d / 64))
        noise = complex(rng.gauss(0, amplitude / 8), rng.gauss(0, amplitude / 8))
        value += noise
        bins.append((arith.saturate(round(value.real), 16), arith.saturate(round(value.imag), 16)))
    return bins


def random_bins(rng, limit):
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(BINS)]


def tie_stream(rng):
    # equal powers at several bins, so the lowest bin must win whatever the stream order
    equal = [(3000, 4000), (4000, 3000), (-5000, 0), (0, -5000), (-3000, 4000), (4000, -3000)]
    stream = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(64)]
    for t in rng.sample(range(64), rng.randint(2, 6)):
        stream[t] = rng.choice(equal)
    return stream


def extreme_stream(rng):
    values = [-FULL, FULL - 1, 0, 1, -1, FULL // 2]
    stream = [(rng.choice(values), rng.choice(values)) for _ in range(64)]
    if rng.random() < 0.5:
        stream[rng.randrange(64)] = (-FULL, -FULL)
    return stream


def wide_stream(rng):
    return [(rng.randint(-FULL, FULL - 1), rng.randint(-FULL, FULL - 1)) for _ in range(64)]


def make_case(rng, kind, num_candidates, fmt):
    case = {
        'num_candidates': num_candidates,
        'format': fmt,
        'threshold': rng.randrange(1 << 24),
        'skipped': rng.randrange(8),
        'lost': rng.randrange(8),
        'sfn': rng.randrange(256),
        'bins': [],
        'streams': [],
    }
    for _ in range(CANDIDATES):
        if kind == 'random':
            bins = random_bins(rng, 1 << 15)
        elif kind == 'tone':
            bins = tone_bins(rng, rng.choice([200, 2000, 20000]))
        elif kind == 'zero':
            bins = [(0, 0)] * BINS
        elif kind == 'delta':
            bins = [(0, 0)] * BINS
            bins[rng.randrange(BINS)] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        elif kind == 'saturated':
            bins = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(BINS)]
        else:
            bins = random_bins(rng, 1 << 10)
        case['bins'].append(bins)
        if kind == 'ties':
            stream = tie_stream(rng)
        elif kind == 'extreme':
            stream = extreme_stream(rng)
        elif kind == 'wide':
            stream = wide_stream(rng)
        else:
            stream = arith.fft64(fft_input(bins))
        case['streams'].append(stream)
    powers = sorted(max(arith.power(v) for v in s) for s in case['streams'][:num_candidates])
    if kind == 'tone':
        case['threshold'] = min((1 << 24) - 1, powers[len(powers) // 2] >> 16)
    elif kind in ('zero', 'saturated'):
        case['threshold'] = 0
    elif kind == 'extreme':
        case['threshold'] = (1 << 24) - 1
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'unit', 'est'))
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    plan = [('random', 48, 0), ('tone', 12, 1), ('zero', 24, 0), ('delta', 36, 1),
            ('ties', 48, 1), ('extreme', 48, 0), ('saturated', 48, 0), ('tone', 48, 0),
            ('wide', 48, 1), ('wide', 48, 0)]
    cases = [make_case(rng, kind, n, fmt) for kind, n, fmt in plan]

    os.makedirs(args.out, exist_ok=True)
    mask16 = (1 << 16) - 1
    mask24 = (1 << 24) - 1
    with open(os.path.join(args.out, 'cases.hex'), 'w') as f:
        f.write('%08x\n' % len(cases))
    with open(os.path.join(args.out, 'params.hex'), 'w') as f:
        for case in cases:
            word = (case['num_candidates'] << 56 | case['threshold'] << 32 | case['format'] << 24
                    | case['skipped'] << 16 | case['lost'] << 8 | case['sfn'])
            f.write('%016x\n' % word)
    with open(os.path.join(args.out, 'bins.hex'), 'w') as f:
        for case in cases:
            for bins in case['bins']:
                for re, im in bins:
                    f.write('%08x\n' % ((im & mask16) << 16 | (re & mask16)))
    with open(os.path.join(args.out, 'xin.hex'), 'w') as f:
        for case in cases:
            for bins in case['bins']:
                for re, im in fft_input(bins):
                    f.write('%08x\n' % ((im & mask16) << 16 | (re & mask16)))
    with open(os.path.join(args.out, 'fft.hex'), 'w') as f:
        for case in cases:
            for stream in case['streams']:
                for re, im in stream:
                    f.write('%012x\n' % ((im & mask24) << 24 | (re & mask24)))
    with open(os.path.join(args.out, 'reports.hex'), 'w') as f:
        for case in cases:
            for c, stream in enumerate(case['streams']):
                f.write('%016x\n' % report_word(c, stream, case))
    detected = sum(1 for case in cases for c in range(case['num_candidates'])
                   if report_word(c, case['streams'][c], case) >> 55 & 1)
    print('%d cases, %d reports, %d detected' % (len(cases), sum(c['num_candidates'] for c in cases), detected))


if __name__ == '__main__':
    main()
