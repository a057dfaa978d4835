# Filters, weights and the match record

import numpy as np

import jaluit_sre as sre
from conftest import must_fail

EXTREME = (127, -128, 127, -62)
ORIGINAL_WEIGHTS = sre.weights
ORIGINAL_PACK = sre.pack_record


def check_pixel_rounding():
    assert sre.pixel_filter((0, 64, 0, 0), [7, 300, 9, 1]) == 300
    assert sre.pixel_filter((16, 16, 16, 16), [1, 0, 0, 1]) == 1
    assert sre.pixel_filter((16, 16, 16, 16), [0, 0, 0, 1]) == 0
    assert sre.pixel_filter((-4, 54, 16, -2), [100, 201, 300, 400]) == 226


def test_pixel_filter_rounds_half_up():
    check_pixel_rounding()


def test_pixel_rounding_check_fails_without_round(monkeypatch):
    monkeypatch.setattr(sre, "ROUND", 0)
    must_fail(check_pixel_rounding)


def check_pixel_clamp():
    assert sre.pixel_filter((-4, 36, 36, -4), [0, 1023, 1023, 0]) == 1023
    assert sre.pixel_filter((-4, 36, 36, -4), [1023, 0, 0, 1023]) == 0


def test_pixel_filter_clamps():
    check_pixel_clamp()


def test_pixel_clamp_check_fails_without_clamp(monkeypatch):
    monkeypatch.setattr(sre, "clamp_pixel", lambda values: values)
    must_fail(check_pixel_clamp)


# The vertical stage must read clamped horizontal results: 435, not 419.
def check_two_stage_clamp():
    frame = np.full((4, 992), 500, dtype=np.int64)
    frame[[0, 3], 99:103] = [0, 1023, 1023, 0]
    config = sre.Config.reset()
    plane = sre.quarter_plane(frame, 0, config.coef)
    assert plane[4 * 1 + 2 + 8, 4 * 100 + 2] == 435


def unclamped_horizontal(lines, coef):
    lines = np.asarray(lines, dtype=np.int64)
    padded = np.pad(lines, ((0, 0), (1, 2)), mode="edge")
    samples = np.stack([padded[:, t:t + lines.shape[1]] for t in range(4)], axis=-1)
    return np.stack([(sre.tap_sum(coef[p], samples) + 32) >> 6 for p in range(4)], axis=-1)


def test_vertical_stage_reads_clamped_horizontal_results():
    check_two_stage_clamp()


def test_two_stage_check_fails_with_unclamped_horizontal(monkeypatch):
    monkeypatch.setattr(sre, "horizontal_phases", unclamped_horizontal)
    must_fail(check_two_stage_clamp)


def check_residual_rounding():
    assert sre.residual_filter((0, 64, 0, 0), [0, -700, 0, 0]) == -700
    assert sre.residual_filter((1, 0, 0, 0), [-33, 0, 0, 0]) == -1
    assert sre.residual_filter((1, 0, 0, 0), [-32, 0, 0, 0]) == 0
    assert sre.residual_filter((1, 0, 0, 0), [-97, 0, 0, 0]) == -2
    assert sre.residual_filter((1, 0, 0, 0), [31, 0, 0, 0]) == 0
    assert sre.residual_filter((1, 0, 0, 0), [32, 0, 0, 0]) == 1


def truncating_filter(taps, samples, stats=None, stage=None):
    total = sre.tap_sum(taps, samples) + 32
    return sre.saturate_residual(np.trunc(total / 64).astype(np.int64))


def test_residual_filter_shifts_arithmetically():
    check_residual_rounding()


def test_residual_rounding_check_fails_on_truncation(monkeypatch):
    monkeypatch.setattr(sre, "residual_filter", truncating_filter)
    must_fail(check_residual_rounding)


def check_residual_saturation():
    assert sre.residual_filter(EXTREME, [1023, -1023, 1023, -1023]) == 2047
    assert sre.residual_filter(EXTREME, [-1023, 1023, -1023, 1023]) == -2048
    assert sre.residual_filter(EXTREME, [100, -100, 100, -100]) == 694


def test_residual_filter_saturates_to_12_bits():
    check_residual_saturation()


def test_residual_saturation_check_fails_without_saturation(monkeypatch):
    monkeypatch.setattr(sre, "saturate_residual", lambda values: values)
    must_fail(check_residual_saturation)


def check_weights():
    cases = {(0, 0): (32, 32), (0, 7): (64, 0), (5, 5): (32, 32), (1, 2): (43, 21),
             (2, 3): (38, 26), (100, 16368): (64, 0), (300, 301): (32, 32)}
    for (s1, s2), expected in cases.items():
        w1, w2 = sre.weights(s1, s2)
        assert (int(w1), int(w2)) == expected, (s1, s2)


def weights_sum_zero_64(s1, s2):
    w1, w2 = ORIGINAL_WEIGHTS(s1, s2)
    zero = (np.asarray(s1) + np.asarray(s2)) == 0
    return np.where(zero, 64, w1), np.where(zero, 0, w2)


def weights_without_rounding(s1, s2):
    s1 = np.asarray(s1, dtype=np.int64)
    s2 = np.asarray(s2, dtype=np.int64)
    total = s1 + s2
    w1 = np.where(total == 0, 32, 64 * s2 // np.maximum(total, 1))
    return w1, 64 - w1


def test_weights():
    check_weights()


def test_weights_check_fails_on_sum_zero_64(monkeypatch):
    monkeypatch.setattr(sre, "weights", weights_sum_zero_64)
    must_fail(check_weights)


def test_weights_check_fails_without_rounding(monkeypatch):
    monkeypatch.setattr(sre, "weights", weights_without_rounding)
    must_fail(check_weights)


# fields placed by hand: w2 21, w1 43, dv2 7, dh2 31, dv1 -4, dh1 -32, s2 9, s1 5
def check_record_layout():
    record = sre.pack_record(5, 9, -32, -4, 31, 7, 43, 21)
    assert record == 0x0AAB_77F2_0002_4005
    assert sre.unpack_record(record) == dict(s1=5, s2=9, dh1=-32, dv1=-4, dh2=31, dv2=7,
                                             w1=43, w2=21)


def swapped_record(s1, s2, dh1, dv1, dh2, dv2, w1, w2):
    return ORIGINAL_PACK(s1, s2, dv1, dh1, dh2, dv2, w1, w2)


def test_record_layout():
    check_record_layout()


def test_record_check_fails_with_swapped_offsets(monkeypatch):
    monkeypatch.setattr(sre, "pack_record", swapped_record)
    must_fail(check_record_layout)
