#!/usr/bin/env python3
"""Stimulus and expected events for tb_slice_timing, from the frame, start and occasion rules."""

import sys

OP_BEAT, OP_CFG, OP_BUSY, OP_DOWN = 1, 2, 3, 4
PERIOD_FRAMES = [4, 8, 16, 24, 32, 64, 128, 256]
START_MS = [8, 16, 32, 64, 128, 256, 512, 1024]


def scenario():
    ops = []

    def cfg(enable, fmt, period, start, reps, sfn):
        ops.append((OP_CFG, enable | fmt << 1 | period << 2 | start << 5 | reps << 8 | sfn << 11))

    def beats(count, frame_every=2400, phase=0):
        for n in range(count):
            ops.append((OP_BEAT, int((n + phase) % frame_every == 0)))

    # format 1, 4 groups, 40 ms period; SFN 3 then 4 is the first start frame
    cfg(1, 1, 0, 0, 0, 3)
    beats(300, phase=2400 - 100)
    beats(2400 * 5)
    # the next start finds the slice busy and is counted
    ops.append((OP_BUSY, 1))
    beats(2400 * 4)
    ops.append((OP_BUSY, 0))
    beats(2400 * 4)
    # 240 ms period from SFN 1020: SFN 0 is a start frame since 1024 is not a multiple of 24
    cfg(1, 0, 3, 1, 0, 1020)
    beats(2400 * 30)
    # format 0, 128 repetitions: the 40 ms gap after group 255
    cfg(1, 0, 7, 0, 7, 255)
    beats(2400 * 90 + 50)
    # disable in mid-occasion
    cfg(1, 0, 0, 0, 1, 0)
    beats(2400 * 1 + 2000)
    cfg(0, 0, 0, 0, 1, 0)
    beats(2400 * 5)
    # sample reset clears the frame number until the next packet
    cfg(1, 0, 0, 0, 0, 7)
    beats(2400 * 2)
    ops.append((OP_DOWN, 0))
    beats(2400 * 8)
    cfg(1, 0, 0, 2, 0, 0)
    beats(2400 * 5)
    return ops


def expected(ops):
    events = []
    cfg = dict(enable=0, fmt=0, period=0, start=0, reps=0, sfn=0)
    pending = False
    frame_valid = False
    sfn = 0
    period_sample = 0
    collecting = False
    busy = False
    skip = 0
    beat = -1
    occasion = None
    for op, data in ops:
        if op == OP_CFG:
            cfg = dict(enable=data & 1, fmt=data >> 1 & 1, period=data >> 2 & 7, start=data >> 5 & 7,
                       reps=data >> 8 & 7, sfn=data >> 11 & 1023)
            pending = True
            frame_valid = False
            if collecting and not cfg['enable']:
                collecting = False
            continue
        if op == OP_BUSY:
            busy = bool(data)
            continue
        if op == OP_DOWN:
            pending = False
            frame_valid = False
            collecting = False
            continue
        beat += 1
        lost = (beat // 1000) % 16
        if data:
            if pending:
                sfn = cfg['sfn']
                frame_valid = True
            else:
                sfn = (sfn + 1) % 1024
            pending = False
            period_sample = (sfn % PERIOD_FRAMES[cfg['period']]) * 2400
        else:
            period_sample += 1
        was_collecting = collecting
        if collecting:
            o = occasion
            cp = 64 if o['fmt'] else 16
            if o['phase'] == 'cp':
                o['count'] += 1
                if o['count'] == cp:
                    o['phase'], o['count'] = 'symbol', 0
            elif o['phase'] == 'symbol':
                for a in range(4):
                    events.append('W %d %d %d' % (beat, a, a * 64 + o['count']))
                o['count'] += 1
                if o['count'] == 64:
                    events.append('D %d %d %d' % (o['symbol'], o['group'], beat))
                    o['count'] = 0
                    o['symbol'] += 1
                    if o['symbol'] == 5:
                        o['symbol'] = 0
                        if o['group'] == 4 * (1 << o['reps']) - 1:
                            difference = (lost - o['lost']) % 16
                            events.append('E %d %d' % (beat, min(7, difference)))
                            collecting = False
                        else:
                            o['group'] += 1
                            if o['reps'] >= 6 and o['group'] % 256 == 0:
                                o['phase'] = 'gap'
                            else:
                                o['phase'] = 'cp'
            else:
                o['count'] += 1
                if o['count'] == 9600:
                    o['phase'], o['count'] = 'cp', 0
        start_samples = START_MS[cfg['start']] * 240
        hit = (frame_valid and cfg['enable'] and period_sample == start_samples
               and start_samples < PERIOD_FRAMES[cfg['period']] * 2400)
        if hit:
            if was_collecting or busy:
                skip = min(7, skip + 1)
            else:
                events.append('S %d %d %d' % (beat, skip, sfn % 256))
                skip = 0
                collecting = True
                occasion = dict(fmt=cfg['fmt'], reps=cfg['reps'], phase='cp', count=1, symbol=0,
                                group=0, lost=lost)
    return events


if __name__ == '__main__':
    ops = scenario()
    if sys.argv[1] == 'make':
        with open(sys.argv[2], 'w') as out:
            for op, data in ops:
                out.write('%016x\n' % (op << 60 | data))
            out.write('%016x\n' % 0)
    else:
        want = expected(ops)
        got = [line.strip() for line in open(sys.argv[2]) if line[:2] in ('W ', 'D ', 'S ', 'E ')]
        errors = [line for line in open(sys.argv[2]) if line.startswith('ERROR')]
        for line in errors[:5]:
            print(line.strip())
        for index, (g, w) in enumerate(zip(got, want)):
            if g != w:
                print('event %d: got "%s" want "%s"' % (index, g, w))
                errors.append(g)
                break
        if len(got) != len(want):
            print('%d events, %d expected' % (len(got), len(want)))
            errors.append('count')
        kinds = {k: sum(1 for w in want if w[0] == k) for k in 'WDSE'}
        print('slice_timing: %s, events %s' % ('FAIL' if errors else 'pass', kinds))
        sys.exit(1 if errors else 0)
