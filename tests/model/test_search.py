# Visiting order, tie rule and exclusion

import numpy as np

import jaluit_sre as sre
from conftest import must_fail, textured

ORIGINAL_SELECT = sre.select_best_two

# n: (dv4, dh4), worked out from the index formula
ORDER = {0: (-4, -32), 1: (-4, -28), 15: (-4, 28), 16: (0, -32), 47: (4, 28),
         48: (-3, -32), 191: (7, 28), 192: (-4, -31), 767: (7, 31)}


def check_visiting_order():
    dv4, dh4 = sre.candidate_offsets()
    for n, offset in ORDER.items():
        assert (dv4[n], dh4[n]) == offset, n
    for n in range(sre.CANDIDATES):
        assert sre.candidate_index(int(dv4[n]), int(dh4[n])) == n


def vertical_phase_outer():
    n = np.arange(sre.CANDIDATES)
    q = n // 192
    p = (n // 48) % 4
    o = n % 48
    return 4 * (o // 16 - 1) + q, 4 * (o % 16 - 8) + p


def test_visiting_order():
    check_visiting_order()


def test_order_check_fails_with_vertical_phase_outer(monkeypatch):
    monkeypatch.setattr(sre, "candidate_offsets", vertical_phase_outer)
    must_fail(check_visiting_order)


# Every column is constant, so every dh = 0 candidate outside the exclusion
# scores 0. dv = -1 (n 8) must win and dv = +1 (n 40) come second.
def check_tie_rule(rng):
    frame = np.repeat(textured(rng, 1), 4, axis=0)
    match, sads = sre.search_block(frame, 0, 50, sre.Config.reset().coef)
    assert sads[8] == sads[40] == sads[88] == sads[184] == 0
    assert (match["n1"], match["n2"]) == (8, 40)
    assert (match["dv1"], match["dh1"], match["dv2"], match["dh2"]) == (-4, 0, 4, 0)
    assert (match["w1"], match["w2"]) == (32, 32)


def last_of_ties(sads):
    reversed_sads = np.where(sre.excluded_candidates(), sre.NOT_ELIGIBLE, sads)[:, ::-1].copy()
    best1, best2 = ORIGINAL_SELECT(reversed_sads)
    return sre.CANDIDATES - 1 - best1, sre.CANDIDATES - 1 - best2


def test_tie_goes_to_earlier_candidate(rng):
    check_tie_rule(rng)


def test_tie_check_fails_when_later_candidate_wins(monkeypatch, rng):
    monkeypatch.setattr(sre, "select_best_two", last_of_ties)
    must_fail(check_tie_rule, rng)


# The integer offset (0, 0) (n 24) scores 0 on any picture but is never chosen.
def check_exclusion(rng):
    excluded = sre.excluded_candidates()
    assert np.count_nonzero(excluded) == 49
    dv4, dh4 = sre.candidate_offsets()
    assert excluded[24] and not excluded[8] and not excluded[sre.candidate_index(0, 4)]
    frame = textured(rng, 4)
    row = sre.process_row(frame, 0, sre.Config.reset())
    assert np.all(row.sads[:, 24] == 0)
    for best in (row.matches.n1, row.matches.n2):
        assert not np.any(excluded[best])
        assert np.all((np.abs(dv4[best]) >= 4) | (np.abs(dh4[best]) >= 4))


def test_exclusion(rng):
    check_exclusion(rng)


def test_exclusion_check_fails_without_exclusion(monkeypatch, rng):
    monkeypatch.setattr(sre, "excluded_candidates",
                        lambda: np.zeros(sre.CANDIDATES, dtype=bool))
    must_fail(check_exclusion, rng)


def test_exclusion_check_fails_when_one_pixel_is_excluded(monkeypatch, rng):
    def wide():
        dv4, dh4 = sre.candidate_offsets()
        return (np.abs(dv4) <= 4) & (np.abs(dh4) <= 4)
    monkeypatch.setattr(sre, "excluded_candidates", wide)
    must_fail(check_exclusion, rng)
