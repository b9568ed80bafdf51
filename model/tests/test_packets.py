# Packets, tables and the line model

import random

import numpy as np

from model import ascan_model as am


def loaded_model(taps=am.TAPS, a2=0.0, a3=0.0):
    model = am.AscanModel(taps)
    for packet in am.table_packets(am.TARGET_PHASE, am.make_phase_table(taps)):
        assert model.packet(packet)
    for packet in am.table_packets(am.TARGET_DISP, am.make_disp_table(a2, a3)):
        assert model.packet(packet)
    return model


# headers and packet sizes
def test_header_fields():
    word = am.header(3, 300, 384)
    assert word >> 22 == 3 and (word >> 9) & 511 == 300 and word & 511 == 384
    assert am.header(1, 0, 0) == 1 << 22


def test_table_packets_round_trip():
    rng = random.Random(20)
    phase = [rng.randrange(1 << 64) for _ in range(am.PHASES)]
    disp = [rng.randrange(1 << 64) for _ in range(am.DISP_ENTRIES)]
    phase_packets = am.table_packets(am.TARGET_PHASE, phase)
    disp_packets = am.table_packets(am.TARGET_DISP, disp)
    assert len(phase_packets) == 1 and len(phase_packets[0]) == 193
    assert len(disp_packets) == 4
    assert all(len(p) <= 512 and all(0 <= w < 1 << 24 for w in p) for p in disp_packets)
    model = am.AscanModel()
    for packet in phase_packets + disp_packets:
        assert model.packet(packet)
    assert model.phase_table == phase
    assert model.disp_table == disp


def test_register_packets_round_trip():
    registers = am.cubic_registers(1.25, 0.99, 1e-5, -1e-9)
    words = am.core_register_words(registers['x0'], registers['d1'], registers['d2'], registers['d3'], 20, 0)
    model = am.AscanModel()
    for packet in am.register_packets(am.TARGET_CORE, 0, words):
        assert model.packet(packet)
    used = model.registers()
    assert [used[n] for n in ('X0', 'D1', 'D2', 'D3')] == [registers[n] for n in ('x0', 'd1', 'd2', 'd3')]
    assert used['ZERO_BINS'] == 20 and used['MEAN_ENABLE'] == 0
    model.core_reset()
    assert model.core == am.CORE_DEFAULTS
    assert model.registers()['D1'] == 1 << 36


def test_malformed_and_partial_packets():
    model = am.AscanModel()
    assert not model.packet([am.header(am.TARGET_CAM, 0, 2), 9])
    assert not model.packet([am.header(am.TARGET_CAM, 0, 1), 9, 9])
    assert model.cam['BG_STEP'] == 4
    assert model.packet([am.header(am.TARGET_CAM, 0, 3), 0x1ff, 0, 5])
    assert model.cam == {'BG_STEP': 0xff, 'CONTROL': 0}
    assert model.packet([am.header(am.TARGET_CORE, 8, 4), 0x3ff, 0, 1, 2])
    assert model.core['ZERO_BINS'] == 0x1ff and model.core['MEAN_ENABLE'] == 0

    # trailing part of an entry and entries beyond the table
    model.phase_table = [7] * am.PHASES
    assert model.packet([am.header(am.TARGET_PHASE, 63, 8), 1, 2, 0x13, 4, 5, 6, 7, 8])
    assert model.phase_table[63] == 1 | 2 << 24 | 0x13 << 48
    assert model.phase_table[:63] == [7] * 63
    assert model.packet([am.header(am.TARGET_PHASE, 2, 5), 1, 2, 3, 4, 5, 6][:6])
    assert model.phase_table[2] == 1 | 2 << 24 | 3 << 48 and model.phase_table[3] == 7
    assert model.packet([am.header(am.TARGET_DISP, 0, 0)])


# whole lines
def test_line_drop_tags_and_background():
    rng = random.Random(21)
    model = loaded_model()
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    before = list(model.bg)
    short = [rng.randrange(1 << 24) for _ in range(100)]
    assert model.line(short) is None
    _, expected = am.background_line(before, short, 4, False)
    assert model.bg == expected
    result = model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    assert result['tag'] == 2 and not result['seeded']
    model.frame_start()
    assert model.line([0] * am.PAIRS)['tag'] == 0


def test_line_without_tables_is_refused():
    model = am.AscanModel()
    model.seeding = False
    try:
        model.line([0] * am.PAIRS)
    except RuntimeError:
        return
    raise AssertionError('a line ran on unloaded tables')


def test_line_peak_at_fringe_depth():
    model = loaded_model()
    n = np.arange(am.LINE)
    flat = [int(1000) | int(1000) << 12] * am.PAIRS
    model.line(flat)
    pixels = np.round(1000 + 300 * np.cos(2 * np.pi * 77 * n / am.LINE)).astype(int)
    result = model.line([int(pixels[2 * q]) | int(pixels[2 * q + 1]) << 12 for q in range(am.PAIRS)])
    assert result['mean'] == 0
    assert result['samples'][:4] == [int(8 * (p - 1000)) for p in pixels[:4]]
    peak = result['bins'][int(np.argmax(result['values']))]
    assert peak == 77
    assert all(v == 0 for v, k in zip(result['values'], result['bins']) if k < 8)
    assert len(result['values']) == len(result['bins']) == am.PAIRS
    assert len(result['fft_re']) == len(result['y']) == len(result['positions']) == am.LINE


def test_line_speed():
    import time
    model = loaded_model(a2=4.0, a3=-1.0)
    rng = random.Random(22)
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    start = time.perf_counter()
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    assert time.perf_counter() - start < 0.5


# dropped-packet state
def resume_packet():
    return am.register_packets(am.TARGET_CAM, 1, [2])[0]


def test_dropped_packet_stops_lines_until_resume():
    rng = random.Random(23)
    model = loaded_model()
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    assert not model.packet([am.header(am.TARGET_DISP, 0, 4), 1, 2, 3])
    assert model.halted

    # lines are dropped with their tags, while good packets still apply
    assert model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)]) is None
    assert model.packet(am.register_packets(am.TARGET_CORE, 8, [33])[0])
    assert model.halted and model.core['ZERO_BINS'] == 33
    assert model.packet(am.register_packets(am.TARGET_CAM, 1, [1])[0])
    assert model.halted
    assert model.packet(resume_packet())
    assert not model.halted and model.cam['CONTROL'] == 0
    result = model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    assert result['tag'] == 2 and result['registers']['ZERO_BINS'] == 33


def test_every_kind_of_dropped_packet_halts():
    for words in ([am.header(am.TARGET_CAM, 0, 2), 9],
                  [am.header(am.TARGET_CORE, 8, 1), 9, 9],
                  [am.header(am.TARGET_PHASE, 0, 600 % 512)] + [0] * 600):
        model = loaded_model()
        assert not model.packet(words)
        assert model.halted
    model = loaded_model()
    model.packet_dropped()
    assert model.halted

    # a malformed RESUME is itself a dropped packet
    assert not model.packet([am.header(am.TARGET_CAM, 1, 2), 2])
    assert model.halted


def test_cam_reset_leaves_dropped_state():
    rng = random.Random(24)
    model = loaded_model()
    model.packet_dropped()
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    model.cam_reset()
    assert not model.halted and model.seeding
    assert model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])['seeded']


def test_halted_line_updates_background():
    rng = random.Random(25)
    model = loaded_model()
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    model.packet_dropped()
    before = list(model.bg)
    pairs = [rng.randrange(1 << 24) for _ in range(am.PAIRS)]
    assert model.line(pairs) is None
    _, expected = am.background_line(before, pairs, 4, False)
    assert model.bg == expected and model.tag == 2


# packets cut by the rise of cam_frame_valid
def test_cam_packet_cut_by_frame_rise_writes_nothing():
    rng = random.Random(26)
    model = loaded_model()
    model.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    assert not model.seeding and not model.halted
    words = am.register_packets(am.TARGET_CAM, 0, [200, 3])[0]
    for rise in (1, len(words) - 1):
        cut = model.fork()
        cut.line([0] * am.PAIRS)
        assert cut.tag == 2
        assert not cut.packet(words, frame_rise_at=rise)
        assert cut.halted and not cut.seeding and cut.cam['BG_STEP'] == 4 and cut.tag == 0

        # the frame's lines update the background with the old step and are dropped
        before = list(cut.bg)
        pairs = [rng.randrange(1 << 24) for _ in range(am.PAIRS)]
        assert cut.line(pairs) is None
        _, expected = am.background_line(before, pairs, 4, False)
        assert cut.bg == expected and cut.tag == 1


def test_cut_resume_leaves_lines_stopped():
    model = loaded_model()
    model.packet_dropped()
    assert not model.packet(am.register_packets(am.TARGET_CAM, 1, [2])[0], frame_rise_at=1)
    assert model.halted and model.line([0] * am.PAIRS) is None
    assert model.packet(resume_packet())
    assert model.line([0] * am.PAIRS) is not None


def test_every_target_cut_by_frame_rise_is_dropped():
    for words in (am.register_packets(am.TARGET_CORE, 8, [40, 0])[0],
                  am.table_packets(am.TARGET_PHASE, am.make_phase_table(am.TAPS))[0],
                  am.table_packets(am.TARGET_DISP, am.make_disp_table(1.0, 0.0))[0]):
        model = loaded_model()
        before = model.state()
        assert not model.packet(words, frame_rise_at=len(words) - 1)
        assert model.halted
        assert model.state()[:6] == before[:6]


def test_frame_rise_after_last_word_keeps_packet():
    model = loaded_model()
    model.packet_dropped()
    model.line([0] * am.PAIRS)
    words = am.register_packets(am.TARGET_CAM, 0, [12, 3])[0]
    assert model.packet(words, frame_rise_at=len(words))
    assert not model.halted and model.seeding and model.cam['BG_STEP'] == 12 and model.tag == 0
    result = model.line([0] * am.PAIRS)
    assert result['seeded'] and result['tag'] == 0


# outcomes left open by the interface
def test_fork_follows_kept_and_dropped_packet():
    rng = random.Random(27)
    kept = loaded_model()
    kept.line([rng.randrange(1 << 24) for _ in range(am.PAIRS)])
    dropped = kept.fork()
    words = am.table_packets(am.TARGET_DISP, am.make_disp_table(2.0, -1.0))[1]
    assert kept.packet(words)
    dropped.packet_dropped()
    assert kept.disp_table != dropped.disp_table and not kept.halted

    # the dropped side loses its lines, and both agree again after the resent packet and RESUME
    pairs = [rng.randrange(1 << 24) for _ in range(am.PAIRS)]
    assert kept.line(pairs) is not None and dropped.line(pairs) is None
    for model in (kept, dropped):
        assert model.packet(words) and model.packet(resume_packet())
    assert kept.state() == dropped.state()
