#!/usr/bin/env python3
# Search unit cases from the reference model

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import jaluit_sre as sre  # noqa: E402
from refiner_cases import EXTREME, random_phase  # noqa: E402

LANES = 8
PAIR_CYCLES = 48 // LANES

# name: (lines, block row, content, coefficients, seed)
CASES = {
    "texture": (16, 1, "texture", "reset", 1),
    "top_edge": (12, 0, "noise", "random", 2),
    "extreme": (12, 1, "texture", "extreme", 3),
    "flat": (8, 1, "flat", "reset", 4),
    "bottom_edge": (7, 1, "texture", "random", 5),
}


def make_coef(rng, kind):
    reset = sre.Config.reset()
    if kind == "reset":
        return reset.coef
    if kind == "extreme":
        return (reset.coef[0], EXTREME, reset.coef[2], EXTREME)
    return tuple(random_phase(rng) for _ in range(4))


def make_frame(rng, lines, content):
    if content == "flat":
        return np.full((lines, sre.LINE_PIXELS), int(rng.integers(0, 1024)), dtype=np.int64)
    if content == "noise":
        return rng.integers(0, 1024, (lines, sre.LINE_PIXELS))

    # Smooth waves with a little noise, so that sub-pixel matches exist
    y = np.arange(lines)[:, None]
    x = np.arange(sre.LINE_PIXELS)[None, :]
    wave = 512 + 300 * np.sin(x * 0.37 + y * 0.21) + 150 * np.cos(x * 0.11 - y * 0.53)
    return np.clip(wave + rng.integers(-20, 21, wave.shape), 0, 1023).astype(np.int64)


def case_inputs(name):
    lines, row, content, kind, seed = CASES[name]
    rng = np.random.default_rng(seed)
    coef = make_coef(rng, kind)
    frame = make_frame(rng, lines, content)
    return frame, row, coef


# Window words of every block, row-major, as the line buffer sends them
def window_words(frame, row):
    height = frame.shape[0]
    padded = np.zeros((height, sre.LINE_BEATS * sre.BEAT_PIXELS), dtype=np.int64)
    padded[:, :sre.LINE_PIXELS] = frame
    words = []
    for c in range(sre.BLOCKS):
        first_beat = (4 * c + 7) // 12
        for window_row in range(sre.WINDOW_LINES):
            line = min(max(4 * row - 2 + window_row, 0), height - 1)
            for word in range(3):
                beat = padded[line, 12 * (first_beat + word):12 * (first_beat + word + 1)]
                value = 0
                for k, pixel in enumerate(beat):
                    value |= int(pixel) << (10 * k)
                words.append(value)
    return words


def coef_word(coef):
    value = 0
    for p in range(4):
        value |= sre.pack_taps(coef[p]) << (32 * p)
    return value


def expected(name):
    frame, row, coef = case_inputs(name)
    plane = sre.quarter_plane(frame, row, coef)
    sads = sre.row_sads(plane, sre.source_lines(frame, row))
    return sads, sre.matches_from_sads(sads).records()


def make(name, folder):
    frame, row, coef = case_inputs(name)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "words.hex", "w") as out:
        for value in window_words(frame, row):
            out.write(f"{value:030x}\n")
    with open(folder / "coef.hex", "w") as out:
        out.write(f"{coef_word(coef):032x}\n")
    print(f"{name}: {frame.shape[0]} lines, block row {row}, coefficients {coef}")


def check(name, folder):
    folder = Path(folder)
    sads, records = expected(name)
    failures = 0

    # Compare every scored candidate with the model's SAD
    seen = np.zeros(sads.shape, dtype=bool)
    for line in open(folder / "sads.txt"):
        block, step, lane, sad = (int(field) for field in line.split())
        n = (step >> 3) * 48 + LANES * (step & 7) + lane
        if seen[block, n]:
            failures += 1
            print(f"{name}: block {block} candidate {n} scored twice")
            continue
        seen[block, n] = True
        if sad != sads[block, n]:
            failures += 1
            if failures <= 10:
                print(f"{name}: block {block} candidate {n} SAD {sad}, model {sads[block, n]}")
    missing = int(np.count_nonzero(~seen))
    if missing:
        failures += 1
        print(f"{name}: {missing} candidates never scored")
    print(f"{name}: {int(np.count_nonzero(seen))} candidate SADs compared")

    # Compare the records read back and the fusion-port reads
    for kind in ("records", "fusion_reads"):
        count = 0
        for line in open(folder / f"{kind}.txt"):
            address, value = line.split()
            address = int(address)
            value = int(value, 16)
            count += 1
            if value != records[address]:
                failures += 1
                if failures <= 20:
                    print(f"{name}: {kind} word {address} is {value:016x}, model {records[address]:016x}")
                    print(f"  got {sre.unpack_record(value)}")
                    print(f"  model {sre.unpack_record(records[address])}")
        print(f"{name}: {count} {kind} compared")
        if kind == "records" and count != sre.BLOCKS:
            failures += 1
            print(f"{name}: {count} records read back, {sre.BLOCKS} expected")
    print(f"{name}: {0 if failures else 1} passed, {1 if failures else 0} failed")
    return failures == 0


if __name__ == "__main__":
    command, name, folder = sys.argv[1:4]
    if command == "make":
        make(name, folder)
    elif not check(name, folder):
        sys.exit(1)
