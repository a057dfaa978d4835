# Refiner convergence and saturation

import numpy as np

import jaluit_sre as sre
from conftest import must_fail
from scalar_reference import Scalar

RESET = sre.Config.reset()
EXTREME = (127, -128, 127, -62)


def check_convergence(rng):
    source = np.full((4, 4), 500)

    # a flat offset is removed in one pass and stays removed
    for passes in (1, 2, 3):
        refined = sre.refine(np.full((8, 8), 520), source, RESET.down, RESET.coef, passes)
        assert np.all(refined == 500), passes

    # an uneven first estimate gets closer every pass, in summed residual
    estimate = 500 + rng.integers(-40, 41, (8, 8))
    trace = []
    final = sre.refine(estimate, source, RESET.down, RESET.coef, 3, trace=trace)
    trace.append(sre.residual(source, sre.downsample(final, RESET.down)))
    errors = [int(np.abs(step).sum()) for step in trace]
    assert all(later < earlier for earlier, later in zip(errors, errors[1:])), errors
    assert errors[-1] * 4 < errors[0], errors


def test_flat_block_converges(rng):
    check_convergence(rng)


def test_convergence_check_fails_with_residual_sign_reversed(monkeypatch, rng):
    monkeypatch.setattr(sre, "residual",
                        lambda source, downsampled: sre.saturate_residual(downsampled - source))
    must_fail(check_convergence, rng)


# A checkerboard of +-1023 under the extreme taps saturates both up-sampling stages.
def check_saturation():
    rows, columns = np.indices((4, 4))
    residuals = np.where((rows + columns) % 2, -1023, 1023)
    coef = (RESET.coef[0], EXTREME, RESET.coef[2], EXTREME)
    stats = {}
    up = sre.upsample(residuals, coef, stats)
    assert stats["horizontal"] > 0 and stats["vertical"] > 0
    assert up.min() >= -2048 and up.max() <= 2047
    assert up[0, 4] == 2047 and up[1, 4] == -2048

    # the whole loop agrees with the formulas
    config = sre.Config(coef, RESET.down, 3, 32)
    estimate = np.where((np.indices((8, 8)).sum(axis=0) // 2) % 2, 0, 1023)
    source = np.where((rows + columns) % 2, 1023, 0)
    scalar = Scalar(np.zeros((1, 992), dtype=np.int64), config)
    expected = scalar.refine(estimate.tolist(), source.tolist())
    assert np.array_equal(sre.refine(estimate, source, config.down, coef, 3), expected)


def test_residual_stages_saturate():
    check_saturation()


def test_saturation_check_fails_without_saturation(monkeypatch):
    monkeypatch.setattr(sre, "saturate_residual", lambda values: values)
    must_fail(check_saturation)
