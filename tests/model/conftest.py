# Model test set-up

import os
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, HERE)


@pytest.fixture
def rng():
    return np.random.default_rng(20)


# textured frame: gradient, steps and noise
def textured(rng, height):
    x = np.arange(992)[None, :]
    y = np.arange(height)[:, None]
    picture = 300 + 0.2 * x + 15 * y + 80 * np.sin(x / 3.7 + y)
    picture = picture + 150 * ((x // 37 + y // 3) % 2) + rng.normal(0, 20, (height, 992))
    return np.clip(np.rint(picture), 0, 1023).astype(np.int64)


# a deliberately wrong model must make the check fail
def must_fail(check, *arguments):
    with pytest.raises(AssertionError):
        check(*arguments)
