#!/usr/bin/env python3
"""Amplitude range in which one noiseless UE reads right, at each repetition count.

For every repetition count, frequency offset and amplitude (per sample and antenna, equal on the
four antennas, random fixed phases), one format 0 occasion of one UE at delay 10 goes through
process_occasion. A reading is right when the timing is 10 and the phase is within
PHASE_BOUND/4,096 turn of the offset's. The table gives, per repetition count, the lowest amplitude
from which every timing on the grid is right, the lowest from which every phase is right up to the
first bin saturation, the amplitude at which a bin first saturates, and the worst phase errors below
and above it.
The specification's Correlator section quotes this table. Usage: scaling_table.py [--jobs N]
"""

import argparse
import multiprocessing
import random
import sys

import prd_arith as arith
from prd_model import Config, beat_antennas, process_occasion, unpack_report
from waveform import UE, expected_phase, occasion_beats

PHASE_BOUND = 41
CANDIDATE = 4
DELAY = 10
OFFSETS = (-250.0, -200.0, 0.0, 85.0, 150.0, 260.0)
AMPLITUDES = (100, 150, 200, 250, 300, 400, 570, 800, 1000, 1500, 2000, 2500, 3000, 3500, 4000, 5000,
              6000)


def reading(job):
    repetitions, offset, amplitude = job
    config = Config(enable=1, format=0, period=7, start=0, repetitions=repetitions, subcarriers=0, offset=0,
                    cell_id=356, threshold=3)
    ue = UE.random(random.Random(7), CANDIDATE, amplitude, DELAY, offset, spread=0.0)
    beats = occasion_beats(config, 12345, [ue], 0, random.Random(1))
    keep = {}
    words = process_occasion(config, [beat_antennas(w) for w in beats], 0, 0, 0, keep=keep)
    report = unpack_report(words[CANDIDATE])
    want = round(expected_phase(config, offset)) % 4096
    error = (report['phase'] - want + 2048) % 4096 - 2048
    saturated = any(max(abs(v[0]), abs(v[1])) >= 32767 for v in keep['bins'][CANDIDATE])
    return repetitions, amplitude, report['timing'] == DELAY, abs(error), saturated, report['power']


def lowest(rows, amplitudes, good):
    """Lowest amplitude from which every reading on the grid is good."""
    for index, a in enumerate(amplitudes):
        if all(good(x) for b in amplitudes[index:] for x in rows[b]):
            return a
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()
    jobs = [(r, o, a) for r in range(8) for o in OFFSETS for a in AMPLITUDES]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(reading, jobs)
    table = {}
    for r, a, timing, error, saturated, power in results:
        table.setdefault(r, {}).setdefault(a, []).append((timing, error, saturated, power))
    print('%d offsets (%s Hz), amplitudes %d to %d; phase error in 1/4,096 turn' % (
        len(OFFSETS), ', '.join('%g' % o for o in OFFSETS), AMPLITUDES[0], AMPLITUDES[-1]))
    print('Nrep  shift  timing right from  phase within %d from  first saturation  worst phase error '
          'below it (from 300 / 570)  worst phase error saturated  power field at 570' % PHASE_BOUND)
    for r in range(8):
        rows = table[r]
        amplitudes = sorted(rows)
        saturating = [a for a in amplitudes if any(x[2] for x in rows[a])]
        first = saturating[0] if saturating else None
        clear = [a for a in amplitudes if first is None or a < first]
        timing_from = lowest(rows, amplitudes, lambda x: x[0])
        phase_from = lowest(rows, clear, lambda x: x[0] and x[1] <= PHASE_BOUND)
        worst = lambda low: max(x[1] for a in clear if a >= low for x in rows[a])
        worst_saturated = max((x[1] for a in saturating for x in rows[a]), default=None)
        powers = [x[3] for x in rows[570]]
        print('%4d  %5d  %17s  %19s  %16s  %17d / %d  %27s  %d to %d' % (
            1 << r, arith.correlation_shift(r), timing_from, phase_from, first or 'none',
            worst(300), worst(570), '-' if worst_saturated is None else worst_saturated, min(powers),
            max(powers)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
