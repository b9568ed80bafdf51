#!/usr/bin/env python3
# Top-level testbench cases

import copy
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import ascan_model as model  # noqa: E402

CASES = os.path.join(ROOT, 'tests', 'cases')
COMMAND = 'python3 tests/gen_cases.py'

PAIRS = 512
LIBRARY_LINES = 128

# Starts are 1,088 core periods apart, rounded to the nearest cam cycle. The bench derives the
# full-rate spacing from its core period, and the generator counts with the grade of each run.
START_CORE_PERIODS = 1088
CAM_PERIOD_PS = 16666
CORE_PERIOD_PS = 8333
GRADE125_PERIOD_PS = 8000


def full_rate(core_period_ps):
    return (2 * START_CORE_PERIODS * core_period_ps + CAM_PERIOD_PS) // (2 * CAM_PERIOD_PS)


# memory depths of tb/ascan_tb.sv
STIM_DEPTH = 16384
ENTRY_DEPTH = 256
SLOT_DEPTH = 256

# stimulus operations, decoded by the bench
OP_END = 0
OP_WORD = 1
OP_IDLE = 2
OP_FRAME = 3
OP_LINE = 4
OP_CAM_RESET = 5
OP_CORE_RESET = 6
OP_READY = 7
OP_DROPS = 8
OP_START = 9
OP_STALL = 10

# start options: the spacing is the full rate plus a signed offset, and the bench reports the
# bin_ready low total before the start, or fails it over the allowed total
START_FULL_RATE = 1 << 23
START_REPORT = 1 << 31
START_CHECK = 1 << 30

# word option: cam_frame_valid rises with the word
WORD_FRAME_HIGH = 3

# line option: cam_frame_valid rises with the first pair
LINE_FRAME_RISE = 1 << 23

# line entry flags
MAY_DROP = 1
MUST_DROP = 2
STEADY = 4
TIMED = 8
HAS_ALT = 16
OUTCOME = 32
GROUP_SHIFT = 48

# bin_ready modes
READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2
READY_ALTERNATE = 3
READY_SPARSE = 4
READY_TAIL = 5
READY_PULSES = 6

# bin_ready option: core cycles to wait before the mode starts, in bits [23:8]
READY_DELAY_SHIFT = 8

# reset options
KEEP_LEVELS = 1 << 31
BYPASS = 1 << 31
TIMED_START = 1 << 30

# bin_ready stalls behind the last lines of a frame, in core cycles from the last line's start
TAIL_STALL_DELAY = 400
TAIL_STALL_KEPT = 64
TAIL_STALL_DROPPED = 300

# The interface allows bin_ready low for 64 core cycles in total over the 2,176 before a start.
STALL_WINDOW = 2 * START_CORE_PERIODS
STALL_ALLOWED = 64

# Scheduled stalls keep this many core cycles clear of both ends of that window.
STALL_MARGIN = 3

# Resets pass a three-stage synchronizer in functional mode, so hold each for four cycles or more.
MIN_RESET_CYCLES = 4

NO_SLOT = 0xffff
NO_TAG = 0xffff
END_ENTRY = (1 << 64) - 1

# clipped library lines that share a pixel just under full scale (4089, then 4095 at pixel 407)
RAIL_SEED = 34
RAIL_RAISE = 11
RAIL_PIXEL = 407

# x(n) of the spectrometer, in pixels
REMAP = (4.0, 0.97, 2.0e-5, 1.0e-9)
DISPERSION = (3.0, -1.2)
DARK_PIXELS = 6


# spectra
def wavenumbers(coefficients):
    # invert x(n) so that pixel i sits at resampled index k(i)
    c0, c1, c2, c3 = coefficients
    result = []
    for pixel in range(2 * PAIRS):
        n = float(pixel)
        for _ in range(30):
            f = c0 + c1 * n + c2 * n * n + c3 * n ** 3 - pixel
            n -= f / (c1 + 2 * c2 * n + 3 * c3 * n * n)
        result.append(n)
    return result


def make_library(seed=1):
    rng = random.Random(seed)
    k = wavenumbers(REMAP)
    a2, a3 = DISPERSION
    library = []
    for index in range(LIBRARY_LINES):
        # slow drift of source power, offset and sample position
        power = 1700.0 * (1 + 0.06 * math.sin(2 * math.pi * index / 97))
        offset = 180.0 + 25.0 * math.sin(2 * math.pi * index / 61)
        centre = 520.0 + 12.0 * math.sin(2 * math.pi * index / 43)
        motion = 3.0 * math.sin(2 * math.pi * index / 37)
        reflectors = [(38.0 + motion, 0.3), (121.5 + motion, 0.12), (260.25 + motion, 0.04), (407.0, 0.012)]

        # a specular line every so often drives the camera into clipping
        if index % 23 == 11:
            power *= 1.9
            reflectors.append((74.0 + motion, 0.7))

        pixels = []
        for pixel in range(2 * PAIRS):
            # masked pixels at the sensor edge read near zero
            if pixel < DARK_PIXELS:
                pixels.append(max(0, int(round(rng.gauss(2.0, 3.0)))))
                continue
            u = (k[pixel] - 512) / 512
            envelope = power * math.exp(-((pixel - centre) / 330.0) ** 2)
            phase = -(a2 * u * u + a3 * u ** 3)
            fringe = sum(a * math.cos(2 * math.pi * z * k[pixel] / 1024 + phase) for z, a in reflectors)
            value = offset + envelope * (1 + fringe) + rng.gauss(0, 18.0)
            pixels.append(min(4095, max(0, int(round(value)))))
        library.append([pixels[2 * q] | pixels[2 * q + 1] << 12 for q in range(PAIRS)])
    return library


def linear_phase_table(taps):
    # two-tap linear interpolation, a second PHASE content for reloads
    bits = model.weight_bits(taps)
    one = 1 << (bits - 2)
    centre = taps // 2 - 1
    table = []
    for phase in range(64):
        late = (phase * one) // 64
        weights = [0] * taps
        weights[centre] = one - late
        weights[centre + 1] = late
        entry = 0
        for tap, weight in enumerate(weights):
            entry |= (weight & ((1 << bits) - 1)) << (tap * bits)
        table.append(entry)
    return table


def inverted_phase_table(taps):
    # the two-tap table negated at twice the gain, which reaches the lowest weight code
    bits = model.weight_bits(taps)
    mask = (1 << bits) - 1
    table = []
    for entry in linear_phase_table(taps):
        inverted = 0
        for tap, weight in enumerate(model.unpack_weights(entry, taps)):
            inverted |= (-2 * weight & mask) << (tap * bits)
        table.append(inverted)
    return table


PHASE_TABLES = {
    'sinc': model.make_phase_table,
    'linear': linear_phase_table,
    'inverted': inverted_phase_table,
}


def core_words(cubic=REMAP, zero_bins=8, mean_enable=1):
    registers = model.cubic_registers(*cubic)
    words = []
    for name in ('x0', 'd1', 'd2', 'd3'):
        words += [registers[name] & 0xffffff, (registers[name] >> 24) & 0xffffff]
    return words + [zero_bins, mean_enable]


class Config:
    def __init__(self, **changes):
        self.bg_step = 3
        self.cubic = REMAP
        self.zero_bins = 6
        self.mean_enable = 1
        self.dispersion = DISPERSION
        self.phase = 'sinc'
        for name, value in changes.items():
            setattr(self, name, value)


class Run:
    def __init__(self, name, library, seed, core_period_ps=CORE_PERIOD_PS):
        self.name = name
        self.library = library
        self.rng = random.Random(seed)
        self.model = model.AscanModel()
        self.core_period_ps = core_period_ps
        self.ops = []
        self.entries = []
        self.slots = []
        self.cycle = 0
        self.spacing = full_rate(core_period_ps)
        self.burst_start = -self.spacing
        self.frame = False
        self.tag = 0
        self.next_spectrum = seed * 17 % LIBRARY_LINES
        self.history = []
        self.min_drops = 0
        self.ready_low = []
        self.stall_times = []
        self.last_result = None

        # After a packet that may be dropped, the model follows the kept outcome, and copies follow
        # the dropped one and the table from before the packet, until the resent packet and RESUME.
        self.dropped_model = None
        self.before_model = None
        self.group = 0
        self.groups = 0

    # stimulus
    def emit(self, op, a=0, b=0, cycles=0):
        self.ops.append(op << 56 | (a & 0xffffff) << 32 | (b & 0xffffffff))
        self.cycle += cycles

    def idle(self, cycles):
        if cycles > 0:
            self.emit(OP_IDLE, b=cycles, cycles=cycles)

    def wait_start(self, period=None, offset=0, stall_rule=0):
        # A spacing of None is the full rate, which the bench takes from its own core period.
        elapsed = self.cycle - self.burst_start
        if period is None:
            self.emit(OP_START, a=START_FULL_RATE | (offset & 0x7fffff), b=elapsed | stall_rule,
                      cycles=max(0, self.spacing + offset - elapsed))
        else:
            assert not stall_rule
            self.idle(period - elapsed)
        self.burst_start = self.cycle

    def set_frame(self, level):
        self.emit(OP_FRAME, a=level, cycles=1)
        self.frame = bool(level)
        if level:
            self.tag = 0

    def ready(self, mode, core_cycles, delay=0):
        self.emit(OP_READY, a=mode | delay << READY_DELAY_SHIFT, b=core_cycles)
        if mode != READY_HIGH:
            start = self.cycle + delay // 2
            self.ready_low.append((start, start + core_cycles // 2))

    def stall_pulses(self, count, low, spacing, delay=0):
        assert 0 < low < spacing < 1 << 16 and 0 < count < 1 << 8
        self.emit(OP_READY, a=READY_PULSES | delay << READY_DELAY_SHIFT, b=spacing << 16 | count << 8 | low)
        for pulse in range(count):
            start = self.cycle + (delay + pulse * spacing) // 2
            self.ready_low.append((start, start + low // 2))
            first = self.core_time(self.cycle) + delay + pulse * spacing
            self.stall_times.append((first, first + low))

    # scheduled bin_ready stalls, in core cycles
    def core_time(self, cycle):
        return cycle * CAM_PERIOD_PS / self.core_period_ps

    def start_window(self):
        # the first and last core cycle, counted from the last start, in which a stall lies in the
        # window before the next start at the full rate
        start = self.core_time(2 * self.spacing + 1)
        return math.ceil(start - STALL_WINDOW) + STALL_MARGIN, math.floor(start) - STALL_MARGIN

    def stall(self, delay, core_cycles):
        assert 0 <= delay < 1 << 24 and core_cycles > 0
        self.emit(OP_STALL, a=delay, b=core_cycles)
        start = self.core_time(self.cycle) + delay
        assert not self.stall_times or start >= self.stall_times[-1][0]
        self.stall_times.append((start, start + core_cycles))
        self.ready_low.append((self.cycle + delay // 2, self.cycle + (delay + core_cycles) // 2))

    def stalled_before(self, cycle):
        # bin_ready low core cycles in the window before a start, whose first word comes a cycle later
        end = self.core_time(cycle + 1)
        begin = end - STALL_WINDOW
        return sum(max(0.0, min(last, end) - max(first, begin)) for first, last in self.stall_times)

    def add_slot(self, values):
        self.slots.append(values)
        return len(self.slots) - 1

    # packets
    def packet(self, words, frame_rise_at=None, period=None, offset=0, kept=True, stall_rule=0):
        # With kept False the packet finds no free half, which the case forces by its timing, and with
        # None it may or may not. A frame_rise_at of len(words) raises cam_frame_valid in the cycle
        # after the last word.
        assert not self.frame
        self.wait_start(period, offset, stall_rule)
        for index, word in enumerate(words):
            option = WORD_FRAME_HIGH if index == frame_rise_at else 0
            self.emit(OP_WORD, a=word, b=option, cycles=1)
        if frame_rise_at == len(words):
            self.set_frame(1)
        else:
            self.idle(1)
        if frame_rise_at is not None:
            self.frame = True
            self.tag = 0

        for copy_model in self.open_models():
            copy_model.packet(words, frame_rise_at)
        if kept is None:
            assert self.dropped_model is None and frame_rise_at is None
            self.before_model = self.model.fork()
            self.dropped_model = self.model.fork()
            self.dropped_model.packet_dropped()
            self.group = self.groups
            self.groups += 1
        if kept is False:
            self.model.packet_dropped()
        elif kept is None:
            self.model.packet(words)
        else:
            self.model.packet(words, frame_rise_at)

    def open_models(self):
        return [m for m in (self.dropped_model, self.before_model) if m is not None]

    def resume(self):
        self.packet(model.register_packets(model.TARGET_CAM, 1, [2])[0])
        assert not self.model.halted

        # the outcomes of a packet that may have been dropped meet again
        if self.dropped_model is not None:
            assert self.dropped_model.state() == self.model.state() == self.before_model.state()
            self.dropped_model = None
            self.before_model = None

    def configure(self, config, tables=True, period=None):
        self.packet(model.register_packets(model.TARGET_CAM, 0, [config.bg_step])[0], period=period)
        words = core_words(config.cubic, config.zero_bins, config.mean_enable)
        self.packet(model.register_packets(model.TARGET_CORE, 0, words)[0])
        if tables:
            phase = PHASE_TABLES[config.phase](model.TAPS)
            for packet in model.table_packets(model.TARGET_PHASE, phase):
                self.packet(packet)
            for packet in model.table_packets(model.TARGET_DISP, model.make_disp_table(*config.dispersion)):
                self.packet(packet)

    # lines
    def frame_start(self):
        self.set_frame(1)
        self.idle(6)

    def frame_end(self):
        self.idle(4)
        self.set_frame(0)

    def spectrum(self):
        index = self.next_spectrum
        self.next_spectrum = (index + 1) % LIBRARY_LINES
        return index

    def line(self, count=PAIRS, flags=0, cut=None, hold=False, period=None, spectrum=None, frame_rise=False,
             offset=0):
        assert self.frame != frame_rise
        if frame_rise:
            self.frame = True
            self.tag = 0
        self.wait_start(period, offset)
        index = self.spectrum() if spectrum is None else spectrum
        words = [self.library[index][q % PAIRS] for q in range(count)]
        counted = words[:cut] if cut is not None else words
        entry = {'tag': self.tag, 'flags': flags, 'slot': NO_SLOT, 'alt': NO_SLOT, 'start': self.cycle}

        # a start past the stall limit may find no free half
        if self.stalled_before(self.cycle) > STALL_ALLOWED:
            entry['flags'] |= MAY_DROP
        option = LINE_FRAME_RISE if frame_rise else 0
        self.emit(OP_LINE, a=index | option, b=count | (cut or 0) << 16 | int(hold) << 31,
                  cycles=count + (0 if hold else 1))
        self.tag += 1
        if cut is not None:
            self.frame = False

        if hold:
            # cut by a reset: never reaches the model
            entry['flags'] |= MUST_DROP
        else:
            snapshot = copy.deepcopy(self.model)
            result = self.model.line(counted)
            if result is None:
                entry['flags'] |= MUST_DROP
            else:
                entry['slot'] = self.add_slot(result['values'])
                self.history = (self.history + [(entry, snapshot, counted)])[-6:]
                self.last_result = result
            if self.dropped_model is not None:
                self.outcome_line(entry, result, counted)
        self.entries.append(entry)
        return entry

    def outcome_line(self, entry, result, counted):
        # The line runs only if the packet was kept. The table from before the packet is its
        # alternative, which tells a packet dropped without stopping the lines from a mixed table.
        assert self.dropped_model.line(counted) is None
        before = self.before_model.line(counted)
        if result is None:
            return
        assert before is not None and before['values'] != result['values']
        entry['flags'] |= OUTCOME | HAS_ALT
        entry['group'] = self.group
        entry['alt'] = self.add_slot(before['values'])

    def lines(self, count, flags=0, period=None):
        return [self.line(flags=flags, period=period) for _ in range(count)]

    def ignored_line(self, count=PAIRS):
        # A burst in a frame that was already high at the cam reset's release is not a line. Its entry
        # gets a tag that no run reaches, because the next frame starts again from tag 0.
        assert self.frame
        self.wait_start()
        entry = {'tag': NO_TAG, 'flags': MUST_DROP, 'slot': NO_SLOT, 'alt': NO_SLOT, 'start': self.cycle}
        self.emit(OP_LINE, a=self.spectrum(), b=count, cycles=count + 1)
        self.entries.append(entry)

    # resets
    def core_reset(self, core_cycles=24, window=3, bypass=False, timed=False):
        assert bypass or core_cycles >= MIN_RESET_CYCLES
        # The lines still in the core pipeline are lost, or read after the reset with default registers.
        for entry, snapshot, counted in self.history[-window:] if window else []:
            snapshot.core_reset()
            entry['flags'] |= MAY_DROP | HAS_ALT
            entry['alt'] = self.add_slot(snapshot.line(counted)['values'])
        self.history = []
        assert self.dropped_model is None
        options = (BYPASS if bypass else 0) | (TIMED_START if timed else 0)
        self.emit(OP_CORE_RESET, b=core_cycles | options)
        self.model.core_reset()

    def cam_reset(self, cam_cycles=6, keep_levels=False):
        assert cam_cycles >= MIN_RESET_CYCLES and self.dropped_model is None
        self.emit(OP_CAM_RESET, b=cam_cycles | (KEEP_LEVELS if keep_levels else 0), cycles=cam_cycles + 1)
        self.model.cam_reset()
        self.history = []
        self.burst_start = -self.spacing
        if keep_levels:
            self.tag = 0
        else:
            self.frame = False

    def probe(self):
        # BG_STEP at its default, so it is harmless whether or not the block sees it
        words = model.register_packets(model.TARGET_CAM, 0, [model.CAM_DEFAULTS['BG_STEP']])[0]
        self.packet(words, period=0)

    def mark_stall_drops(self, before=2, after=3, windows=None):
        # lines may be dropped from shortly before a bin_ready stall until the core has caught up
        for start, end in self.ready_low if windows is None else windows:
            for entry in self.entries:
                if start - before * self.spacing <= entry['start'] <= end + after * self.spacing:
                    entry['flags'] |= MAY_DROP

    def end(self):
        if self.min_drops:
            self.emit(OP_DROPS, b=self.min_drops)
        self.emit(OP_END)

    # files
    def write(self, folder=CASES):
        assert len(self.ops) <= STIM_DEPTH, (self.name, len(self.ops))
        assert len(self.entries) < ENTRY_DEPTH, (self.name, len(self.entries))
        assert len(self.slots) <= SLOT_DEPTH, (self.name, len(self.slots))
        assert not self.model.halted and self.dropped_model is None, self.name
        note = f'// Generated by {COMMAND}; do not edit.\n'
        with open(os.path.join(folder, f'{self.name}_stim.hex'), 'w') as file:
            file.write(note)
            file.write(f'// {len(self.ops)} operations, {self.cycle} cam cycles\n')
            file.writelines(f'{op:016x}\n' for op in self.ops)
        with open(os.path.join(folder, f'{self.name}_lines.hex'), 'w') as file:
            file.write(note)
            file.write('// flags, outcome group, tag, slot, alternative slot\n')
            for entry in self.entries:
                word = (entry['flags'] << 56 | entry.get('group', 0) << GROUP_SHIFT | entry['tag'] << 32
                        | entry['slot'] << 16 | entry['alt'])
                file.write(f'{word:016x}\n')
            file.write(f'{END_ENTRY:016x}\n')
        with open(os.path.join(folder, f'{self.name}_bins.hex'), 'w') as file:
            file.write(note)
            file.write('// 512 values a slot, in output order\n')
            for values in self.slots:
                file.writelines(f'{value:04x}\n' for value in values)
        kept = sum(1 for entry in self.entries if not entry['flags'] & MUST_DROP)
        print(f'{self.name}: {len(self.entries)} lines ({kept} processed), {len(self.slots)} slots, '
              f'{self.cycle} cam cycles')


# runs
def setup(run, config=None):
    run.configure(config or Config(), period=0)
    run.frame_start()


def workload(run):
    setup(run)
    for frame in range(2):
        if frame:
            run.frame_start()
        for number in range(14):
            run.line(flags=TIMED | (STEADY if number >= 2 else 0))
        run.frame_end()


def recover(run, config, tables=()):
    # resend the configuration, then RESUME
    run.configure(config, tables=False)
    for words in tables:
        run.packet(words)
    run.resume()


def dropped_packet(run, words, config, tables=(), frame_rise_at=None):
    # A dropped packet stops every line until the configuration is resent and RESUME follows.
    run.packet(words, frame_rise_at=frame_rise_at)
    assert run.model.halted
    if frame_rise_at is None:
        run.frame_start()
    else:
        run.idle(8)
    for entry in run.lines(2):
        assert entry['flags'] & MUST_DROP
    run.frame_end()
    recover(run, config, tables)
    run.frame_start()
    run.lines(2)
    run.frame_end()


def disp_quarter(dispersion, quarter=0):
    table = model.make_disp_table(*dispersion)
    first = 128 * quarter
    return model.table_packets(model.TARGET_DISP, table[first:first + 128], address=first)[0]


def frame_tail(run, stall, kept, delay=None, offset=0, dispersion=(-3.5, 1.5)):
    # The last two lines of a frame and a DISP packet, all at the full rate. The stall starts after
    # the last line's first pair, while the line before it is read, so that line's half, which the
    # packet needs, is released late.
    delay = TAIL_STALL_DELAY if delay is None else delay
    run.frame_start()
    run.lines(3)
    run.wait_start()
    run.ready(READY_LOW, stall, delay=delay)
    run.line(period=0)
    run.frame_end()
    tail_packet(run, disp_quarter(dispersion), kept, offset, stall_rule(kept))


def frame_tail_split(run, pieces, low, kept, dispersion):
    # The same frame end with the stall in equal pieces, one in each share of the 2,176 core cycles
    # ahead of the packet, which start with the line before the last.
    spacing = STALL_WINDOW // pieces
    delay = (spacing - low) // 2
    assert (pieces * low <= STALL_ALLOWED) == bool(kept)
    run.frame_start()
    run.lines(2)
    run.wait_start()
    run.stall_pulses(pieces, low, spacing, delay)
    run.line(period=0)
    run.line()
    run.frame_end()
    tail_packet(run, disp_quarter(dispersion), kept, stall_rule=stall_rule(kept))


def tail_packet(run, words, kept, offset=0, stall_rule=0):
    # With kept None the packet may be dropped, and the next frame's lines with it.
    run.packet(words, offset=offset, kept=kept, stall_rule=stall_rule)

    # the next frame shows whether the packet was applied
    run.frame_start()
    for entry in run.lines(3):
        assert bool(entry['flags'] & MUST_DROP) == (kept is False)
    run.frame_end()
    if kept:
        return
    run.packet(words)
    run.resume()
    run.frame_start()
    if kept is None:
        skip_tags(run, 3)
    run.lines(3)
    run.frame_end()


def skip_tags(run, count):
    # Short lines take the tags of a frame whose lines may all have been dropped, so that the lines
    # after them can't be taken for those.
    for _ in range(count):
        run.line(count=1)


def stall_tail(run, stalls, words, kept):
    # The last two lines of a frame and a table packet at the full rate, with bin_ready stalls given
    # as (delay, core cycles) from the start of the line before the last, which opens the window of
    # 2,176 core cycles before the packet.
    run.frame_start()
    run.lines(2)
    run.wait_start()
    for delay, core_cycles in stalls:
        run.stall(delay, core_cycles)
    run.line(period=0)
    run.line()
    run.frame_end()
    total = sum(core_cycles for _, core_cycles in stalls)
    assert (total <= STALL_ALLOWED) == bool(kept)
    tail_packet(run, words, kept, stall_rule=stall_rule(kept))


def stall_rule(kept):
    # the bench reports the stalls before a packet, and fails them over the limit where it must be kept
    return START_REPORT | (START_CHECK if kept else 0)


def table_packet(run, kind):
    # the whole PHASE table or a DISP quarter, unlike the one loaded
    if kind == 'phase':
        name = 'linear' if run.model.phase_table == PHASE_TABLES['sinc'](model.TAPS) else 'sinc'
        return model.table_packets(model.TARGET_PHASE, PHASE_TABLES[name](model.TAPS))[0]
    dispersion = (run.rng.uniform(-4.0, 4.0), run.rng.uniform(-2.0, 2.0))
    return disp_quarter(dispersion, run.rng.randrange(4))


def stall_at_end(run, core_cycles):
    first, last = run.start_window()
    return [(last - core_cycles, core_cycles)]


def stall_singles(run, count):
    first, last = run.start_window()
    return [(first + number * (last - first - 1) // (count - 1), 1) for number in range(count)]


def stall_random(run, total):
    # The total in 2 to 24 stalls of random length, at random places within a random part of the
    # window. Half of the parts end with the window, where a stall delays the packet's half most.
    rng = run.rng
    first, last = run.start_window()
    pieces = rng.randrange(2, 25)
    cuts = sorted(rng.sample(range(1, total), pieces - 1))
    lengths = [end - begin for begin, end in zip([0] + cuts, cuts + [total])]
    span = rng.randrange(total + 2 * pieces, last - first + 1)
    delay = last - span if rng.random() < 0.5 else rng.randrange(first, last - span + 1)

    # at least one cycle between stalls
    free = span - total - (pieces - 1)
    marks = sorted(rng.randrange(free + 1) for _ in range(pieces))
    gaps = [end - begin for begin, end in zip([0] + marks, marks + [free])]
    delay += gaps[0]
    stalls = []
    for length, gap in zip(lengths, gaps[1:]):
        stalls.append((delay, length))
        delay += length + 1 + gap
    assert stalls[-1][0] + stalls[-1][1] <= last
    return stalls


def stalls_within_limit(run, randoms):
    # uneven stalls of up to 64 core cycles in total before end-of-frame table packets
    stall_tail(run, stall_at_end(run, STALL_ALLOWED), table_packet(run, 'disp'), kept=True)
    stall_tail(run, stall_singles(run, STALL_ALLOWED), table_packet(run, 'phase'), kept=True)
    for number in range(randoms):
        total = STALL_ALLOWED if number % 2 == 0 else run.rng.randrange(24, STALL_ALLOWED)
        words = table_packet(run, ('phase', 'disp')[number % 2])
        stall_tail(run, stall_random(run, total), words, kept=True)


def stalls_over_limit(run, clearly):
    # past the limit the packet may be dropped, and with it the lines until RESUME
    stall_tail(run, stall_at_end(run, STALL_ALLOWED + 1), table_packet(run, 'disp'), kept=None)
    stall_tail(run, stall_singles(run, STALL_ALLOWED + 1), table_packet(run, 'phase'), kept=None)
    if clearly:
        stall_tail(run, stall_random(run, run.rng.randrange(65, 97)), table_packet(run, 'disp'), kept=None)
        stall_tail(run, stall_at_end(run, 2 * STALL_ALLOWED), table_packet(run, 'phase'), kept=None)
        stall_tail(run, stall_random(run, 400), table_packet(run, 'disp'), kept=None)
        stall_tail(run, stall_at_end(run, 300), table_packet(run, 'phase'), kept=None)


def cut_cam_packets(run, config):
    # A cam register packet cut by the rise of cam_frame_valid writes none of BG_STEP, RESEED and
    # RESUME, and every line of the frame that rises is dropped.
    step = run.model.cam['BG_STEP']
    run.packet(model.register_packets(model.TARGET_CAM, 0, [200, 3])[0], frame_rise_at=1)
    run.idle(8)
    for entry in run.lines(2):
        assert entry['flags'] & MUST_DROP
    run.frame_end()

    # RESUME alone, cut by a rise with its last word
    run.packet(model.register_packets(model.TARGET_CAM, 1, [2])[0], frame_rise_at=1)
    run.idle(8)
    for entry in run.lines(2):
        assert entry['flags'] & MUST_DROP
    run.frame_end()

    # the core registers and RESUME bring the lines back, on the old BG_STEP and without a reseed
    run.packet(model.register_packets(model.TARGET_CORE, 0, core_words(config.cubic, config.zero_bins,
                                                                       config.mean_enable))[0])
    run.resume()
    assert run.model.cam['BG_STEP'] == step
    run.frame_start()
    run.line()
    assert not run.last_result['seeded']
    run.lines(2)
    run.frame_end()

    # A rise in the cycle after the last word keeps the packet, so the first line seeds the
    # background and the next ones step it by 12.
    words = model.register_packets(model.TARGET_CAM, 0, [12, 1])[0]
    run.packet(words, frame_rise_at=len(words))
    run.line()
    assert run.last_result['seeded'] and run.model.cam['BG_STEP'] == 12
    run.lines(2)
    run.frame_end()


def packets(run):
    setup(run)
    run.lines(2)
    run.frame_end()
    configs = [Config(zero_bins=20 + 7 * number, mean_enable=number % 2, bg_step=2 + number,
                      cubic=(4.0 - number, 0.97 + 0.004 * number, 2.0e-5, 1.0e-9)) for number in range(7)]

    # length mismatches, both ways
    dropped_packet(run, [model.header(model.TARGET_CORE, 8, 2), 100, 0, 5], configs[0])
    dropped_packet(run, [model.header(model.TARGET_CORE, 8, 3), 200, 0], configs[1])

    # A cam register packet shorter than its header stops the lines too. RESUME alone restarts them,
    # and the lost BG_STEP of 60 must not have been applied.
    run.packet([model.header(model.TARGET_CAM, 0, 2), 60])
    assert run.model.halted and run.model.cam['BG_STEP'] != 60
    run.frame_start()
    for entry in run.lines(2):
        assert entry['flags'] & MUST_DROP
    run.frame_end()
    run.resume()
    run.frame_start()
    run.lines(2)
    run.frame_end()

    # RESEED while the lines are stopped. The first stopped line seeds the background, so the first
    # line after RESUME is measured against it and is not all zero.
    run.packet([model.header(model.TARGET_CAM, 0, 1), 5, 5])
    run.packet(model.register_packets(model.TARGET_CAM, 1, [1])[0])
    assert run.model.halted and run.model.seeding
    run.frame_start()
    for entry in run.lines(2):
        assert entry['flags'] & MUST_DROP
    run.frame_end()
    recover(run, configs[6])
    run.frame_start()
    run.line()
    assert not run.last_result['seeded'] and any(run.last_result['values'])
    run.line()
    run.frame_end()

    # overlong packets, whose word count matches the length field modulo 512
    dropped_packet(run, [model.header(model.TARGET_CORE, 0, 600 % 512)] + [0x5a5a5a] * 600, configs[2])
    dropped_packet(run, [model.header(model.TARGET_DISP, 0, 513 % 512)] + [0x123456] * 513, configs[3],
                   tables=[disp_quarter((1.5, -0.5))])
    dropped_packet(run, [model.header(model.TARGET_PHASE, 0, 704 % 512)] + [0x7fffff] * 704, configs[4],
                   tables=model.table_packets(model.TARGET_PHASE, linear_phase_table(model.TAPS)))

    # empty packets and addresses beyond the maps
    run.packet([model.header(model.TARGET_CORE, 8, 0)])
    run.packet([model.header(model.TARGET_CAM, 7, 1), 0xffffff])
    run.packet([model.header(model.TARGET_PHASE, 64, 3), 0xffffff, 0xffffff, 0xffff])
    run.frame_start()
    run.lines(3)
    run.frame_end()

    # registers past the map, and table entries with a trailing part
    run.packet([model.header(model.TARGET_CORE, 8, 4), 3, 0, 0xffffff, 0xffffff])
    shifted = linear_phase_table(model.TAPS)
    words = []
    for entry in shifted[60:64]:
        words += [entry & 0xffffff, (entry >> 24) & 0xffffff, entry >> 48]
    run.packet([model.header(model.TARGET_PHASE, 60, 14)] + words + [0xabcdef, 0x123456])
    run.packet([model.header(model.TARGET_DISP, 510, 9)] + [0x7ff000, 0x3ff7ff, 0x00f000] * 3)
    run.frame_start()
    run.lines(3)
    run.frame_end()

    # a packet cut by the rise of cam_frame_valid is dropped
    dropped_packet(run, [model.header(model.TARGET_CORE, 8, 2), 40, 0], configs[5], frame_rise_at=2)
    cut_cam_packets(run, Config(zero_bins=15, mean_enable=0, cubic=(2.5, 0.985, 1.0e-5, 0.0)))

    # a cam reset also leaves the dropped-packet state
    run.packet([model.header(model.TARGET_CORE, 8, 2), 50, 1, 7])
    run.frame_start()
    run.lines(1)
    run.frame_end()
    run.cam_reset()
    assert not run.model.halted
    run.probe()
    run.configure(configs[0], tables=False)
    run.frame_start()
    run.lines(2)
    run.frame_end()

    # a DISP packet behind the last lines of a frame, kept after a brief stall, after the allowed
    # total in four stalls, and dropped after a long one
    frame_tail(run, TAIL_STALL_KEPT, kept=True)
    frame_tail_split(run, 4, STALL_ALLOWED // 4, kept=True, dispersion=(-1.0, 2.0))
    frame_tail(run, TAIL_STALL_DROPPED, kept=False, dispersion=(2.5, -1.0))
    run.end()


def registers(run):
    config = Config()
    setup(run, config)
    run.lines(3)
    run.frame_end()

    # register changes between frames at the full line rate
    run.packet([model.header(model.TARGET_CORE, 8, 2), 0, 0])
    run.frame_start()
    run.lines(3)
    run.frame_end()
    run.packet([model.header(model.TARGET_CORE, 8, 2), 511, 1])
    run.frame_start()
    run.lines(2)
    run.frame_end()
    run.packet([model.header(model.TARGET_CORE, 9, 1), 0])
    run.frame_start()
    run.lines(2)
    run.frame_end()
    one_register_packets(run)

    # new tables and positions
    changed = Config(cubic=(-3.5, 1.01, -1.5e-5, 2.0e-9), dispersion=(-2.0, 0.8), phase='linear',
                     zero_bins=1, mean_enable=1, bg_step=8)
    run.configure(changed)
    run.frame_start()
    run.lines(3)
    run.frame_end()

    # reseed the background, which restarts from the next full line
    run.packet(model.register_packets(model.TARGET_CAM, 1, [1])[0])
    run.configure(config)
    run.frame_start()
    run.lines(3)
    run.frame_end()

    # seed just under full scale, then step past it at the largest BG_STEP
    run.packet(model.register_packets(model.TARGET_CAM, 0, [255, 1])[0])
    run.frame_start()
    run.line(spectrum=RAIL_SEED)
    run.line(spectrum=RAIL_RAISE)
    assert run.model.bg[RAIL_PIXEL] == 0xffff
    run.lines(2)
    run.frame_end()

    # a clipped line through the inverted PHASE table reaches both rails of the interpolator
    run.configure(Config(phase='inverted'))
    run.packet(model.register_packets(model.TARGET_CAM, 1, [1])[0])
    run.frame_start()
    run.line()
    run.line(spectrum=RAIL_RAISE)
    assert {-0x8000, 0x7fff} <= set(run.last_result['y'])
    run.lines(2)
    run.frame_end()
    run.end()


def one_register_packets(run):
    # One-register packets exactly at the full rate after a frame's last line. The line before each
    # is still in the FFT when the packet is applied, so it shows whether the line kept its own count.
    for address, value in ((8, 37), (9, 1), (8, 300), (9, 0)):
        run.packet([model.header(model.TARGET_CORE, address, 1), value])
        run.frame_start()
        run.lines(2)
        run.frame_end()


def core_reset(run):
    config = Config(zero_bins=12, mean_enable=0)
    setup(run, config)

    # in mid-traffic, then two lines with the defaults
    run.lines(6)
    run.idle(150)
    run.core_reset()
    run.lines(2)
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(4)

    # with bin_ready low and a bin held, then configuration at once
    run.line()
    run.idle(100)
    run.ready(READY_LOW, 900)
    run.idle(200)
    run.core_reset(core_cycles=MIN_RESET_CYCLES)
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(4)

    # with a line held in each half, so that the offered one is read after the reset
    run.ready(READY_LOW, 4200)
    run.lines(4)
    run.idle(100)
    run.core_reset(window=6)
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(3)
    run.frame_end()

    # two lines written during a long reset, so that both halves are offered at the release
    run.idle(3000)
    run.frame_start()
    run.core_reset(core_cycles=2600, window=0)
    run.idle(8)
    run.lines(2)
    run.idle(1200)
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(2)

    # An older line waits in half 1 and a newer one is written into the half that the reset frees.
    # The stall starts while the last of these five lines is read, which holds half 0.
    run.lines(3)
    run.idle(40)
    run.ready(READY_LOW, 3000)
    run.line()
    run.idle(100)
    run.core_reset(core_cycles=2600, window=4)
    run.idle(8)
    run.line()
    run.idle(1200)
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(3)
    run.frame_end()
    run.end()


def cam_reset(run):
    config = Config(bg_step=5)
    setup(run, config)

    # a line cut in mid-burst
    run.lines(5)
    run.line(count=300, hold=True)
    run.cam_reset()
    run.probe()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(5)
    run.frame_end()

    # a packet cut in mid-burst
    words = model.register_packets(model.TARGET_CORE, 8, [2, 0])[0]
    run.wait_start()
    for word in words[:2]:
        run.emit(OP_WORD, a=word, cycles=1)
    run.cam_reset()
    run.probe()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(3)

    # with both halves held while bin_ready is low
    run.ready(READY_LOW, 5000)
    run.lines(3)
    run.line(count=200, hold=True)
    run.cam_reset(cam_cycles=MIN_RESET_CYCLES)
    run.probe()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(6)
    run.mark_stall_drops(before=2, after=2)
    run.frame_end()

    # with the frame and a line burst running on through the release, then a burst in that frame
    run.frame_start()
    run.lines(2)
    run.line(count=300, hold=True)
    run.cam_reset(keep_levels=True)
    for word in run.library[0][:40]:
        run.emit(OP_WORD, a=word, cycles=1)
    run.idle(12)
    run.ignored_line()
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(4)
    run.frame_end()

    # frames that rise with the first pair of their first line, after a reset and after a frame
    run.idle(600)
    run.cam_reset()
    run.probe()
    run.configure(config, tables=False)
    for _ in range(2):
        run.line(frame_rise=True)
        run.lines(2)
        run.frame_end()
    run.end()


def reset_release(run):
    config = Config(zero_bins=10)
    setup(run, config)
    run.lines(3)

    # a line written while the core is held in reset, timed from the release, in both modes
    for bypass in (False, True):
        run.idle(3000)
        run.core_reset(core_cycles=1600, window=0, bypass=bypass, timed=True)
        run.idle(8)
        run.line()
        run.idle(2000)
        run.frame_end()
        run.configure(config, tables=False)
        run.frame_start()
        run.lines(2)

    # a reset between two core edges in test mode while a line is being read
    run.lines(2)
    run.idle(250)
    run.core_reset(core_cycles=0, bypass=True)
    run.lines(3)
    run.frame_end()
    run.configure(config, tables=False)
    run.frame_start()
    run.lines(3)
    run.frame_end()
    run.end()


def stalls(run):
    setup(run)
    for number, stall in enumerate((0, 40, 0, 80, 12, 0, 60, 1, 2, 0, 30, 0)):
        run.line(period=600)
        if stall:
            run.idle(150 + 20 * number)
            run.ready(READY_LOW, stall)

    # gaps of a few cycles between lines at the FFT, each with the FIFO filling at a line's last bin
    tail_sweep(run, range(81, 89))
    run.frame_end()

    # bin_ready random (two thirds high), then alternating
    run.frame_start()
    run.ready(READY_RANDOM, 14 * 2 * run.spacing)
    run.lines(12)
    run.frame_end()
    run.frame_start()
    run.ready(READY_ALTERNATE, 8 * 2 * 720)
    run.lines(6, period=720)
    run.frame_end()

    # bin_ready high one cycle in three, so the FIFO stays at its limit and lines run back to back
    run.frame_start()
    run.ready(READY_SPARSE, 2 * 12 * run.spacing)
    run.lines(12)
    run.mark_stall_drops(windows=run.ready_low[-1:])
    run.frame_end()
    stalls_within_limit(run, 4)
    run.end()


def tail_sweep(run, stalls):
    # Three lines at the full rate. A stall while the middle one is read sets the gap behind it,
    # and a stall at its last bins fills the FIFO as its last bin arrives.
    for stall in stalls:
        for tail in (40, 41, 42, 43):
            run.idle(3000)
            run.line()
            run.line()
            run.wait_start()
            run.ready(READY_LOW, stall)
            run.line(period=0)
            run.idle(300)
            run.ready(READY_TAIL, tail)


def stall_long(run):
    setup(run)
    run.lines(4)
    run.idle(60)
    run.ready(READY_LOW, 9000)
    run.lines(18)
    run.mark_stall_drops(before=0)
    run.min_drops = 3
    run.frame_end()
    stalls_over_limit(run, clearly=True)
    run.end()


def lengths(run):
    setup(run)
    run.line()
    run.line(count=511)
    run.line()
    run.line(count=513)
    run.line()
    run.line(count=1)
    run.line()
    run.line(count=700)
    run.line(period=700)
    run.line(count=1024)
    run.line(period=1024)

    # a line split by a gap in cam_line_valid is two short bursts
    run.wait_start()
    run.line(count=256, period=0)
    run.idle(3)
    run.line(count=256, period=0)
    run.line()
    run.line(cut=400)
    run.frame_start()
    run.lines(2)
    run.frame_end()
    run.end()


def gaps(run):
    setup(run)
    run.line()
    run.line(period=6000)
    run.line(period=3000)
    run.lines(3)
    for offset in (1, 3, 16):
        run.line(offset=offset)
    for period in (800, 1100, 1600, 2200):
        run.line(period=period)
    run.line()
    run.frame_end()

    # a packet at the minimum spacing on both sides
    run.packet(model.register_packets(model.TARGET_CORE, 8, [6, 1])[0])
    run.frame_start()
    run.lines(2)
    run.frame_end()
    run.end()


def mixed(run):
    rng = run.rng
    setup(run)
    for frame in range(7):
        if frame:
            # new registers, and now and then new tables or a reseed
            config = Config(bg_step=rng.choice((0, 1, 4, 16, 255)), zero_bins=rng.randrange(512),
                            mean_enable=rng.randrange(2),
                            cubic=(rng.uniform(-6, 6), rng.uniform(0.96, 1.02), rng.uniform(-2e-5, 2e-5), 0.0),
                            dispersion=(rng.uniform(-4, 4), rng.uniform(-2, 2)),
                            phase=rng.choice(('sinc', 'linear')))
            if rng.random() < 0.3:
                run.packet(model.register_packets(model.TARGET_CAM, 1, [1])[0])
            run.configure(config, tables=rng.random() < 0.4)
            run.frame_start()
        for _ in range(rng.randrange(3, 8)):
            # brief stalls only ahead of a late line, which leaves the core time to catch up
            # None is the full rate, and 7 cycles above it is the only other offset
            period = rng.choice((None, None, None, 7, 620, 900, 1700))
            spacing = {'period': None, 'offset': period} if period == 7 else {'period': period}
            if period and period >= 620 and rng.random() < 0.5:
                run.ready(READY_LOW, rng.randrange(1, 60))
            if rng.random() < 0.12:
                run.line(count=rng.choice((1, 64, 500, 511, 513, 520, 540)), **spacing)
            else:
                run.line(**spacing)
        run.frame_end()
    run.end()


def grade125(run):
    # back to back at 522 cam cycles, which leaves 10 cycles of blanking between lines
    setup(run)
    for frame in range(2):
        if frame:
            run.frame_start()
        for number in range(14):
            run.line(flags=TIMED | (STEADY if number >= 2 else 0))
        run.frame_end()

    # configuration between frames at the minimum spacing
    run.configure(Config(zero_bins=14, mean_enable=0, cubic=(2.0, 0.98, 1.0e-5, 0.0), phase='linear'))
    run.frame_start()
    run.lines(4)
    run.frame_end()
    one_register_packets(run)

    # a DISP packet behind the last lines of a frame, as in the packets run
    frame_tail(run, TAIL_STALL_KEPT, kept=True)
    frame_tail_split(run, 4, STALL_ALLOWED // 4, kept=True, dispersion=(-1.0, 2.0))
    frame_tail(run, TAIL_STALL_DROPPED, kept=False, dispersion=(2.5, -1.0))
    stalls_within_limit(run, 2)

    # Stalls just over the allowed total, for which the interface promises nothing, so the packet
    # and the next frame may be dropped.
    frame_tail_split(run, 4, STALL_ALLOWED // 4 + 1, kept=None, dispersion=(1.5, -0.5))
    stalls_over_limit(run, clearly=False)
    run.end()


# name, build and seed; the seeds stay with their runs when the list changes
RUNS = [
    ('workload', workload, 1),
    ('packets', packets, 2),
    ('registers', registers, 3),
    ('core_reset', core_reset, 4),
    ('cam_reset', cam_reset, 5),
    ('stalls', stalls, 6),
    ('stall_long', stall_long, 7),
    ('lengths', lengths, 9),
    ('gaps', gaps, 10),
    ('mixed', mixed, 11),
    ('reset_release', reset_release, 12),
    ('grade125', grade125, 13),
]

# runs at a fixed core period, whatever the bench is given
GRADES = {'grade125': GRADE125_PERIOD_PS}


def write_library(library):
    with open(os.path.join(CASES, 'spectra.hex'), 'w') as file:
        file.write(f'// Generated by {COMMAND}; do not edit.\n')
        file.write(f'// {LIBRARY_LINES} lines of {PAIRS} pixel pairs\n')
        for words in library:
            file.writelines(f'{word:06x}\n' for word in words)


def main():
    os.makedirs(CASES, exist_ok=True)
    names = sys.argv[1:]
    library = make_library()
    write_library(library)
    for name, build, seed in RUNS:
        if names and name not in names:
            continue
        run = Run(name, library, seed, GRADES.get(name, CORE_PERIOD_PS))
        build(run)
        if not run.ops or run.ops[-1] >> 56 != OP_END:
            run.end()
        run.write()


if __name__ == '__main__':
    main()
