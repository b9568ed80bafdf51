#!/usr/bin/env python3
# Camera-side unit test vectors

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model.ascan_model import background_line, header, line_sum  # noqa: E402

# scenario operations, as read by the testbench
OP_END = 0
OP_IDLE = 1
OP_FRAME = 2
OP_LINE = 3
OP_PACKET = 4
OP_CAM_RESET_LINE = 5
OP_WAIT_SLOTS = 6
OP_STALL = 7
OP_CORE_RESET = 8
OP_DRAIN = 9
OP_CAM_RESET_PACKET = 10
OP_CAM_RESET = 11
OP_CORE_PERIOD = 12

KIND_LINE = 1
KIND_PACKET = 2

MUST_DROP = 1
MAY_DROP = 2
LOST = 4

CORE_DEFAULTS = [0, 0, 0, 1 << 12, 0, 0, 0, 0, 8, 1]
CORE_MASKS = [0xFFFFFF] * 8 + [0x1FF, 0x1]

# line flag of OP_LINE: the writer must neither write the banks nor raise full
NOT_WRITTEN = 1

# CONTROL bit that ends the dropped-packet state
RESUME = 2

# Starts may come once every 1,088 core periods, rounded to the nearest cam cycle.
CAM_PERIOD_PS = 16666
CORE_PERIOD_PS = 8333
FAST_CORE_PERIOD_PS = 8000
START_CORE_PERIODS = 1088


def start_spacing(core_period_ps):
    return (2 * START_CORE_PERIODS * core_period_ps + CAM_PERIOD_PS) // (2 * CAM_PERIOD_PS)


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.ops = []
        self.items = []
        self.pixels = []
        self.words = []
        self.samples = []
        self.registers = []
        self.tables = []

        # camera-side state
        self.bg = [0] * 1024
        self.step = 4
        self.seeding = True
        self.frame = 0
        self.lines_enabled = False
        self.tag = 0

        # dropped-packet state of the writer
        self.lines_blocked = False

        # cam cycles since the last wait of unknown length, and the last start since then
        self.cycle = 0
        self.last_start = None

        # core-side state
        self.core = list(CORE_DEFAULTS)

    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a, b, c))
        if code == OP_IDLE:
            self.cycle += a
        elif code == OP_FRAME:
            self.cycle += 1
        elif code in (OP_LINE, OP_PACKET, OP_CAM_RESET_LINE, OP_CAM_RESET_PACKET):
            self.last_start = self.cycle
            self.cycle += a + 1
        elif code == OP_CAM_RESET:
            self.cycle += a
        elif code != OP_END:
            self.cycle = 0
            self.last_start = None

    # idle until the next start falls the given number of cam cycles after the last one
    def space_start(self, cycles):
        if self.last_start is None:
            return
        gap = self.last_start + cycles - self.cycle
        if gap < 0:
            raise ValueError('start spacing of %d cam cycles missed by %d' % (cycles, -gap))
        if gap:
            self.idle(gap)

    def drain(self):
        self.op(OP_DRAIN, len(self.items))

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def set_frame(self, level):
        if level and not self.frame:
            self.lines_enabled = True
            self.tag = 0
        self.frame = level
        self.op(OP_FRAME, level)

    # line bursts
    def make_pairs(self, count, pattern=None):
        pairs = [self.random.getrandbits(24) for _ in range(count)]
        for q, word in (pattern or {}).items():
            pairs[q] = word
        return pairs

    def line(self, count=512, pattern=None, flags=0, counted=True):
        pairs = self.make_pairs(count, pattern)
        offset = len(self.pixels)
        self.pixels += pairs
        blocked = counted and self.frame and self.lines_enabled and self.lines_blocked
        self.op(OP_LINE, count, offset, NOT_WRITTEN if blocked else 0)
        if counted:
            self.take_line(pairs, flags)
        return pairs

    # A blocked line still moves the background, and a whole one ends seeding.
    def take_line(self, pairs, flags):
        if not (self.frame and self.lines_enabled):
            return
        tag = self.tag
        self.tag = (self.tag + 1) & 0xFFFF
        samples, self.bg = background_line(self.bg, pairs, self.step, self.seeding)
        if len(pairs) != 512:
            return
        self.seeding = False
        if self.lines_blocked:
            flags |= MUST_DROP
        total = line_sum(samples)
        mean = (total >> 10) if self.core[9] else 0
        offset = len(self.samples)
        for q in range(512):
            self.samples.append(((samples[2 * q + 1] & 0xFFFF) << 16) | (samples[2 * q] & 0xFFFF))
        self.items.append((KIND_LINE, flags, tag, total, mean, self.core[8], offset, 0))

    # packets
    # A bad packet, or one that finds no free half, blocks the lines until RESUME.
    def packet(self, words, good=True, rise_at=0, no_free_half=False):
        offset = len(self.words)
        self.words += words
        self.op(OP_PACKET, len(words), offset, rise_at)
        if rise_at:
            self.frame = 1
            self.lines_enabled = True
            self.tag = 0
        if not good:
            self.lines_blocked = True
            return
        target = words[0] >> 22
        address = (words[0] >> 9) & 0x1FF
        data = words[1:]
        if target == 0:
            for index, word in enumerate(data):
                if address + index == 0:
                    self.step = word & 0xFF
                elif address + index == 1:
                    if word & 1:
                        self.seeding = True
                    if word & RESUME:
                        self.lines_blocked = False
            return
        if no_free_half:
            self.lines_blocked = True
            return
        if target == 1:
            for index, word in enumerate(data):
                register = address + index
                if register < 10:
                    self.core[register] = word & CORE_MASKS[register]
        else:
            size = 64 if target == 2 else 512
            for index in range(len(data) // 3):
                entry = address + index
                value = data[3 * index] | data[3 * index + 1] << 24 | (data[3 * index + 2] & 0xFFFF) << 48
                if entry < size:
                    self.tables.append((target, entry, value))
        register_offset = len(self.registers)
        self.registers.append(self.core_values())
        self.items.append((KIND_PACKET, 0, 0, 0, 0, 0, offset, len(words) | register_offset << 16))

    def core_values(self):
        value = self.core
        return [value[0] | value[1] << 24, value[2] | value[3] << 24, value[4] | value[5] << 24,
                value[6] | value[7] << 24, value[8], value[9]]

    def cam_reset_state(self):
        self.step = 4
        self.seeding = True
        self.lines_enabled = False
        self.lines_blocked = False
        self.tag = 0

    def cam_reset_line(self, count, reset_at):
        pairs = self.make_pairs(count)
        offset = len(self.pixels)
        self.pixels += pairs
        self.op(OP_CAM_RESET_LINE, count, offset, reset_at)
        self.cam_reset_state()

    def cam_reset_packet(self, words, reset_at):
        offset = len(self.words)
        self.words += words
        self.op(OP_CAM_RESET_PACKET, len(words), offset, reset_at)
        self.cam_reset_state()

    def cam_reset(self, cycles):
        self.op(OP_CAM_RESET, cycles)
        self.cam_reset_state()

    def core_period(self, period_ps):
        self.op(OP_CORE_PERIOD, period_ps)

    def core_reset(self, cycles):
        self.op(OP_CORE_RESET, cycles)
        self.core = list(CORE_DEFAULTS)

    def random_words(self, count):
        return [self.random.getrandbits(24) for _ in range(count)]


def build(seed):
    s = Scenario(seed)
    r = s.random
    full_rate = start_spacing(CORE_PERIOD_PS)
    fast_rate = start_spacing(FAST_CORE_PERIOD_PS)

    # configuration before the first frame
    s.idle(20)
    s.packet([header(0, 0, 1), 6])
    s.packet([header(1, 0, 10)] + [r.getrandbits(24) for _ in range(8)] + [20, 1])
    s.packet([header(2, 0, 192)] + s.random_words(192))
    s.idle(40)

    # first frame: seeding, then steps, short and long lines
    s.set_frame(1)
    first = s.line()
    s.idle(80)
    s.line(pattern={q: first[q] for q in range(64)})
    s.idle(80)
    s.line(511)
    s.idle(80)
    s.line(513)
    s.idle(80)
    s.line()
    s.idle(80)
    s.set_frame(0)
    s.idle(20)

    # each kind of dropped packet blocks the lines until RESUME
    drops = [
        ([header(1, 0, 3)] + s.random_words(2), 0),
        ([header(1, 0, 2)] + s.random_words(4), 0),
        ([header(3, 0, 511)] + s.random_words(600), 0),
        ([header(1, 4, 4)] + s.random_words(4), 3),
    ]
    for words, rise_at in drops:
        s.packet(words, good=False, rise_at=rise_at)
        s.idle(10)
        s.set_frame(1)
        s.idle(10)
        s.line()
        s.idle(80)
        s.line()
        s.idle(80)
        s.set_frame(0)
        s.idle(10)
        s.packet([header(0, 1, 1), RESUME])
        s.idle(10)
        s.set_frame(1)
        s.idle(10)
        s.line()
        s.idle(80)
        s.set_frame(0)
        s.idle(10)
    s.drain()

    # partial table packet at the end of DISP, registers beyond the map
    s.packet([header(3, 500, 61)] + s.random_words(61))
    s.idle(10)
    s.packet([header(1, 8, 4), 37, 0, 5, 6])
    s.idle(10)

    # reseed with a large step, then clamp at both ends
    s.packet([header(0, 0, 2), 250, 1])
    s.idle(10)
    s.set_frame(1)
    s.line(pattern={q: (4094 | 1 << 12) for q in range(8)})
    s.idle(60)
    s.line(pattern={q: 4095 for q in range(8)})
    s.idle(60)
    s.set_frame(0)
    s.packet([header(0, 0, 1), 3])
    s.idle(4)
    s.packet([header(1, 9, 1), 1])
    s.set_frame(1)
    s.space_start(full_rate)

    # lines and a packet at the full rate
    s.line()
    s.space_start(full_rate)
    s.line()
    s.set_frame(0)
    s.space_start(full_rate)
    s.packet([header(1, 8, 1), 100])
    s.set_frame(1)
    s.space_start(full_rate)
    s.line()
    s.space_start(full_rate)
    s.line()
    s.drain()

    # back to back at 522 cam cycles, the full rate of a 125 MHz core_clk
    s.core_period(FAST_CORE_PERIOD_PS)
    s.line()
    for _ in range(5):
        s.space_start(fast_rate)
        s.line()
    s.set_frame(0)
    s.space_start(fast_rate)
    s.packet([header(1, 8, 1), 16])
    s.set_frame(1)
    for _ in range(3):
        s.space_start(fast_rate)
        s.line()
    s.drain()
    s.core_period(CORE_PERIOD_PS)

    # no free half while the core is stalled
    s.op(OP_STALL, 1)
    s.line()
    s.idle(32)
    s.line()
    s.idle(32)
    s.line(flags=MUST_DROP)
    s.idle(32)
    s.op(OP_STALL, 0)
    s.drain()

    # core reset in mid-line with the next line still offered
    s.line(flags=LOST)
    s.op(OP_WAIT_SLOTS, 300)
    s.op(OP_STALL, 1)
    s.idle(40)
    pairs = s.make_pairs(512)
    offset = len(s.pixels)
    s.pixels += pairs
    s.op(OP_LINE, 512, offset)
    s.idle(40)
    s.core_reset(6)
    s.take_line(pairs, 0)
    s.op(OP_STALL, 0)
    s.drain()
    s.line()
    s.idle(40)
    s.drain()

    # cam reset in mid-line while one line is read and one is offered
    s.line()
    s.op(OP_WAIT_SLOTS, 100)
    s.op(OP_STALL, 1)
    s.idle(40)
    s.line(flags=MUST_DROP)
    s.idle(40)
    s.cam_reset_line(512, 200)
    s.idle(20)
    s.op(OP_STALL, 0)

    # no frame rise since the reset, so this line is ignored
    s.line(counted=False)
    s.idle(20)
    s.set_frame(0)
    s.packet([header(1, 8, 1), 12])
    s.idle(10)
    s.set_frame(1)
    s.line()
    s.idle(40)
    s.line()
    s.idle(40)
    s.drain()

    # a packet that finds no free half blocks the lines
    s.op(OP_STALL, 1)
    s.line()
    s.idle(32)
    s.line()
    s.idle(32)
    s.set_frame(0)
    s.packet([header(1, 8, 1), 9], no_free_half=True)
    s.idle(32)
    s.op(OP_STALL, 0)
    s.drain()
    s.set_frame(1)
    s.idle(10)
    s.line()
    s.idle(80)
    s.line()
    s.idle(80)
    s.set_frame(0)
    s.packet([header(0, 1, 1), RESUME])
    s.idle(10)
    s.set_frame(1)
    s.idle(10)
    s.line()
    s.idle(80)
    s.drain()

    # a cam reset leaves the dropped-packet state
    s.set_frame(0)
    s.packet([header(2, 0, 5)] + s.random_words(4), good=False)
    s.idle(10)
    s.set_frame(1)
    s.idle(10)
    s.line()
    s.idle(80)
    s.set_frame(0)
    s.idle(10)
    s.cam_reset(6)
    s.idle(20)
    s.set_frame(1)
    s.idle(10)
    s.line()
    s.idle(80)
    s.line()
    s.idle(80)
    s.drain()

    # a packet cut by a cam reset does not enter it
    s.set_frame(0)
    s.idle(10)
    s.cam_reset_packet([header(1, 0, 10)] + s.random_words(10), 5)
    s.idle(20)
    s.set_frame(1)
    s.idle(10)
    s.line()
    s.idle(80)
    s.line()
    s.idle(80)
    s.drain()
    s.op(OP_END)
    return s


def write_hex(path, rows, width):
    with open(path, 'w') as handle:
        for row in rows:
            handle.write('%0*x\n' % (width, row))


def main():
    parser = argparse.ArgumentParser(description='write the camera-side unit test vectors')
    parser.add_argument('out', help='output folder')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    s = build(args.seed)
    os.makedirs(args.out, exist_ok=True)

    def pack(fields, bits):
        value = 0
        for field, width in zip(fields, bits):
            value = value << width | (field & ((1 << width) - 1))
        return value

    write_hex(os.path.join(args.out, 'ops.hex'), [pack(op, [32] * 4) for op in s.ops], 32)
    write_hex(os.path.join(args.out, 'items.hex'),
              [pack(item, [8, 8, 16, 32, 16, 16, 32, 32]) for item in s.items], 40)
    write_hex(os.path.join(args.out, 'pixels.hex'), s.pixels or [0], 6)
    write_hex(os.path.join(args.out, 'words.hex'), s.words or [0], 6)
    write_hex(os.path.join(args.out, 'samples.hex'), s.samples or [0], 8)
    write_hex(os.path.join(args.out, 'registers.hex'),
              [pack(row, [48, 48, 48, 48, 16, 16]) for row in s.registers] or [0], 56)
    write_hex(os.path.join(args.out, 'tables.hex'), [pack(row, [4, 12, 64]) for row in s.tables] or [0], 20)
    write_hex(os.path.join(args.out, 'counts.hex'), [len(s.ops), len(s.items), len(s.tables)], 8)

    lines = sum(1 for item in s.items if item[0] == KIND_LINE)
    print('wrote %d operations, %d lines, %d packets, %d table writes to %s'
          % (len(s.ops), lines, len(s.items) - lines, len(s.tables), args.out))


if __name__ == '__main__':
    main()
