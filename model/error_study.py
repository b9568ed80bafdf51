# Fixed-point error study

import argparse
import math

import numpy as np

from model import ascan_model as am

CUBIC = (1.5, 0.985, 2.0e-5, -8.0e-9)
DISPERSION = (6.0, -2.5)
REFLECTORS = [(40, 300.0), (133, 60.0), (262, 12.0), (401, 3.0)]


def kaiser_response(taps, beta, frequencies, quantized=True):
    shift = am.weight_bits(taps) - 2
    errors = []
    for phase in range(am.PHASES):
        weights = am.sinc_weights(taps, phase, beta)
        if quantized:
            weights = [w / (1 << shift) for w in am.quantize_weights(weights, shift)]
        d = np.arange(taps) - (taps / 2 - 1) - phase / am.PHASES
        response = np.exp(-2j * np.pi * np.outer(frequencies, d)) @ np.array(weights)
        errors.append(np.abs(response - 1) ** 2)
    return np.sqrt(np.mean(errors, axis=0))


def usable_band(errors_db, frequencies, limit):
    above = np.nonzero(errors_db > limit)[0]
    return frequencies[above[0] - 1] if len(above) else frequencies[-1]


def study_kernel():
    print('PHASE kernel: rms error of a complex tone over the 64 phases')
    frequencies = np.linspace(0, 0.5, 501)
    print('  taps  beta  band(-40 dB)  band(-30 dB)  error at 0.1  error at 0.25 cycles/sample')
    for taps, betas in ((4, (3.5, 4.0, 4.5)), (5, (4.5, 5.0, 5.5)), (6, (3.5, 3.75, 4.0, 4.5, 5.0)), (7, (4.5, 5.0, 5.5))):
        for beta in betas:
            errors = 20 * np.log10(kaiser_response(taps, beta, frequencies) + 1e-15)
            mark = ' *' if beta == am.KAISER_BETA[taps] else ''
            print('  %4d  %4.2f  %12.3f  %12.3f  %9.1f dB  %9.1f dB%s' % (
                taps, beta, usable_band(errors, frequencies, -40), usable_band(errors, frequencies, -30),
                errors[100], errors[250], mark))


def study_log():
    print('log magnitude: error of value/2048 against log2 P')
    worst = 0.0
    for m in range(2048):
        corrected = (m + am.CORR[m >> 5]) / 2048
        for f in (m / 2048, (m + 1) / 2048 - 2.0 ** -27):
            worst = max(worst, abs(math.log2(1 + f) - corrected))
    print('  largest error over all 28-bit P: %.5f (%.2f LSB of 1/2048, %.4f dB of power)' % (
        worst, worst * 2048, worst * 10 * math.log10(2)))
    return worst


def make_line(rng, registers, level=1.0):
    n = np.arange(am.LINE)
    c0, c1, c2, c3 = CUBIC
    positions = c0 + c1 * n + c2 * n ** 2 + c3 * n ** 3
    pixel = np.arange(am.LINE)
    sample_index = np.interp(pixel, positions, n)
    u = (sample_index - 512) / 512
    dispersion = DISPERSION[0] * u ** 2 + DISPERSION[1] * u ** 3
    envelope = 200 + 2400 * np.exp(-((pixel - 520) / 330.0) ** 2)
    fringes = np.zeros(am.LINE)
    for depth, amplitude in REFLECTORS:
        phase = rng.uniform(0, 2 * np.pi)
        fringes += level * amplitude * envelope / 2600 * np.cos(2 * np.pi * depth * sample_index / 1024 - dispersion + phase)
    noise = rng.normal(0, 1, am.LINE) * np.sqrt(0.16 * envelope + 4)
    pixels = np.clip(np.round(envelope + fringes + noise), 0, 4095).astype(int)
    return pixels, envelope


def pairs_of(pixels):
    return [int(pixels[2 * q]) | int(pixels[2 * q + 1]) << 12 for q in range(am.PAIRS)]


def float_chain(pixels, bg, registers, taps):
    samples = (16.0 * pixels - np.array(bg)) / 2
    mean = samples.mean() if registers['MEAN_ENABLE'] else 0.0
    centred = samples - mean
    n = np.arange(am.LINE)
    x = sum(c * n ** p for p, c in enumerate(CUBIC))
    beta = am.KAISER_BETA[taps]
    base = np.floor(x + (0.5 if taps % 2 else 0)).astype(int) - (taps - 1) // 2 if taps % 2 else np.floor(x).astype(int) - (taps // 2 - 1)
    y = np.zeros(am.LINE)
    half = taps / 2
    for k in range(taps):
        index = base + k
        d = index - x
        weight = np.sinc(d) * np.i0(beta * np.sqrt(np.clip(1 - (d / half) ** 2, 0, None))) / np.i0(beta)
        valid = (index >= 0) & (index < am.LINE)
        y += np.where(valid, weight * centred[np.clip(index, 0, am.LINE - 1)], 0)
        if k == 0:
            norm = np.zeros(am.LINE)
        norm += weight
    y /= norm
    u = (n - 512) / 512
    phasor = np.exp(1j * (DISPERSION[0] * u ** 2 + DISPERSION[1] * u ** 3))
    z = y * phasor / 4
    return z, np.fft.fft(z) / 1024


def snr_db(reference, error):
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


def study_chain(lines, seed, level):
    rng = np.random.default_rng(seed)
    model = am.AscanModel()
    registers = am.cubic_registers(*CUBIC)
    words = am.core_register_words(registers['x0'], registers['d1'], registers['d2'], registers['d3'])
    for packet in am.register_packets(am.TARGET_CORE, 0, words):
        model.packet(packet)
    for packet in am.table_packets(am.TARGET_PHASE, am.make_phase_table(model.taps)):
        model.packet(packet)
    for packet in am.table_packets(am.TARGET_DISP, am.make_disp_table(*DISPERSION)):
        model.packet(packet)

    # start from a settled background, the envelope itself
    _, envelope = make_line(rng, registers)
    model.bg = [int(round(16 * v)) for v in envelope]
    model.seeding = False

    order = [am.rev10(t) for t in range(0, am.LINE, 2)]
    fft_ref = []
    fft_err = []
    chain_ref = []
    chain_err = []
    log_errors = []
    peak_errors = []
    schedules = {'1111111111': [], '1111111110': [], '1111111100': []}
    largest = 0
    for _ in range(lines):
        pixels, _ = make_line(rng, registers, level)
        bg = list(model.bg)
        result = model.line(pairs_of(pixels))
        z = np.array(result['re']) + 1j * np.array(result['im'])
        largest = max(largest, np.abs(z).max())

        # FFT alone, against a float transform of the same input
        exact = np.fft.fft(z) / 1024
        fixed = np.array(result['fft_re']) + 1j * np.array(result['fft_im'])
        ordered = exact[[am.rev10(t) for t in range(am.LINE)]]
        fft_ref.append(ordered)
        fft_err.append(fixed - ordered)
        for schedule, store in schedules.items():
            shifts = [int(c) for c in schedule]
            expected = ordered * 2.0 ** (10 - sum(shifts))
            re, im = am.fft(result['re'], result['im'], shifts)
            trial = np.array(re) + 1j * np.array(im)
            store.append(snr_db(expected, trial - expected))

        # whole chain, against a float chain from the same pixels and background
        _, spectrum = float_chain(pixels, bg, result['registers'], model.taps)
        positive = spectrum[order]
        fixed_positive = fixed[0::2]
        chain_ref.append(positive)
        chain_err.append(fixed_positive - positive)
        power = np.abs(positive) ** 2
        values = np.array(result['values']) / 2048
        bins = np.array(result['bins'])
        strong = (power >= 1024) & (bins >= result['registers']['ZERO_BINS'])
        log_errors.append(np.abs(values[strong] - np.log2(power[strong])))
        peak_errors.append([abs(values[list(bins).index(depth)] - np.log2(power[list(bins).index(depth)]))
                            * 10 * math.log10(2) for depth, _ in REFLECTORS])

    fft_ref = np.concatenate(fft_ref)
    fft_err = np.concatenate(fft_err)
    chain_ref = np.concatenate(chain_ref)
    chain_err = np.concatenate(chain_err)
    log_errors = np.concatenate(log_errors)
    print('lines: %d, fringe level %.2f, largest |re + j im| into the FFT %.0f of 8192' % (lines, level, largest))
    tone = np.exp(2j * np.pi * 100.3 * np.arange(am.LINE) / 1024) * 8000
    re, im = am.fft([int(v) for v in np.round(tone.real)], [int(v) for v in np.round(tone.imag)])
    full = np.fft.fft(np.round(tone.real) + 1j * np.round(tone.imag))[[am.rev10(t) for t in range(am.LINE)]] / 1024
    print('  FFT of a tone of amplitude 8000: SNR %.1f dB, largest error %.2f LSB' % (
        snr_db(full, np.array(re) + 1j * np.array(im) - full), np.abs(np.array(re) + 1j * np.array(im) - full).max()))
    print('  FFT against float FFT of the same input: SNR %.1f dB, largest error %.2f LSB, rms %.2f LSB' % (
        snr_db(fft_ref, fft_err), np.abs(fft_err).max(), np.sqrt(np.mean(np.abs(fft_err) ** 2))))
    for schedule, store in schedules.items():
        print('  scaling %s (1 = halving, stages 1 to 10): mean SNR %.1f dB, worst %.1f dB' % (
            schedule, np.mean(store), np.min(store)))
    print('  chain against float chain, positive bins: SNR %.1f dB, largest error %.2f LSB' % (
        snr_db(chain_ref, chain_err), np.abs(chain_err).max()))
    print('  bin values where float |X| >= 32 LSB: largest error %.3f dB, rms %.3f dB' % (
        log_errors.max() * 10 * math.log10(2), np.sqrt(np.mean(log_errors ** 2)) * 10 * math.log10(2)))
    worst = np.max(peak_errors, axis=0)
    print('  reflector peaks (bin: largest error): ' + ', '.join(
        '%d: %.2f dB' % (depth, error) for (depth, _), error in zip(REFLECTORS, worst)))
    noise_bins = np.ones(am.PAIRS, bool)
    for depth, _ in REFLECTORS:
        noise_bins[max(0, depth - 12):depth + 13] = False
    noise_bins[:16] = False
    floor = np.sqrt(np.mean(np.abs(chain_ref.reshape(lines, -1)[:, noise_bins]) ** 2))
    print('  float chain noise floor %.2f LSB rms per bin, fixed-point error %.2f LSB rms per bin' % (
        floor, np.sqrt(np.mean(np.abs(chain_err) ** 2))))


def main():
    parser = argparse.ArgumentParser(description='Error figures of the fixed-point model')
    parser.add_argument('--lines', type=int, default=20)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    study_kernel()
    study_log()
    for level in (1.0, 6.0):
        study_chain(args.lines, args.seed, level)


if __name__ == '__main__':
    main()
