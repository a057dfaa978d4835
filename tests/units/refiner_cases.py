#!/usr/bin/env python3
# Refiner unit cases from the reference model

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import jaluit_sre as sre  # noqa: E402

EXTREME = (127, -128, 127, -62)


def random_phase(rng):
    while True:
        taps = list(rng.integers(-40, 80, 3))
        last = 64 - sum(taps)
        if -128 <= last <= 127:
            return tuple(int(t) for t in taps + [last])


def make_config(rng, kind):
    reset = sre.Config.reset()
    if kind == "reset":
        return reset.coef, reset.down
    if kind == "extreme":
        coef = (reset.coef[0], EXTREME, reset.coef[2], EXTREME)
        return coef, reset.down
    coef = tuple(random_phase(rng) for _ in range(4))
    return coef, random_phase(rng)


def make_block(rng, style):
    if style == "flat":
        return np.full((8, 8), int(rng.integers(0, 1024))), np.full((4, 4), int(rng.integers(0, 1024)))
    if style == "alternate":
        source = np.where((np.arange(4)[:, None] + np.arange(4)[None, :]) % 2 == 0, 1023, 0)
        return np.where((np.arange(8)[:, None] // 2 + np.arange(8)[None, :] // 2) % 2 == 0, 0, 1023), source
    return rng.integers(0, 1024, (8, 8)), rng.integers(0, 1024, (4, 4))


def main():
    name, out, seed = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    rng = np.random.default_rng(seed)
    kind = {"reset": "reset", "extreme": "extreme"}.get(name, "random")
    coef, down = make_config(rng, kind)
    passes = {"one": 1, "two": 2}.get(name, 3 if name != "random" else int(rng.integers(1, 4)))
    blocks = 20
    lines = []

    # header: taps, passes, block count
    for p in range(4):
        lines.append(f"{sre.pack_taps(coef[p]):08x}")
    lines.append(f"{sre.pack_taps(down):08x}")
    lines.append(f"{passes:08x}")
    lines.append(f"{blocks:08x}")
    first_passes = passes

    # blocks: gap, markers and pass count, then each word with its source
    # pixel, then beats; the random case changes the pass count halfway,
    # after a gap in which the refiner drains
    for b in range(blocks):
        if name == "random" and b == blocks // 2:
            passes = passes % 3 + 1
        style = "alternate" if name == "extreme" else ("flat" if b % 5 == 4 else "random")
        estimate, source = make_block(rng, style)
        gap = int(rng.choice([96, 96, 97, 130, 250, 400]))
        if name == "random" and b == blocks // 2:
            gap = 1000
        markers = (b == 0) | ((b % 7 == 6) << 1) | ((b == blocks - 1) << 2) | (passes << 4)
        lines.append(f"{gap:08x}")
        lines.append(f"{markers:08x}")
        for w in range(16):
            u, h = w // 2, w % 2
            data = 0
            for k in range(4):
                data |= int(estimate[u, 4 * h + k]) << (10 * k)
            pixel = int(source[w // 4, w % 4])
            lines.append(f"{(pixel << 40) | data:013x}")
        refined = sre.refine(estimate, source, down, coef, passes)
        for beat in sre.block_beats(refined):
            lines.append(f"{beat:040x}")
    out.write_text("\n".join(lines) + "\n")
    print(f"refiner case {name}: {blocks} blocks, {first_passes} then {passes} passes")


if __name__ == "__main__":
    main()
