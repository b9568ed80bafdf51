# Reference model unit tests

import math
import random

import numpy as np
import pytest

from model import ascan_model as am


def random_pairs(rng, count=am.PAIRS):
    return [rng.randrange(1 << 24) for _ in range(count)]


def order():
    return [am.rev10(t) for t in range(am.LINE)]


# widths and bit order
def test_rev10_and_weight_bits():
    assert [am.rev10(t) for t in (0, 1, 2, 512, 1023)] == [0, 512, 256, 1, 1023]
    assert all(am.rev10(am.rev10(t)) == t for t in range(am.LINE))
    assert [am.weight_bits(t) for t in (4, 5, 6, 7)] == [16, 12, 10, 9]


# background
def test_background_seeding():
    pairs = [(q & 0xfff) | ((4095 - q) << 12) for q in range(am.PAIRS)]
    samples, bg = am.background_line([1234] * am.LINE, pairs, 4, True)
    assert samples == [0] * am.LINE
    assert bg[0::2] == [16 * q for q in range(am.PAIRS)]
    assert bg[1::2] == [16 * (4095 - q) for q in range(am.PAIRS)]


def test_background_step_rules():
    bg = [100, 100, 100, 3, 65530, 0]
    pairs = [(7 | 6 << 12), (0 | 4095 << 12), (0 | 0 << 12)]
    samples, new_bg = am.background_line(bg, pairs, 5, False)
    assert samples == [(112 - 100) >> 1, (96 - 100) >> 1, (0 - 100) >> 1, (65520 - 3) >> 1, (0 - 65530) >> 1, 0]
    assert new_bg == [105, 95, 95, 8, 65525, 0]
    samples, new_bg = am.background_line([65533, 4], [4095 | 0 << 12], 255, False)
    assert new_bg == [65278, 0]
    _, new_bg = am.background_line([65500, 7], [4095 | 0 << 12], 200, False)
    assert new_bg == [65535, 0]
    _, new_bg = am.background_line([160, 160], [10 | 10 << 12], 9, False)
    assert new_bg == [160, 160]


def test_background_long_and_short_lines():
    rng = random.Random(3)
    bg = [rng.randrange(65536) for _ in range(am.LINE)]
    long_line = random_pairs(rng, 600)
    samples, new_bg = am.background_line(bg, long_line, 4, False)
    reference, expected = am.background_line(bg, long_line[:512], 4, False)
    assert samples == reference and new_bg == expected
    samples, new_bg = am.background_line(bg, long_line[:100], 4, False)
    assert len(samples) == 200
    assert new_bg[200:] == bg[200:]


def test_seeding_ends_on_full_line_only():
    rng = random.Random(4)
    model = am.AscanModel()
    model.phase_table = am.make_phase_table(6)
    model.disp_table = am.make_disp_table(0, 0)
    assert model.line(random_pairs(rng, 300)) is None
    assert model.seeding
    result = model.line(random_pairs(rng))
    assert result['seeded'] and result['samples'] == [0] * am.LINE and result['values'] == [0] * am.PAIRS
    assert not model.seeding
    assert model.packet(am.register_packets(am.TARGET_CAM, 1, [1])[0])
    assert model.seeding and model.cam['CONTROL'] == 0


def test_line_sum_and_mean():
    rng = random.Random(5)
    samples = [rng.randrange(-32768, 32761) for _ in range(am.LINE)]
    total = am.line_sum(samples)
    assert total == sum(samples)
    assert am.line_mean(total, 1) == math.floor(total / 1024)
    assert am.line_mean(total, 0) == 0
    assert am.line_sum([-32768] * am.LINE) == -(1 << 25)
    assert am.line_mean(-1, 1) == -1


# k-remap
def closed_form(registers, n):
    x = registers['x0'] + n * registers['d1'] + math.comb(n, 2) * registers['d2'] + math.comb(n, 3) * registers['d3']
    return am.wrap(x, 48)


@pytest.mark.parametrize('taps', [4, 5, 6, 7])
def test_kremap_against_cubic(taps):
    registers = am.cubic_registers(-3.7, 0.981, 2.3e-5, -7.5e-9)
    positions = am.kremap(registers['x0'], registers['d1'], registers['d2'], registers['d3'], taps)
    offset = (taps - 1) // 2 if taps % 2 else taps // 2 - 1
    for n, (base, phase) in enumerate(positions):
        x = closed_form(registers, n) + ((1 << 35) if taps % 2 else 0)
        assert base == (x >> 36) - offset
        assert phase == (x >> 30) & 63
        cubic = -3.7 + 0.981 * n + 2.3e-5 * n ** 2 - 7.5e-9 * n ** 3
        assert abs(closed_form(registers, n) / 2 ** 36 - cubic) < 2e-3


def test_kremap_defaults_and_wrap():
    registers = am.CORE_DEFAULTS
    d1 = registers['D1_LO'] | registers['D1_HI'] << 24
    assert am.kremap(0, d1, 0, 0, 6)[:3] == [(-2, 0), (-1, 0), (0, 0)]
    assert am.kremap(0, d1, 0, 0, 5)[:2] == [(-2, 32), (-1, 32)]
    top = (2047 << 36) + (63 << 30)
    assert am.kremap(top, 0, 0, 0, 6)[0] == (2045, 63)
    assert am.kremap(top, 0, 0, 0, 7)[0] == (2045, 31)
    assert am.kremap(-1 & am.MASK48, 0, 0, 0, 6)[0] == (-3, 63)


# PHASE table
@pytest.mark.parametrize('taps', [4, 5, 6, 7])
def test_phase_table_sums_to_one(taps):
    bits = am.weight_bits(taps)
    table = am.make_phase_table(taps)
    assert len(table) == 64
    for entry in table:
        assert entry < 1 << (taps * bits)
        assert sum(am.unpack_weights(entry, taps)) == 1 << (bits - 2)


@pytest.mark.parametrize('taps', [4, 6])
def test_even_taps_identity(taps):
    rng = random.Random(6)
    samples = [rng.randrange(-32768, 32761) for _ in range(am.LINE)]
    positions = am.kremap(0, 1 << 36, 0, 0, taps)
    y = am.interpolate(samples, 17, positions, taps, am.make_phase_table(taps))
    assert y == [am.sat(s - 17, 16) for s in samples]


@pytest.mark.parametrize('taps', [5, 7])
@pytest.mark.parametrize('offset', [0.0, 0.4, 0.6])
def test_odd_taps_centring(taps, offset):
    n = np.arange(am.LINE)
    samples = [int(v) for v in np.round(8000 * np.cos(2 * np.pi * 0.03 * n + 0.3))]
    x0 = round(offset * 2 ** 36)
    positions = am.kremap(x0, 1 << 36, 0, 0, taps)
    centre = (taps - 1) // 2
    for i, (base, phase) in enumerate(positions):
        assert base + centre == round(i + offset)
        assert (phase >= 32) == (offset <= 0.5)
    y = np.array(am.interpolate(samples, 0, positions, taps, am.make_phase_table(taps)))
    x = np.array([base + centre - 0.5 + phase / 64 for base, phase in positions])
    exact = 8000 * np.cos(2 * np.pi * 0.03 * x + 0.3)
    inner = slice(8, am.LINE - 8)
    assert np.abs(y[inner] - exact[inner]).max() < 8000 * 0.01
    if offset == 0.0:
        assert list(y) == samples


def test_interpolation_against_sinc():
    rng = np.random.default_rng(7)
    taps = 6
    n = np.arange(am.LINE)
    signal = lambda x: 6000 * np.cos(2 * np.pi * 0.11 * x + 1.0) + 3000 * np.sin(2 * np.pi * 0.043 * x)
    samples = [int(v) for v in np.round(signal(n))]
    registers = am.cubic_registers(2.25, 0.97, 1.0e-5, 0)
    positions = am.kremap(registers['x0'], registers['d1'], registers['d2'], registers['d3'], taps)
    y = np.array(am.interpolate(samples, 0, positions, taps, am.make_phase_table(taps)))
    x = np.array([base + 2 + phase / 64 for base, phase in positions])
    inner = (x > 4) & (x < am.LINE - 5)
    error = y[inner] - signal(x[inner])
    assert np.sqrt(np.mean(error ** 2)) < 9000 * 10 ** (-38 / 20)


def test_interpolation_saturates_and_zeroes_outside():
    taps = 6
    table = am.make_phase_table(taps)
    positions = [(0, 0), (3, 32), (-6, 10), (1024, 5), (-5, 0)]
    assert am.interpolate([32760] * am.LINE, -32768, positions, taps, table) == [32767, 32767, 0, 0, 0]
    assert am.interpolate([-32768] * am.LINE, 32767, positions, taps, table) == [-32768, -32768, 0, 0, 0]


# dispersion
def test_disperse_against_complex_product():
    rng = np.random.default_rng(8)
    table = am.make_disp_table(5.0, -2.0)
    y = [int(v) for v in rng.integers(-32768, 32768, am.LINE)]
    re, im = am.disperse(y, table)
    u = (np.arange(am.LINE) - 512) / 512
    phasor = np.exp(1j * (5.0 * u ** 2 - 2.0 * u ** 3))
    exact = np.array(y) * phasor / 4
    assert np.abs(np.array(re) - exact.real).max() <= 1.1
    assert np.abs(np.array(im) - exact.imag).max() <= 1.1
    assert am.disperse([32767, -32768], [32767 | 32767 << 32])[0] == [8191, -8192]


# FFT
def test_fft_against_dft():
    rng = np.random.default_rng(9)
    z = rng.integers(-8192, 8192, am.LINE) + 1j * rng.integers(-8192, 8192, am.LINE)
    z /= 2
    re = [int(v) for v in z.real.round()]
    im = [int(v) for v in z.imag.round()]
    out_re, out_im = am.fft(re, im)
    n = np.arange(am.LINE)
    dft = np.exp(-2j * np.pi * np.outer(n, n) / am.LINE) @ (np.array(re) + 1j * np.array(im)) / am.LINE
    error = np.array(out_re) + 1j * np.array(out_im) - dft[order()]
    assert np.abs(error).max() < 6
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5


def test_fft_tone_lands_in_its_bin():
    n = np.arange(am.LINE)
    for k in (0, 1, 37, 511, 700):
        z = 8000 * np.exp(2j * np.pi * k * n / am.LINE)
        out_re, out_im = am.fft([int(v) for v in z.real.round()], [int(v) for v in z.imag.round()])
        t = am.REV10.index(k)
        assert abs(out_re[t] - 8000) <= 4 and abs(out_im[t]) <= 4


def test_fft_stage_chain():
    rng = random.Random(10)
    re = [rng.randrange(-8192, 8192) for _ in range(am.LINE)]
    im = [rng.randrange(-8192, 8192) for _ in range(am.LINE)]
    chained = (re, im)
    for s in range(1, 11):
        chained = am.fft_stage(s, *chained)
    assert chained == am.fft(re, im)

    # check stage 1 by hand: sums, then differences, then -j on the last quarter
    out_re, out_im = am.fft_stage(1, re, im)
    for t in (0, 511, 512, 767, 768, 1023):
        a, b = (t % 512), (t % 512) + 512
        sign = 1 if t < 512 else -1
        value_re = am.sat(am.round_shift(re[a] + sign * re[b], 1), 14)
        value_im = am.sat(am.round_shift(im[a] + sign * im[b], 1), 14)
        if t >= 768:
            value_re, value_im = value_im, am.sat(-value_re, 14)
        assert (out_re[t], out_im[t]) == (value_re, value_im)


def test_twiddles():
    assert am.twiddle(0, 16) == (16384, 0)
    assert am.twiddle(2, 16) == (11585, 11585)
    assert am.twiddle(4, 16) == (0, 16384)
    for e in range(1024):
        c, s = am.twiddle(e, 1024)
        assert abs(c - 16384 * math.cos(2 * math.pi * e / 1024)) <= 0.5
        assert abs(s - 16384 * math.sin(2 * math.pi * e / 1024)) <= 0.5


# log magnitude
def test_log_magnitude_against_log2():
    rng = np.random.default_rng(11)
    powers = [int(p) for p in rng.integers(1, 1 << 27, 20000)] + [1, 2, 3, 2047, 2048, (1 << 27) - 1, 1 << 27]
    for power in powers:
        assert abs(am.log2_value(power) / 2048 - math.log2(power)) < 0.0039
    assert am.log2_value(1 << 20) == 20 * 2048 + am.CORR[0]
    assert am.log2_value(0) == 0


def test_log_magnitude_bins_and_zeroing():
    re = [0] * am.LINE
    im = [0] * am.LINE
    for t in range(am.LINE):
        re[t] = t % 97
        im[t] = -(t % 13)
    values, bins = am.log_magnitude(re, im, 8)
    assert bins == [am.rev10(t) for t in range(0, am.LINE, 2)]
    assert bins[:5] == [0, 256, 128, 384, 64]
    for i, t in enumerate(range(0, am.LINE, 2)):
        power = re[t] ** 2 + im[t] ** 2
        expected = 0 if bins[i] < 8 else am.log2_value(power)
        assert values[i] == expected
    assert values[0] == 0
