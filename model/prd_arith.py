"""Fixed-point arithmetic of Symira-PRD, bit-exact with the RTL."""

import math

FFT_N = 64
TWIDDLE_BITS = 14
CORDIC_ITERATIONS = 14
CORDIC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
PHASE_FORMAT0_CORRECTION = 2560


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# twiddle W64^m = exp(-j 2 pi m / 64), Q1.14
TWIDDLE = [(round_half_away(math.cos(2 * math.pi * m / 64) * 16384),
            round_half_away(-math.sin(2 * math.pi * m / 64) * 16384)) for m in range(64)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Add half an LSB of the result, then shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def twiddle_multiply(sample, m):
    re, im = sample
    w_re, w_im = TWIDDLE[m % 64]
    out_re = (re * w_re - im * w_im + (1 << (TWIDDLE_BITS - 1))) >> TWIDDLE_BITS
    out_im = (re * w_im + im * w_re + (1 << (TWIDDLE_BITS - 1))) >> TWIDDLE_BITS
    return (out_re, out_im)


def _radix22_stage(block, twiddle_step, last):
    """One radix-2^2 stage pair on a block of length L = len(block).

    Returns the block in stream order 32q0+16q1+n for L = 64 (scaled to L).
    """
    length = len(block)
    half = length // 2
    quarter = length // 4
    # BF2I: stride L/2
    first = [None] * length
    for n in range(half):
        a = block[n]
        b = block[n + half]
        first[n] = (a[0] + b[0], a[1] + b[1])
        first[n + half] = (a[0] - b[0], a[1] - b[1])
    # BF2II: stride L/4, the upper half takes -j on its second operand
    second = [None] * length
    for q0 in range(2):
        base = q0 * half
        for n in range(quarter):
            a = first[base + n]
            b = first[base + n + quarter]
            if q0 == 1:
                b = (b[1], -b[0])
            second[base + n] = (a[0] + b[0], a[1] + b[1])
            second[base + n + quarter] = (a[0] - b[0], a[1] - b[1])
    if last:
        return second
    # twiddle W_L^(n * q), q = q0 + 2 q1, with W_L = W64^(64/L)
    out = [None] * length
    for q0 in range(2):
        for q1 in range(2):
            q = q0 + 2 * q1
            for n in range(quarter):
                index = q0 * half + q1 * quarter + n
                out[index] = twiddle_multiply(second[index], n * q * twiddle_step)
    return out


def fft64(samples):
    """64-point radix-2^2 DIF FFT, no scaling, output in bit-reversed order.

    samples: 64 (re, im) integer pairs, 16-bit signed.
    Returns 64 (re, im) pairs in stream order t; the bin of stream index t
    is bitreverse6(t). Widths: 17, 18, twiddle 19, 20, 21, twiddle 22, 23, 24.
    """
    assert len(samples) == 64
    stream = list(samples)
    # stage pair 1: one block of 64
    stream = _radix22_stage(stream, 1, False)
    # stage pair 2: four blocks of 16
    stream = sum((_radix22_stage(stream[16 * b:16 * b + 16], 4, False) for b in range(4)), [])
    # stage pair 3: sixteen blocks of 4
    stream = sum((_radix22_stage(stream[4 * b:4 * b + 4], 16, True) for b in range(16)), [])
    return stream


def bit_reverse6(value):
    return int('{:06b}'.format(value)[::-1], 2)


def fft64_bins(samples):
    """fft64 reordered into natural bin order."""
    stream = fft64(samples)
    bins = [None] * 64
    for t, value in enumerate(stream):
        bins[bit_reverse6(t)] = value
    return bins


def tone_scale(value):
    """FFT output (24 bits) to a 16-bit tone: round, shift by 6, saturate."""
    return (saturate(round_shift(value[0], 6), 16), saturate(round_shift(value[1], 6), 16))


def add_saturate16(a, b):
    return (saturate(a[0] + b[0], 16), saturate(a[1] + b[1], 16))


def correlation_shift(repetitions_log2):
    """Product shift: 18 + log2 Nrep up to 8 repetitions, and 21 from there on."""
    return 18 + min(repetitions_log2, 3)


def correlate(previous, current, repetitions_log2):
    """Sum over antennas of conj(previous) x current, scaled into a 16-bit bin value."""
    total_re = 0
    total_im = 0
    for p, q in zip(previous, current):
        total_re += p[0] * q[0] + p[1] * q[1]
        total_im += p[0] * q[1] - p[1] * q[0]
    shift = correlation_shift(repetitions_log2)
    return (saturate(round_shift(total_re, shift), 16), saturate(round_shift(total_im, shift), 16))


def power(value):
    return value[0] * value[0] + value[1] * value[1]


def cordic_phase(value):
    """Phase of (re, im) in units of 1/4096 turn, vectoring CORDIC."""
    x, y = value
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
    return ((z + 8) >> 4) & 4095


if __name__ == '__main__':
    import cmath
    import random
    rng = random.Random(1)
    worst = 0.0
    for trial in range(200):
        x = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]
        got = fft64_bins(x)
        for k in range(64):
            ref = sum(complex(*x[n]) * cmath.exp(-2j * math.pi * n * k / 64) for n in range(64))
            worst = max(worst, abs(ref - complex(*got[k])))
            assert abs(got[k][0]) < (1 << 23) and abs(got[k][1]) < (1 << 23)
    print('fft64 worst error', worst)
    for angle in range(0, 4096, 7):
        v = (int(1e6 * math.cos(2 * math.pi * angle / 4096)), int(1e6 * math.sin(2 * math.pi * angle / 4096)))
        got = cordic_phase(v)
        err = (got - angle + 2048) % 4096 - 2048
        assert abs(err) <= 1, (angle, got)
    print('cordic ok')
