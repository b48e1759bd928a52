import os
import random
import sys
import tempfile

import pytest

sys.path.insert(0, os.path.dirname(__file__))
import sabine_corr as corr  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def started_model(taps=32, centers=None, threshold=None):
    model = corr.Model(taps)
    for w, value in enumerate(corr.code_words(corr.m_sequence())):
        model.write(corr.CODE_BASE + w, value)
    if threshold is not None:
        model.write(corr.THRESHOLD, threshold)
    for zone, center in (centers or {}).items():
        model.write(corr.ZONE_SEL, zone)
        model.write(corr.ZONE_DATA, center)
    model.write(corr.CTRL, 1)
    return model


def photon_words(zone, stamps):
    return [corr.event_word(int(i == len(stamps) - 1), zone, t) for i, t in enumerate(stamps)]


def marker(zone):
    return corr.event_word(1, zone, corr.MARKER)


def frame_words(photons, frame_zones=range(64)):
    """photons(lane, zone) gives a list of timestamps; an empty list sends a marker."""
    lanes = [[] for _ in range(corr.LANES)]
    for zone in frame_zones:
        for lane in range(corr.LANES):
            stamps = photons(lane, zone)
            lanes[lane] += photon_words(zone, stamps) if stamps else [marker(zone)]
    return lanes


def records(model, taps=32):
    """Readout beats regrouped as (zone, quadrant) records."""
    per_record = taps // 4
    result = []
    for start in range(0, len(model.beats), per_record):
        counts = []
        for data, _ in model.beats[start:start + per_record]:
            for i in range(4):
                value = (data >> (16 * i)) & 0xFFFF
                counts.append(value - 0x10000 if value & 0x8000 else value)
        result.append(counts)
    return result


# PHASE AND TAPS

def test_phase_fold_equals_modulo():
    for stamp in range(corr.MARKER):
        assert corr.folded_phase(stamp) == stamp % corr.PERIOD


def test_taps_use_nine_chip_window():
    code = corr.m_sequence()
    rng = random.Random(3)
    for _ in range(2000):
        taps = rng.choice([24, 28, 32])
        center, photon_phase = rng.randrange(corr.PERIOD), rng.randrange(corr.PERIOD)
        delta = (photon_phase - center + taps // 2) % corr.PERIOD
        window_start = (delta >> 2) - 8
        for k, sign in enumerate(corr.tap_signs(code, center, photon_phase, taps)):
            chip = ((delta >> 2) + ((delta & 3) - k) // 4) % corr.CHIPS
            assert 0 <= ((delta >> 2) + ((delta & 3) - k) // 4) - window_start <= 8
            assert sign == (1 if code[chip] else -1)


def test_code_balance_cancels_ambient():
    code = corr.m_sequence()
    assert sum(code) == 256
    totals = [0] * 32
    for photon_phase in range(corr.PERIOD):
        for k, sign in enumerate(corr.tap_signs(code, 100, photon_phase, 32)):
            totals[k] += sign
    assert totals == [4] * 32


# COUNTING, SPLITS AND SATURATION

def test_single_photon_record():
    model = started_model(centers={0: 40})
    lanes = frame_words(lambda lane, zone: [1000] if (lane, zone) == (0, 0) else [])
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    assert records(model)[0] == corr.tap_signs(model.code, 40, 1000, 32)
    assert records(model)[1] == [0] * 32


def test_split_at_photon_limit():
    model = started_model()
    lanes = frame_words(lambda lane, zone: [7 + 2044 * (i % 60) for i in range(2100)]
                        if (lane, zone) == (2, 5) else [])
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    flushes = [f for f in model.flushes if f[0] == 1 and f[1] == 5]
    assert flushes == [(1, 5, False, 2047), (1, 5, True, 53)]
    record = records(model)[5 * 4 + 1]
    assert record == [2100 * s for s in corr.tap_signs(model.code, 0, 7, 32)]


def test_both_lanes_share_the_limit():
    model = started_model()
    lanes = frame_words(lambda lane, zone: [300] * 1030 if lane in (0, 1) and zone == 3 else [])
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    flushes = [f for f in model.flushes if f[0] == 0 and f[1] == 3]
    assert flushes == [(0, 3, False, 2047), (0, 3, True, 13)]


def test_counts_saturate():
    model = started_model()
    lanes = frame_words(lambda lane, zone: [500] * 17000 if lane in (6, 7) and zone == 9 else [])
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    signs = corr.tap_signs(model.code, 0, 500, 32)
    assert records(model)[9 * 4 + 3] == [32767 if s > 0 else -32768 for s in signs]


# READOUT

@pytest.mark.parametrize("taps", [24, 28, 32])
def test_zone_major_order_and_last(taps):
    model = started_model(taps)
    lanes = frame_words(lambda lane, zone: [0] * (1 + zone) if lane % 2 == 0 else [1] * (lane // 2))
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    assert len(model.beats) == 256 * taps // 4
    assert [last for _, last in model.beats].count(1) == 1 and model.beats[-1][1] == 1
    signs0 = corr.tap_signs(model.code, 0, 0, taps)
    signs1 = corr.tap_signs(model.code, 0, 1, taps)
    for index, record in enumerate(records(model, taps)):
        zone, quadrant = divmod(index, 4)
        assert record == [(1 + zone) * a + quadrant * b for a, b in zip(signs0, signs1)]


# PEAK TRACKER

@pytest.mark.parametrize("lock, detected, center, new_lock", [
    (0, True, 1000 + 4 * ((7 - 16) // 4), 1),
    (0, False, 1032, 0),
    (1, True, 991, 2),
    (1, False, 1000, 0),
    (2, True, 991, 3),
    (2, False, 1000, 1),
    (3, True, 991, 3),
    (3, False, 1000, 2),
])
def test_tracker_table(lock, detected, center, new_lock):
    counts = [0] * 32
    counts[7] = 40 if detected else 31
    counts[20] = counts[7]
    assert corr.track(counts, 1000, lock, 32, 32) == (center, new_lock)


def test_tracker_wraps_and_compares_signed():
    assert corr.track([-5] * 32, 2040, 0, 0, 32) == (28, 0)
    assert corr.track([0] * 32, 2040, 0, 0, 32) == (2024, 1)
    assert corr.track([32767] * 32, 5, 2, 40000, 32) == (5, 1)


def test_release_applies_tracker_and_arms():
    model = started_model(centers={64 + 2: 500 | (1 << 11)}, threshold=10)
    lanes = frame_words(lambda lane, zone: [700] * 20 if (lane, zone) == (3, 2) else [])
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    counts = records(model)[2 * 4 + 1]
    expected = corr.track(counts, 500, 1, 10, 32)
    model.write(corr.ZONE_SEL, 66)
    assert model.read(corr.ZONE_DATA) == expected[0] | (expected[1] << 11) | (1 << 13)


# ARMING AND ENABLE

def test_lanes_wait_for_enable():
    model = corr.Model(32)
    model.push(0, [marker(0)])
    assert model.blocked_lanes() == [0]
    model.write(corr.CTRL, 1)
    assert model.blocked_lanes() == []


def test_next_frame_waits_for_release():
    model = started_model()
    lanes = frame_words(lambda lane, zone: [])
    for lane in range(6):
        model.push(lane, lanes[lane] + [marker(0)])
    assert model.blocked_lanes() == list(range(6))
    assert model.read(corr.STATUS) >> 9 & 63 == 0
    for lane in (6, 7):
        model.push(lane, lanes[lane][:1])
    assert model.blocked_lanes() == []
    assert len(model.beats) == 4 * 8


def test_enable_clear_holds_releases():
    model = started_model()
    model.write(corr.CTRL, 0)
    lanes = frame_words(lambda lane, zone: [])
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane] + [marker(0)])
    assert model.blocked_lanes() == list(range(8))
    assert (model.read(corr.STATUS) >> 1) & 255 == 0
    model.write(corr.CTRL, 1)
    assert model.blocked_lanes() == []
    assert (model.read(corr.STATUS) >> 1) & 255 == 255
    assert len(model.beats) == 2048 + 32


# LANE RULE AND REGISTERS

def test_lane_rule_error_counts_at_position():
    model = started_model()
    lanes = frame_words(lambda lane, zone: [1200] if (lane, zone) == (5, 10) else [])
    lanes[5] = [corr.event_word(1, 11, 1200) if w == corr.event_word(1, 10, 1200) else w for w in lanes[5]]
    for lane in range(corr.LANES):
        model.push(lane, lanes[lane])
    assert model.read(corr.LANE_ERR) == 1 << 5
    assert records(model)[10 * 4 + 2] == corr.tap_signs(model.code, 0, 1200, 32)
    model.write(corr.LANE_ERR, 0x0F)
    assert model.read(corr.LANE_ERR) == 1 << 5
    model.write(corr.LANE_ERR, 1 << 5)
    assert model.read(corr.LANE_ERR) == 0


def test_register_map():
    model = corr.Model(32)
    assert [model.read(a) for a in range(6)] == [0, 1, 32, 0, 0, 0]
    model.write(corr.THRESHOLD, 0x12345)
    assert model.read(corr.THRESHOLD) == 0x2345
    model.write(corr.ZONE_SEL, 77)
    model.write(corr.ZONE_DATA, 0xFFFF_FFFF)
    assert model.read(corr.ZONE_DATA) == (2047 % 2044) | (3 << 11)
    model.write(corr.CODE_BASE, 1)
    model.write(corr.CODE_BASE + 15, 0xFFFF_FFFF)
    assert model.read(corr.CODE_BASE + 15) == 0x7FFF_FFFF
    assert model.read(corr.CODE_BASE) == 1
    model.write(0x06, 5)
    model.write(0x20, 5)
    assert model.read(0x06) == 0 and model.read(0x20) == 0 and model.read(0xFF) == 0
    model.write(corr.STATUS, 0xFFFF_FFFF)
    assert model.read(corr.STATUS) == 1


def test_reset_restarts_lanes_and_registers():
    model = started_model(threshold=5)
    model.push(0, photon_words(0, [9, 10]) + photon_words(1, [11]))
    model.reset()
    assert model.read(corr.THRESHOLD) == 32 and model.read(corr.CODE_BASE) == 0
    model.write(corr.CTRL, 1)
    model.push(0, [marker(0)])
    assert model.partitions[0].positions[0] == (0, 1)


# COMMITTED VECTOR CASE

def test_vector_case_is_current():
    case = os.path.join(ROOT, "tests", "cases", "vectors")
    with tempfile.TemporaryDirectory() as scratch:
        corr.write_vectors(scratch, 1, 32, 2)
        for name in ("setup.hex", "lanes.hex", "expect.hex", "final.hex"):
            with open(os.path.join(case, name)) as committed, open(os.path.join(scratch, name)) as fresh:
                assert committed.read().split("\n", 1)[1] == fresh.read().split("\n", 1)[1], name
