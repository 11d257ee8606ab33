"""Beat-level reference model of the preamble detector, bit-exact in its reports."""

import prd_arith as arith

NUM_SLICES = 3
CANDIDATES = 48
PERIOD_FRAMES = [4, 8, 16, 24, 32, 64, 128, 256]
START_MS = [8, 16, 32, 64, 128, 256, 512, 1024]
SUBCARRIERS = [12, 24, 36, 48]
CP_SAMPLES = [16, 64]
FRAME_SAMPLES = 2400
SAMPLES_PER_MS = 240
SYMBOL_SAMPLES = 64
SYMBOLS_PER_GROUP = 5
GAP_SAMPLES = 9600
GROUPS_BEFORE_GAP = 256
GOLD_NC = 1600
POWER_FIELD_MAX = (1 << 23) - 1

OP_END = 0x00
OP_BEAT = 0x01
OP_ZEROS = 0x02
OP_SMP_RESET = 0x03
OP_CORE_RESET = 0x04
OP_READY = 0x05
OP_WAIT_REPORTS = 0x06

# The model works on smp_clk cycles of the event stream, not on the RTL's clk
# cycles. It only accepts an event list in which every outcome that depends on
# the RTL's internal timing is settled by these margins, and raises
# AmbiguousStimulus otherwise.
SYMBOL_END_SPACING = 79         # 256 clk cycles after a symbol's last sample
BEAT_SPACING = 5                # 16 clk cycles between any two beats of one carrier
BUS_BEAT_SPACING = 2            # keeps the ingress FIFO from filling
DRAIN_MARGIN = 3000             # an occasion's reports are out this long after its last beat with rpt_ready high
ESTIMATOR_SETTLE = 200          # a disable closer than this after the last beat is ambiguous
RESET_MARGIN = 20               # no accepted beat this close to either side of a reset


class AmbiguousStimulus(Exception):
    pass


FIELDS = [
    ('enable', 0, 1),
    ('format', 1, 1),
    ('period', 2, 3),
    ('start', 5, 3),
    ('repetitions', 8, 3),
    ('subcarriers', 11, 2),
    ('offset', 13, 6),
    ('cell_id', 19, 9),
    ('sfn', 28, 10),
    ('threshold', 38, 24),
]


class Config:
    def __init__(self, **values):
        for name, _, _ in FIELDS:
            setattr(self, name, values.get(name, 0))

    @classmethod
    def from_packet(cls, data):
        return cls(**{name: (data >> low) & ((1 << width) - 1) for name, low, width in FIELDS})

    def packet(self):
        data = 0
        for name, low, width in FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            data |= value << low
        return data

    def copy(self, **changes):
        values = {name: getattr(self, name) for name, _, _ in FIELDS}
        values.update(changes)
        return Config(**values)

    @property
    def period_frames(self):
        return PERIOD_FRAMES[self.period]

    @property
    def period_samples(self):
        return self.period_frames * FRAME_SAMPLES

    @property
    def start_samples(self):
        return START_MS[self.start] * SAMPLES_PER_MS

    @property
    def num_repetitions(self):
        return 1 << self.repetitions

    @property
    def num_candidates(self):
        return SUBCARRIERS[self.subcarriers]

    @property
    def cp_samples(self):
        return CP_SAMPLES[self.format]

    def __repr__(self):
        return 'Config(' + ', '.join('%s=%d' % (name, getattr(self, name)) for name, _, _ in FIELDS) + ')'


# occasion layout

def group_samples(fmt):
    return CP_SAMPLES[fmt] + SYMBOLS_PER_GROUP * SYMBOL_SAMPLES


def group_base(fmt, group):
    return group * group_samples(fmt) + (group // GROUPS_BEFORE_GAP) * GAP_SAMPLES


def occasion_samples(fmt, repetitions_log2):
    groups = 4 << repetitions_log2
    return group_base(fmt, groups - 1) + group_samples(fmt)


def symbol_ends(fmt, repetitions_log2):
    """Indexes, from the occasion's first beat, of every symbol's last sample."""
    first = CP_SAMPLES[fmt] + SYMBOL_SAMPLES - 1
    return frozenset(group_base(fmt, group) + first + symbol * SYMBOL_SAMPLES
                     for group in range(4 << repetitions_log2) for symbol in range(SYMBOLS_PER_GROUP))


# hop pattern

def gold_sequence(c_init, length):
    """Pseudo-random sequence c(n), n = 0 .. length-1 (TS 36.211, section 7.2)."""
    total = GOLD_NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) & 1
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) & 1
    return [(x1[n + GOLD_NC] + x2[n + GOLD_NC]) & 1 for n in range(length)]


def hop_pattern(cell_id, groups):
    """nt[r][i] for residue r = 0..11 and group i = 0..groups-1."""
    blocks = (groups + 3) // 4
    c = gold_sequence(cell_id, 10 * blocks + 10)
    f = []
    previous = 0
    for t in range(blocks):
        word = sum(c[n] << (n - (10 * t + 1)) for n in range(10 * t + 1, 10 * t + 10))
        previous = (previous + word % 11 + 1) % 12
        f.append(previous)
    pattern = []
    for r in range(12):
        nt = [r]
        for i in range(1, groups):
            last = nt[i - 1]
            if i % 4 in (1, 3):
                nt.append(last + 1 if last % 2 == 0 else last - 1)
            elif i % 4 == 2:
                nt.append(last + 6 if last < 6 else last - 6)
            else:
                nt.append((nt[0] + f[i // 4]) % 12)
        pattern.append(nt)
    return pattern


def candidate_tone(offset, candidate, nt_value):
    sc = offset + 12 * (candidate // 12) + nt_value
    if sc >= 96:
        sc -= 96
    elif sc >= 48:
        sc -= 48
    return sc


def fft_bin(subcarrier):
    return (subcarrier - 24) % 64


# word packing

def to_signed16(value):
    value &= 0xffff
    return value - 0x10000 if value & 0x8000 else value


def beat_antennas(data):
    words = []
    for antenna in range(4):
        word = (data >> (32 * antenna)) & 0xffffffff
        words.append((to_signed16(word), to_signed16(word >> 16)))
    return tuple(words)


def pack_report(carrier, candidate, detected, timing, phase, skipped, lost, power_field, sfn):
    return ((carrier << 62) | (candidate << 56) | (int(detected) << 55) | (timing << 49) | (phase << 37)
            | (skipped << 34) | (lost << 31) | (power_field << 8) | (sfn & 0xff))


def unpack_report(word):
    return {
        'carrier': (word >> 62) & 3,
        'candidate': (word >> 56) & 63,
        'detected': (word >> 55) & 1,
        'timing': (word >> 49) & 63,
        'phase': (word >> 37) & 4095,
        'skipped': (word >> 34) & 7,
        'lost': (word >> 31) & 7,
        'power': (word >> 8) & POWER_FIELD_MAX,
        'sfn': word & 0xff,
    }


# occasion processing

def process_occasion(params, samples, carrier, skipped, sfn, format0_correction=True, keep=None):
    """Reports of one occasion from its beats (antenna tuples, CP and gap included)."""
    fmt = params.format
    cp = params.cp_samples
    repetitions_log2 = params.repetitions
    groups = 4 << repetitions_log2
    pattern = hop_pattern(params.cell_id, groups)
    tones = [[[(0, 0)] * 4 for _ in range(CANDIDATES)] for _ in range(2)]
    bins = [[(0, 0)] * 24 for _ in range(CANDIDATES)]

    # symbols and tone sums
    for group in range(groups):
        half = group % 2
        base = group_base(fmt, group) + cp
        for symbol in range(SYMBOLS_PER_GROUP):
            first = base + symbol * SYMBOL_SAMPLES
            block = samples[first:first + SYMBOL_SAMPLES]
            for antenna in range(4):
                spectrum = arith.fft64_bins([beat[antenna] for beat in block])
                for n in range(CANDIDATES):
                    tone = arith.tone_scale(spectrum[fft_bin(n)])
                    if symbol:
                        tone = arith.add_saturate16(tones[half][n][antenna], tone)
                    tones[half][n][antenna] = tone

        # correlation pass, skipped across a gap
        if group == 0 or group % GROUPS_BEFORE_GAP == 0:
            continue
        for candidate in range(CANDIDATES):
            nt = pattern[candidate % 12]
            previous_sc = candidate_tone(params.offset, candidate, nt[group - 1])
            current_sc = candidate_tone(params.offset, candidate, nt[group])
            previous = tones[(group - 1) % 2][previous_sc]
            current = tones[half][current_sc]
            value = arith.correlate(previous, current, repetitions_log2)
            distance = nt[group] - nt[group - 1]
            bins[candidate][distance + 12] = arith.add_saturate16(bins[candidate][distance + 12], value)

    # estimator
    reports = []
    details = []
    for candidate in range(params.num_candidates):
        x = [(0, 0)] * 64
        for n in range(12):
            x[n] = bins[candidate][n + 12]
        for n in range(52, 64):
            x[n] = bins[candidate][n - 52]
        spectrum = arith.fft64_bins(x)
        peak_k = 0
        peak_power = arith.power(spectrum[0])
        for k in range(1, 64):
            p = arith.power(spectrum[k])
            if p > peak_power:
                peak_k = k
                peak_power = p
        raw_phase = arith.cordic_phase(spectrum[peak_k])
        phase = raw_phase
        if fmt == 0 and format0_correction:
            phase = (raw_phase + arith.PHASE_FORMAT0_CORRECTION) % 4096
        timing = (64 - peak_k) % 64
        detected = peak_power >= (params.threshold << 16)
        power_field = min(peak_power >> 16, POWER_FIELD_MAX)
        reports.append(pack_report(carrier, candidate, detected, timing, phase, skipped, 0, power_field, sfn))
        details.append({'peak_power': peak_power, 'peak_k': peak_k, 'raw_phase': raw_phase,
                        'peak': spectrum[peak_k]})
    if keep is not None:
        keep['bins'] = bins
        keep['details'] = details
    return reports


# slices

class Occasion:
    def __init__(self, params, start_time, start_beat, start_sample, sfn, skipped):
        self.params = params
        self.start_time = start_time
        self.start_beat = start_beat
        self.start_sample = start_sample
        self.sfn = sfn
        self.skipped = skipped
        self.length = occasion_samples(params.format, params.repetitions)
        self.symbol_ends = symbol_ends(params.format, params.repetitions)
        self.samples = []
        self.last_time = None
        self.last_beat = None
        self.delivered = False
        self.reports = []


class Slice:
    def __init__(self, index, model):
        self.index = index
        self.model = model
        self.reset_core()

    def reset_core(self):
        self.config = Config()
        self.frame_valid = False
        self.pending_sfn = None
        self.sfn = 0
        self.period_sample = 0
        self.skip_count = 0
        self.collecting = None
        self.previous = None
        self.sample_count = 0

    def reset_sample(self, time):
        if self.pending_sfn is not None:
            raise AmbiguousStimulus('carrier %d: sample reset between a packet and its frame beat' % self.index)
        self.abandon('sample reset')
        self.frame_valid = False

    def abandon(self, reason):
        if self.collecting is not None:
            # an abandoned occasion is not reported, so its skipped starts count towards the next one
            self.skip_count = min(7, self.skip_count + self.collecting.skipped)
            self.model.abandoned.append((self.index, self.collecting.start_beat, reason))
            self.collecting = None

    def packet(self, config, time):
        previous = self.previous
        if not config.enable and previous is not None and not previous.delivered:
            if 0 <= time - previous.last_time < ESTIMATOR_SETTLE:
                raise AmbiguousStimulus('carrier %d: disable right after an occasion\'s last beat' % self.index)
        self.config = config
        self.frame_valid = False
        self.pending_sfn = config.sfn
        if not config.enable:
            self.abandon('disable')

    def busy(self, time):
        if self.collecting is not None:
            return True
        previous = self.previous
        if previous is None or previous.delivered:
            return False
        state = self.model.report_state(previous, time)
        if state is None:
            raise AmbiguousStimulus('carrier %d: start at smp cycle %d may or may not find the previous '
                                    'occasion delivered' % (self.index, time))
        return not state

    def sample(self, frame, data, time, beat):
        config = self.config
        self.sample_count += 1
        if frame:
            if self.pending_sfn is not None:
                self.sfn = self.pending_sfn
                self.pending_sfn = None
                self.frame_valid = True
            else:
                self.sfn = (self.sfn + 1) % 1024
            self.period_sample = (self.sfn % config.period_frames) * FRAME_SAMPLES
        else:
            self.period_sample += 1
        start_here = (self.frame_valid and config.enable and config.start_samples < config.period_samples
                      and self.period_sample == config.start_samples)

        occasion = self.collecting
        if occasion is not None:
            if start_here:
                self.skip_count = min(7, self.skip_count + 1)
                self.model.skips.append((self.index, beat))
        elif start_here:
            if self.busy(time):
                self.skip_count = min(7, self.skip_count + 1)
                self.model.skips.append((self.index, beat))
            else:
                occasion = Occasion(config.copy(), time, beat, self.sample_count - 1, self.sfn, self.skip_count)
                self.skip_count = 0
                self.collecting = occasion
        if occasion is None:
            return False

        occasion.samples.append(beat_antennas(data))
        symbol_end = len(occasion.samples) - 1 in occasion.symbol_ends
        if len(occasion.samples) == occasion.length:
            occasion.last_time = time
            occasion.last_beat = beat
            occasion.reports = process_occasion(occasion.params, occasion.samples, self.index,
                                                occasion.skipped, occasion.sfn)
            occasion.samples = None
            self.collecting = None
            self.previous = occasion
            self.model.concluded(occasion, self.index)
        return symbol_end


class Result:
    def __init__(self):
        self.reports = {c: [] for c in range(NUM_SLICES)}
        self.occasions = []      # (carrier, Occasion)
        self.beats = 0
        self.time = 0
        self.events = 0

    def report_words(self):
        """Report words in occasion order (each carrier's own order kept)."""
        return [word for _, occasion in self.occasions for word in occasion.reports]

    def occasion_words(self):
        return [(carrier << 62) | (occasion.last_beat << 32) | occasion.params.num_candidates
                for carrier, occasion in self.occasions]


class Model:
    def __init__(self):
        self.slices = [Slice(index, self) for index in range(NUM_SLICES)]
        self.ready = []          # (time, value)
        self.time = 0
        self.beat = 0
        self.last_bus = None
        self.last_carrier_beat = {}
        self.after_symbol_end = set()
        self.reset_end = None
        self.result = Result()
        self.abandoned = []
        self.skips = []
        self.reports_total = 0

    # rpt_ready timeline

    def ready_at(self, time):
        value = None
        for when, level in self.ready:
            if when <= time:
                value = level
        return value

    def ready_changes(self, begin, end):
        return [(when, level) for when, level in self.ready if begin < when <= end]

    def report_state(self, occasion, time):
        """True if the occasion's reports are surely all delivered at time, False if surely not, None if unsure."""
        if occasion.delivered:
            return True
        begin = occasion.last_time
        level = self.ready_at(begin)
        changes = self.ready_changes(begin, time)
        if level is None:
            raise AmbiguousStimulus('rpt_ready not set before an occasion ends')
        if level == 0 and not changes:
            return False
        rises = [when for when, value in changes if value == 1]
        falls = [when for when, value in changes if value == 0]
        last_rise = rises[-1] if rises else begin
        if self.ready_at(time) == 1 and not [when for when in falls if when > last_rise]:
            if time - max(begin, last_rise) >= DRAIN_MARGIN:
                return True
        return None

    def concluded(self, occasion, carrier):
        self.result.occasions.append((carrier, occasion))
        self.result.reports[carrier].extend(occasion.reports)
        self.reports_total += len(occasion.reports)
        occasion.total_after = self.reports_total

    # bus

    def bus_beat(self, carrier, cfg, frame, data, dropped):
        time = self.time
        beat = self.beat
        self.beat += 1
        self.time += 1
        if self.last_bus is not None and time - self.last_bus < BUS_BEAT_SPACING:
            raise AmbiguousStimulus('beat %d: bus beats closer than %d cycles' % (beat, BUS_BEAT_SPACING))
        self.last_bus = time
        if dropped:
            return
        if self.reset_end is not None and time - self.reset_end < RESET_MARGIN:
            raise AmbiguousStimulus('beat %d: accepted beat too close after a reset' % beat)
        last = self.last_carrier_beat.get(carrier)
        self.last_carrier_beat[carrier] = time
        if carrier in self.after_symbol_end:
            self.after_symbol_end.discard(carrier)
            if time - last < SYMBOL_END_SPACING:
                raise AmbiguousStimulus('beat %d: carrier %d beat closer than %d cycles after a symbol\'s '
                                        'last sample' % (beat, carrier, SYMBOL_END_SPACING))
        if last is not None and time - last < BEAT_SPACING:
            raise AmbiguousStimulus('beat %d: carrier %d beats closer than %d cycles' % (beat, carrier, BEAT_SPACING))
        if carrier >= NUM_SLICES:
            return
        slice_ = self.slices[carrier]
        if cfg:
            slice_.packet(Config.from_packet(data), time)
            return
        if not slice_.config.enable:
            return
        if slice_.sample(frame, data, time, beat):
            self.after_symbol_end.add(carrier)

    def check_quiet_before_reset(self, time):
        if self.last_bus is not None and time - self.last_bus < RESET_MARGIN:
            raise AmbiguousStimulus('smp cycle %d: reset too close after a beat' % time)

    def sample_reset(self, length):
        self.check_quiet_before_reset(self.time)
        for slice_ in self.slices:
            slice_.reset_sample(self.time)
        self.time += length
        self.reset_end = self.time

    def core_reset(self, length):
        self.check_quiet_before_reset(self.time)
        for slice_ in self.slices:
            previous = slice_.previous
            if previous is not None and not previous.delivered:
                if not self.report_state(previous, self.time):
                    raise AmbiguousStimulus('carrier %d: core reset before all reports are out' % slice_.index)
                previous.delivered = True
            slice_.abandon('core reset')
            slice_.reset_core()
        self.time += length
        self.reset_end = self.time

    def wait_reports(self, count):
        if self.ready_at(self.time) != 1:
            raise AmbiguousStimulus('wait for reports with rpt_ready low')
        if count > self.reports_total:
            raise AmbiguousStimulus('wait for more reports than the model expects')
        for _, occasion in self.result.occasions:
            if occasion.total_after <= count:
                occasion.delivered = True

    def run(self, events):
        for opcode, gap, flags, data in events:
            self.result.events += 1
            if opcode != OP_ZEROS:
                self.time += gap
            if opcode == OP_BEAT:
                self.bus_beat(flags & 3, (flags >> 2) & 1, (flags >> 3) & 1, data, (flags >> 4) & 1)
            elif opcode == OP_ZEROS:
                count = data & 0xffffffff
                mask = (data >> 32) & 0xf
                for repeat in range(count):
                    for carrier in range(4):
                        if mask & (1 << carrier):
                            self.time += gap
                            self.bus_beat(carrier, 0, 0, 0, 0)
            elif opcode == OP_SMP_RESET:
                self.sample_reset(data & 0xffff)
            elif opcode == OP_CORE_RESET:
                self.core_reset(data & 0xffff)
            elif opcode == OP_READY:
                if self.ready_at(self.time) != data & 1:
                    self.ready.append((self.time, data & 1))
            elif opcode == OP_WAIT_REPORTS:
                self.wait_reports(data & 0xffffffff)
            elif opcode == OP_END:
                break
            else:
                raise ValueError('unknown opcode %#x' % opcode)
        else:
            raise ValueError('event list without END')
        for slice_ in self.slices:
            if slice_.collecting is not None:
                self.abandoned.append((slice_.index, slice_.collecting.start_beat, 'end of stimulus'))
        self.result.beats = self.beat
        self.result.time = self.time
        self.result.abandoned = self.abandoned
        self.result.skips = self.skips
        return self.result


def run(events):
    return Model().run(events)


# event files

def parse_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if not line:
                continue
            value = int(line, 16)
            events.append(((value >> 152) & 0xff, (value >> 136) & 0xffff, (value >> 128) & 0xff,
                           value & ((1 << 128) - 1)))
    return events


if __name__ == '__main__':
    import sys
    result = run(parse_events(sys.argv[1]))
    for carrier, occasion in result.occasions:
        print('carrier %d occasion at beat %d, last beat %d, %d reports'
              % (carrier, occasion.start_beat, occasion.last_beat, len(occasion.reports)))
        for word in occasion.reports:
            print('  %016x' % word)
