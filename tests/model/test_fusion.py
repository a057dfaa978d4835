# Fusion window clamp

import numpy as np

import jaluit_sre as sre
from conftest import must_fail, textured
from scalar_reference import Scalar

# phase 0 with a non-zero tap 3, so line 4r+7 would count without the clamp
CONFIG = sre.Config(((-4, 56, 20, -8), (-4, 54, 16, -2), (-4, 36, 36, -4), (-2, 16, 54, -4)),
                    (8, 24, 24, 8), 2, 64)
BLOCKS = np.array([0, 5, 239])
MATCHES = dict(dv1=[-4, 7, -4], dh1=[0, -12, 31], dv2=[7, -4, 6], dh2=[8, 0, -32],
               w1=[40, 64, 33])


def check_window_clamp(rng):
    frame = textured(rng, 16)
    fields = {name: np.array(values) for name, values in MATCHES.items()}
    fields["w2"] = 64 - fields["w1"]
    zeros = np.zeros(len(BLOCKS), dtype=np.int64)
    matches = sre.Matches(s1=zeros, s2=zeros, n1=zeros, n2=zeros, **fields)
    scalar = Scalar(frame, CONFIG)
    for r in (1, 2):
        plane = sre.quarter_plane(frame, r, CONFIG.coef)
        fused = sre.fuse_row(plane, matches, CONFIG.strength, BLOCKS)
        for k, c in enumerate(BLOCKS):
            match = {name: int(values[k]) for name, values in fields.items()}
            assert np.array_equal(fused[k], scalar.fuse(r, c, match)), (r, c)


def test_matched_patches_use_the_window_clamp(rng):
    check_window_clamp(rng)


def test_window_check_fails_with_frame_clamp_only(monkeypatch, rng):
    original = sre.quarter_plane
    monkeypatch.setattr(sre, "quarter_plane",
                        lambda frame, r, coef, window_clamp=True: original(frame, r, coef, False))
    must_fail(check_window_clamp, rng)
