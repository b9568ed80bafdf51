# A-scan reference model

import copy
import math
from fractions import Fraction

TAPS = 6
LINE = 1024
PAIRS = 512
PHASES = 64
DISP_ENTRIES = 512
MASK24 = (1 << 24) - 1
MASK48 = (1 << 48) - 1

TARGET_CAM = 0
TARGET_CORE = 1
TARGET_PHASE = 2
TARGET_DISP = 3

# Kaiser window shape per tap count, chosen in model/README.rst
KAISER_BETA = {4: 4.0, 5: 5.0, 6: 4.0, 7: 5.0}

# register maps: name, address, width
CAM_REGISTERS = [('BG_STEP', 8), ('CONTROL', 1)]
CORE_REGISTERS = [
    ('X0_LO', 24), ('X0_HI', 24),
    ('D1_LO', 24), ('D1_HI', 24),
    ('D2_LO', 24), ('D2_HI', 24),
    ('D3_LO', 24), ('D3_HI', 24),
    ('ZERO_BINS', 9), ('MEAN_ENABLE', 1),
]

CAM_DEFAULTS = {'BG_STEP': 4, 'CONTROL': 0}
CORE_DEFAULTS = {
    'X0_LO': 0, 'X0_HI': 0,
    'D1_LO': 0, 'D1_HI': 1 << 12,
    'D2_LO': 0, 'D2_HI': 0,
    'D3_LO': 0, 'D3_HI': 0,
    'ZERO_BINS': 8, 'MEAN_ENABLE': 1,
}


# fixed-point arithmetic
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def round_away(value):
    magnitude = math.floor(abs(value))
    if abs(value) - magnitude >= Fraction(1, 2):
        magnitude += 1
    return magnitude if value >= 0 else -magnitude


def weight_bits(taps):
    return 64 // taps


def rev10(t):
    return REV10[t & 1023]


REV10 = [int(format(t, '010b')[::-1], 2) for t in range(1024)]


def _rev4(v):
    return int(format(v, '04b')[::-1], 2)


# background and bank samples
def background_line(bg, pairs, step, seeding):
    new_bg = list(bg)
    samples = []
    for q, word in enumerate(pairs[:PAIRS]):
        for pixel, value in ((2 * q, word & 0xfff), (2 * q + 1, (word >> 12) & 0xfff)):
            level = value << 4
            if seeding:
                new_bg[pixel] = level
                samples.append(0)
                continue
            old = bg[pixel]
            samples.append((level - old) >> 1)
            if level > old:
                new_bg[pixel] = min(old + step, 65535)
            elif level < old:
                new_bg[pixel] = max(old - step, 0)
    return samples, new_bg


def line_sum(samples):
    return wrap(sum(samples), 26)


def line_mean(line_sum, mean_enable):
    return line_sum >> 10 if mean_enable else 0


# k-remap
def kremap(x0, d1, d2, d3, taps):
    x = x0 & MASK48
    d1 &= MASK48
    d2 &= MASK48
    d3 &= MASK48
    odd = taps % 2
    offset = (taps - 1) // 2 if odd else taps // 2 - 1
    positions = []
    for _ in range(LINE):
        # Take x + 1/2 at full width, so it cannot wrap at the top of the range.
        position = wrap(x, 48) + (odd << 35)
        base = wrap((position >> 36) - offset, 13)
        phase = (position >> 30) & 63
        positions.append((base, phase))
        x = (x + d1) & MASK48
        d1 = (d1 + d2) & MASK48
        d2 = (d2 + d3) & MASK48
    return positions


# interpolation
def unpack_weights(entry, taps):
    bits = weight_bits(taps)
    return [wrap(entry >> (k * bits), bits) for k in range(taps)]


def interpolate(samples, mean, positions, taps, phase_table):
    shift = weight_bits(taps) - 2
    weights = [unpack_weights(entry, taps) for entry in phase_table]
    centred = [s - mean for s in samples]
    y = []
    for base, phase in positions:
        base = wrap(base, 13)
        row = weights[phase]
        acc = 0
        for k in range(taps):
            index = base + k
            if 0 <= index < LINE:
                acc += row[k] * centred[index]
        y.append(sat(round_shift(acc, shift), 16))
    return y


# dispersion
def disperse(y, disp_table):
    re = []
    im = []
    for n, value in enumerate(y):
        word = disp_table[n >> 1] >> (32 * (n & 1))
        c = wrap(word, 16)
        s = wrap(word >> 16, 16)
        re.append(sat(round_shift(value * c, 17), 14))
        im.append(sat(round_shift(value * s, 17), 14))
    return re, im


# FFT
def twiddle(e, size):
    angle = 2 * math.pi * e / size
    return round_away(16384 * math.cos(angle)), round_away(16384 * math.sin(angle))


def _bit(t, i):
    return (t >> i) & 1


def _rotation(stage, t):
    if stage == 10:
        return None
    if stage % 2:
        return 'minus_j' if _bit(t, 10 - stage) and _bit(t, 9 - stage) else None
    if stage == 2:
        e = (2 * _bit(t, 7) + _bit(t, 6)) * (_bit(t, 9) + 2 * _bit(t, 8))
        size = 16
    elif stage == 6:
        e = (2 * _bit(t, 3) + _bit(t, 2)) * (_bit(t, 5) + 2 * _bit(t, 4))
        size = 16
    elif stage == 4:
        e = (t & 63) * _rev4((t >> 6) & 15)
        size = 1024
    else:
        e = (t & 3) * _rev4((t >> 2) & 15)
        size = 64
    return twiddle(e, size) if e else None


ROTATIONS = {stage: [_rotation(stage, t) for t in range(LINE)] for stage in range(1, 11)}


def fft_stage(s, re, im, shift=1):
    # shift other than 1 is only for scaling studies; the design halves in every stage
    span = 1 << (10 - s)

    def scale(v):
        return sat(round_shift(v, shift) if shift else v, 14)

    out_re = [0] * LINE
    out_im = [0] * LINE
    for start in range(0, LINE, 2 * span):
        for i in range(start, start + span):
            j = i + span
            out_re[i] = scale(re[i] + re[j])
            out_im[i] = scale(im[i] + im[j])
            out_re[j] = scale(re[i] - re[j])
            out_im[j] = scale(im[i] - im[j])

    # rotate by the stage's twiddles
    for t, rotation in enumerate(ROTATIONS[s]):
        if rotation is None:
            continue
        a = out_re[t]
        b = out_im[t]
        if rotation == 'minus_j':
            out_re[t] = b
            out_im[t] = sat(-a, 14)
        else:
            c, sn = rotation
            out_re[t] = sat(round_shift(a * c + b * sn, 14), 14)
            out_im[t] = sat(round_shift(b * c - a * sn, 14), 14)
    return out_re, out_im


def fft(re, im, shifts=(1,) * 10):
    for stage in range(1, 11):
        re, im = fft_stage(stage, re, im, shifts[stage - 1])
    return re, im


# log magnitude
CORR = [round_away(2048 * (math.log2(1 + (i + 0.5) / 64) - (i + 0.5) / 64)) for i in range(64)]


def log2_value(power):
    if power <= 0:
        return 0
    e = power.bit_length() - 1
    m = ((power << 11) >> e) - 2048
    return 2048 * e + m + CORR[m >> 5]


def log_magnitude(re_out, im_out, zero_bins):
    values = []
    bins = []
    for t in range(0, LINE, 2):
        k = REV10[t]
        power = re_out[t] ** 2 + im_out[t] ** 2
        values.append(0 if k < zero_bins else log2_value(power))
        bins.append(k)
    return values, bins


# tables
def _bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def sinc_weights(taps, phase, beta=None):
    beta = KAISER_BETA[taps] if beta is None else beta
    half = taps / 2
    weights = []
    for k in range(taps):
        d = k - (taps / 2 - 1) - phase / PHASES
        sinc = 1.0 if d == 0 else math.sin(math.pi * d) / (math.pi * d)
        window = _bessel_i0(beta * math.sqrt(max(0.0, 1 - (d / half) ** 2))) / _bessel_i0(beta)
        weights.append(sinc * window)
    total = sum(weights)
    return [w / total for w in weights]


def quantize_weights(weights, fraction_bits):
    one = 1 << fraction_bits
    scaled = [w * one for w in weights]
    levels = [round_away(v) for v in scaled]

    # put the rounding residue on the taps that were rounded furthest
    residue = one - sum(levels)
    while residue:
        step = 1 if residue > 0 else -1
        errors = [(v - q) * step for v, q in zip(scaled, levels)]
        k = errors.index(max(errors))
        levels[k] += step
        residue -= step
    return levels


def make_phase_table(taps, beta=None):
    if not 4 <= taps <= 7:
        raise ValueError('taps must be 4 to 7')
    bits = weight_bits(taps)
    table = []
    for phase in range(PHASES):
        levels = quantize_weights(sinc_weights(taps, phase, beta), bits - 2)
        entry = 0
        for k, level in enumerate(levels):
            entry |= (level & ((1 << bits) - 1)) << (k * bits)
        table.append(entry)
    return table


def disp_phasor(a2, a3, n):
    u = (n - 512) / 512
    angle = a2 * u * u + a3 * u * u * u
    c = sat(round_away(32768 * math.cos(angle)), 16)
    s = sat(round_away(32768 * math.sin(angle)), 16)
    return c, s


def make_disp_table(a2, a3):
    table = []
    for a in range(DISP_ENTRIES):
        entry = 0
        for half in range(2):
            c, s = disp_phasor(a2, a3, 2 * a + half)
            entry |= ((c & 0xffff) | (s & 0xffff) << 16) << (32 * half)
        table.append(entry)
    return table


def _fixed36(value):
    return round_away(Fraction(value) * (1 << 36))


def cubic_registers(c0, c1, c2, c3):
    # coefficients in samples; each difference is rounded to 36 fraction bits on its own
    c0, c1, c2, c3 = (Fraction(c) for c in (c0, c1, c2, c3))
    values = {
        'x0': c0,
        'd1': c1 + c2 + c3,
        'd2': 2 * c2 + 6 * c3,
        'd3': 6 * c3,
    }
    return {name: _fixed36(v) & MASK48 for name, v in values.items()}


def core_register_words(x0=0, d1=1 << 36, d2=0, d3=0, zero_bins=8, mean_enable=1):
    words = []
    for value in (x0, d1, d2, d3):
        words += [value & MASK24, (value >> 24) & MASK24]
    return words + [zero_bins & 511, mean_enable & 1]


# packets
def header(target, address, length):
    if not (0 <= target < 4 and 0 <= address < 512 and 0 <= length < 512):
        raise ValueError('header field out of range')
    return target << 22 | address << 9 | length


def register_packets(target, address, values):
    packets = []
    for first in range(0, len(values), 511):
        chunk = values[first:first + 511]
        packets.append([header(target, address + first, len(chunk))] + [v & MASK24 for v in chunk])
    return packets


def table_packets(target, entries, address=0):
    packets = []
    for first in range(0, len(entries), 128):
        words = []
        for entry in entries[first:first + 128]:
            words += [entry & MASK24, (entry >> 24) & MASK24, (entry >> 48) & 0xffff]
        packets.append([header(target, address + first, len(words))] + words)
    return packets


# transaction model of the block
class AscanModel:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.bg = [0] * LINE
        self.phase_table = [None] * PHASES
        self.disp_table = [None] * DISP_ENTRIES
        self.cam_reset()
        self.core_reset()

    def cam_reset(self):
        # A packet cut by the reset never reaches packet() or packet_dropped().
        self.cam = dict(CAM_DEFAULTS)
        self.seeding = True
        self.halted = False
        self.tag = 0

    def core_reset(self):
        self.core = dict(CORE_DEFAULTS)

    def frame_start(self):
        self.tag = 0

    def packet_dropped(self):
        # a packet cut by a rise of cam_frame_valid, or one that found no free half
        self.halted = True

    def packet(self, words, frame_rise_at=None):
        # frame_rise_at: index of the word with which cam_frame_valid rises, or len(words) for a rise
        # in the cycle after the last word, which does not cut the packet
        if not words:
            return False
        if frame_rise_at is not None and frame_rise_at < len(words):
            self.packet_dropped()
            self.frame_start()
            return False
        applied = self.apply_packet(words)
        if frame_rise_at is not None:
            self.frame_start()
        return applied

    def apply_packet(self, words):
        words = [w & MASK24 for w in words]
        target = words[0] >> 22
        address = (words[0] >> 9) & 511
        length = words[0] & 511
        if len(words) != length + 1:
            self.packet_dropped()
            return False
        data = words[1:]

        # registers
        if target in (TARGET_CAM, TARGET_CORE):
            registers = CAM_REGISTERS if target == TARGET_CAM else CORE_REGISTERS
            bank = self.cam if target == TARGET_CAM else self.core
            for i, value in enumerate(data):
                if address + i >= len(registers):
                    continue
                name, bits = registers[address + i]
                if name == 'CONTROL':
                    if value & 1:
                        self.seeding = True
                    if value & 2:
                        self.halted = False
                    continue
                bank[name] = value & ((1 << bits) - 1)
            return True

        # tables, whole entries only
        table = self.phase_table if target == TARGET_PHASE else self.disp_table
        for i in range(len(data) // 3):
            if address + i < len(table):
                low, middle, high = data[3 * i:3 * i + 3]
                table[address + i] = low | middle << 24 | (high & 0xffff) << 48
        return True

    # outcomes that the interface leaves open are followed on copies
    def fork(self):
        return copy.deepcopy(self)

    def state(self):
        return (self.bg, self.phase_table, self.disp_table, self.cam, self.core, self.seeding, self.halted,
                self.tag)

    def registers(self):
        core = self.core
        joined = {name: core[name + '_LO'] | core[name + '_HI'] << 24 for name in ('X0', 'D1', 'D2', 'D3')}
        joined['ZERO_BINS'] = core['ZERO_BINS']
        joined['MEAN_ENABLE'] = core['MEAN_ENABLE']
        joined['BG_STEP'] = self.cam['BG_STEP']
        return joined

    def line(self, pairs):
        pairs = [p & MASK24 for p in pairs]
        tag = self.tag
        self.tag = (self.tag + 1) & 0xffff
        seeded = self.seeding
        samples, self.bg = background_line(self.bg, pairs, self.cam['BG_STEP'], self.seeding)
        if len(pairs) != PAIRS:
            return None
        self.seeding = False

        # The writer drops the line, but the background has taken its pixels and seeding ends.
        if self.halted:
            return None

        if None in self.phase_table or None in self.disp_table:
            raise RuntimeError('PHASE and DISP must be loaded before the first line')

        # core chain
        registers = self.registers()
        total = line_sum(samples)
        mean = line_mean(total, registers['MEAN_ENABLE'])
        positions = kremap(registers['X0'], registers['D1'], registers['D2'], registers['D3'], self.taps)
        y = interpolate(samples, mean, positions, self.taps, self.phase_table)
        re, im = disperse(y, self.disp_table)
        fft_re, fft_im = fft(re, im)
        values, bins = log_magnitude(fft_re, fft_im, registers['ZERO_BINS'])
        return {
            'tag': tag,
            'seeded': seeded,
            'samples': samples,
            'sum': total,
            'mean': mean,
            'positions': positions,
            'y': y,
            're': re,
            'im': im,
            'fft_re': fft_re,
            'fft_im': fft_im,
            'values': values,
            'bins': bins,
            'registers': registers,
        }
