#!/usr/bin/env python3
"""Self-test of the reference model against floating-point expectations."""

import math
import random
import sys

import numpy as np

import prd_arith as arith
from prd_model import (CANDIDATES, Config, beat_antennas, hop_pattern, occasion_samples, process_occasion,
                       unpack_report)
from waveform import UE, expected_phase, occasion_beats

PHASE_TOLERANCE = 4
failures = []


def check(condition, message):
    print(('ok    ' if condition else 'FAIL  ') + message)
    if not condition:
        failures.append(message)


def phase_error(got, want):
    return (got - want + 2048) % 4096 - 2048


def run_occasion(config, ues, sigma, seed, start_sample=12345, correction=True):
    rng = random.Random(seed)
    beats = occasion_beats(config, start_sample, ues, sigma, rng)
    samples = [beat_antennas(word) for word in beats]
    keep = {}
    words = process_occasion(config, samples, 0, 0, 0, format0_correction=correction, keep=keep)
    return [unpack_report(word) for word in words], keep


# hop pattern rules
def check_hop_pattern():
    for cell_id in (0, 1, 137, 503):
        pattern = hop_pattern(cell_id, 64)
        for i in range(64):
            column = sorted(pattern[r][i] for r in range(12))
            if column != list(range(12)):
                check(False, 'hop pattern of cell %d is no permutation at group %d' % (cell_id, i))
                return
        for r in range(12):
            for i in range(1, 64):
                step = pattern[r][i] - pattern[r][i - 1]
                if i % 4 in (1, 3) and abs(step) != 1:
                    check(False, 'hop of one subcarrier broken')
                    return
                if i % 4 == 2 and abs(step) != 6:
                    check(False, 'hop of six subcarriers broken')
                    return
    check(True, 'hop pattern: permutation every group, steps of 1 and 6 where due')


# one UE, timing and phase
def check_ue(fmt, repetitions, delay, offset_hz, candidate, correction=True, seed=1):
    config = Config(enable=1, format=fmt, repetitions=repetitions, subcarriers=3, offset=0,
                    cell_id=211, threshold=4)
    ue = UE.random(random.Random(seed), candidate, 2500, delay, offset_hz)
    reports, keep = run_occasion(config, [ue], 150, seed + 100, correction=correction)
    report = reports[candidate]
    want = expected_phase(config, offset_hz)
    if fmt == 0 and not correction:
        want = (want - arith.PHASE_FORMAT0_CORRECTION) % 4096
    error = phase_error(report['phase'], round(want) % 4096)
    label = 'format %d Nrep %d cand %2d delay %2d offset %6.1f Hz%s' % (
        fmt, 1 << repetitions, candidate, delay, offset_hz, '' if correction else ' uncorrected')
    check(report['detected'] == 1 and report['timing'] == delay and abs(error) <= PHASE_TOLERANCE,
          '%s: timing %d, phase %d (expected %.1f)' % (label, report['timing'], report['phase'], want))

    # floating-point peak: every group pair adds 4 antennas x (5 A L)^2 / 2^(18 + min(log2 Nrep, 3)),
    # where L is the loss of summing 320 samples of a tone that is offset_hz off its bin
    groups = 4 << repetitions
    span = 5 * 64
    x = math.pi * offset_hz / 240e3
    loss = 1.0 if offset_hz == 0 else abs(math.sin(span * x) / (span * math.sin(x)))
    tone = [5 * g * loss for g in ue.gains]
    per_pair = sum(t * t for t in tone) / 2.0 ** arith.correlation_shift(repetitions)
    float_peak = (groups - 1) * per_pair
    got_peak = math.sqrt(keep['details'][candidate]['peak_power'])
    check(abs(got_peak - float_peak) <= 0.05 * float_peak,
          '%s: peak magnitude %.0f against float %.0f' % (label, got_peak, float_peak))
    return reports


# detection against noise only
def check_empty_candidates(reports, busy, label):
    quiet = [r for r in reports if r['candidate'] not in busy]
    check(all(not r['detected'] for r in quiet),
          '%s: %d candidates without a UE below threshold (largest power field %d)'
          % (label, len(quiet), max(r['power'] for r in quiet)))


# a weak noiseless UE at 8 and at 128 repetitions: the product shift stops at 21, so the higher count
# keeps the rounding of the lower one and reads the same timing and phase
WEAK_PHASE_BOUND = 41


def check_weak():
    ue = UE.random(random.Random(27), 4, 570, 10, 85.0, spread=0.0)
    for repetitions in (3, 7):
        config = Config(enable=1, format=0, period=7, repetitions=repetitions, subcarriers=0, offset=0,
                        cell_id=356, threshold=3)
        reports, _ = run_occasion(config, [ue], 0, 1)
        report = reports[4]
        error = phase_error(report['phase'], round(expected_phase(config, 85.0)) % 4096)
        check(report['detected'] and report['timing'] == 10 and abs(error) <= WEAK_PHASE_BOUND,
              'weak UE (amplitude 570), Nrep %d: timing %d, phase error %d, power field %d'
              % (1 << repetitions, report['timing'], error, report['power']))


def main():
    check_hop_pattern()
    for fmt in (0, 1):
        for delay, offset_hz, candidate in ((0, 0.0, 5), (3, 120.0, 17), (11, -200.0, 30), (16, 75.5, 47)):
            reports = check_ue(fmt, 0, delay, offset_hz, candidate)
        check_empty_candidates(reports, {47}, 'format %d' % fmt)
    check_ue(0, 0, 7, 150.0, 12, correction=False)
    check_ue(0, 1, 9, -90.0, 40)
    check_ue(0, 2, 13, 260.0, 22)
    check_ue(1, 1, 40, 60.0, 3)
    check_ue(1, 2, 63, -250.0, 26)

    # two UEs at once, each at its own timing
    config = Config(enable=1, format=1, repetitions=0, subcarriers=3, offset=0, cell_id=77, threshold=4)
    rng = random.Random(5)
    ues = [UE.random(rng, 4, 2000, 20, 100.0), UE.random(rng, 33, 1500, 5, -50.0)]
    reports, _ = run_occasion(config, ues, 200, 6)
    for ue in ues:
        report = reports[ue.candidate]
        error = phase_error(report['phase'], round(expected_phase(config, ue.frequency_offset)) % 4096)
        check(report['detected'] and report['timing'] == ue.delay and abs(error) <= PHASE_TOLERANCE,
              'two UEs: candidate %d timing %d phase error %d' % (ue.candidate, report['timing'], error))
    check_empty_candidates(reports, {4, 33}, 'two UEs')

    # 128 repetitions: the pair of groups across the 40 ms pause is left out
    if '--quick' not in sys.argv:
        check_weak()
        config = Config(enable=1, format=0, repetitions=7, subcarriers=0, offset=12, cell_id=308, threshold=4)
        ue = UE.random(random.Random(9), 7, 1500, 5, 110.0)
        reports, _ = run_occasion(config, [ue], 0, 10)
        report = reports[7]
        error = phase_error(report['phase'], round(expected_phase(config, 110.0)) % 4096)
        check(report['detected'] and report['timing'] == 5 and abs(error) <= PHASE_TOLERANCE,
              'format 0 Nrep 128 with the 40 ms pause: timing %d phase error %d' % (report['timing'], error))
        # amplitude 4,500 saturates bins at 128 repetitions: the timing still holds
        ue = UE.random(random.Random(9), 7, 4500, 5, 110.0)
        reports, keep = run_occasion(config, [ue], 0, 10)
        report = reports[7]
        saturated = any(32767 in (abs(v[0]), abs(v[1])) for v in keep['bins'][7])
        check(report['detected'] and report['timing'] == 5 and saturated,
              'format 0 Nrep 128, amplitude 4,500, bins saturated: timing %d' % report['timing'])

    print('%d failures' % len(failures))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
