#!/usr/bin/env python3
# Fusion unit cases from the reference model

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import jaluit_sre as sre  # noqa: E402

HEIGHT = 16
ROWS = HEIGHT // 4


def random_phase(rng):
    while True:
        taps = list(rng.integers(-40, 80, 3))
        last = 64 - sum(taps)
        if -128 <= last <= 127:
            return tuple(int(t) for t in taps + [last])


# block sequence: (r, c, first, last_row); the frame's first block and the
# ends of rows and of the frame are all visited
def block_sequence(rng):
    blocks = []
    for r in range(ROWS):
        columns = [0, 1, 2, int(rng.integers(3, 237)), 238, 239]
        blocks += [(r, c, c == 0, r == ROWS - 1) for c in columns]
    return blocks + [(0, 0, True, False), (0, 1, False, False)]


def main():
    name, out, seed = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    rng = np.random.default_rng(seed)
    reset = sre.Config.reset()
    coef = reset.coef if name == "reset" else tuple(random_phase(rng) for _ in range(4))
    strength = {"reset": 32, "plain": 0, "matched": 64}.get(name, int(rng.integers(0, 65)))
    down = reset.down if name == "reset" else random_phase(rng)
    passes = {"reset": 2, "plain": 1, "matched": 3}.get(name, int(rng.integers(1, 4)))
    if name == "smooth":
        ramp = np.add.outer(np.arange(HEIGHT) * 37, np.arange(sre.LINE_PIXELS) * 3)
        frame = (ramp + rng.integers(0, 40, (HEIGHT, sre.LINE_PIXELS))) % 1024
    else:
        frame = rng.integers(0, 1024, (HEIGHT, sre.LINE_PIXELS))
    blocks = block_sequence(rng)
    planes = {r: sre.quarter_plane(frame, r, coef, True) for r in range(ROWS)}
    lines = [f"{sre.pack_taps(coef[p]):08x}" for p in range(4)]
    lines += [f"{strength:08x}", f"{sre.pack_taps(down):08x}", f"{passes:08x}", f"{len(blocks):08x}"]
    frame_start = True

    for index, (r, c, first, last_row) in enumerate(blocks):
        # record: offsets over their whole range, the window edges included
        edge = index % 4
        dv = [-4, 7] if edge == 1 else [int(rng.integers(-4, 8)) for _ in range(2)]
        dh = [-32, 31] if edge == 2 else [int(rng.integers(-32, 32)) for _ in range(2)]
        w1 = int(rng.integers(32, 65))
        matches = sre.Matches(*(np.array([x]) for x in (0, 0, dv[0], dh[0], dv[1], dh[1], w1, 64 - w1, 0, 0)))
        record = sre.pack_record(0, 0, dh[0], dv[0], dh[1], dv[1], w1, 64 - w1)
        record |= int(rng.integers(0, 1 << 28))
        estimate = sre.fuse_row(planes[r], matches, strength, blocks=np.array([c]))[0]
        source = sre.source_lines(frame, r)[:, 16 + 4 * c:20 + 4 * c]

        # markers follow the frame-start rule of the fusion
        sof = frame_start and first
        eol = c == 239
        eof = eol and last_row
        if eof:
            frame_start = True
        elif first:
            frame_start = False
        gap = int(rng.choice([96, 96, 96, 120, 300]))
        lines.append(f"{gap:08x}")
        lines.append(f"{c | first << 8 | last_row << 9 | sof << 10 | eol << 11 | eof << 12:08x}")
        lines.append(f"{record:016x}")

        # window words: lines 4r-2 to 4r+6 clamped to the frame, beats b0 to b0+2
        b0 = (4 * c + 6) // 12
        for row in range(9):
            y = min(max(4 * r - 2 + row, 0), HEIGHT - 1)
            for word in range(3):
                data = 0
                for k in range(12):
                    x = 12 * (b0 + word) + k
                    pixel = int(frame[y, x]) if x < sre.LINE_PIXELS else int(rng.integers(0, 1024))
                    data |= pixel << (10 * k)
                lines.append(f"{data:030x}")

        # expected words, each with its source pixel
        for w in range(16):
            u, h = w // 2, w % 2
            data = 0
            for k in range(4):
                data |= int(estimate[u, 4 * h + k]) << (10 * k)
            lines.append(f"{int(source[w // 4, w % 4]) << 40 | data:013x}")

        # expected output beats after the refiner
        for beat in sre.block_beats(sre.refine(estimate, source, down, coef, passes)):
            lines.append(f"{beat:040x}")
    out.write_text("\n".join(lines) + "\n")
    print(f"fusion case {name}: {len(blocks)} blocks, strength {strength}, {passes} passes")


if __name__ == "__main__":
    main()
