# Vectorized model against the scalar formulas

import numpy as np

import jaluit_sre as sre
from conftest import must_fail, textured
from scalar_reference import Scalar

CUSTOM = sre.Config(((-3, 60, 9, -2), (-8, 50, 30, -8), (-6, 38, 38, -6), (2, 12, 52, -2)),
                    (4, 28, 28, 4), 3, 45)
CASES = (
    (8, sre.Config.reset(), (0, 1, 2, 119, 238, 239)),
    (5, CUSTOM, (0, 60, 239)),
)


def check_against_scalar():
    rng = np.random.default_rng(3)
    for height, config, blocks in CASES:
        frame = textured(rng, height)
        scalar = Scalar(frame, config)
        for r in range((height + 3) // 4):
            row = sre.process_row(frame, r, config)
            for c in blocks:
                match, first, output = scalar.block(r, c)
                got = {name: int(getattr(row.matches, name)[c]) for name in match}
                assert got == match, f"height {height} block ({r}, {c}) match"
                assert np.array_equal(row.first_estimate[c], first), f"block ({r}, {c}) E0"
                assert np.array_equal(row.output[c], output), f"block ({r}, {c}) output"


def test_rows_match_scalar_formulas():
    check_against_scalar()


def test_scalar_comparison_fails_on_rounding_31(monkeypatch):
    monkeypatch.setattr(sre, "ROUND", 31)
    must_fail(check_against_scalar)
