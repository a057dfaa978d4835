#!/usr/bin/env python3
# Control testbench cases and checker

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import jaluit_sre as model  # noqa: E402

BEATS = model.LINE_BEATS
BLOCKS = model.BLOCKS
SLOTS = BLOCKS + 2
WINDOW_WORDS = 3


# one line of random pixels as beats
def line_beats(rng, count=BEATS, sof=False, eol=True, eof=False, gap=True):
    beats = []
    for b in range(count):
        pixels = [rng.randrange(1024) for _ in range(model.BEAT_PIXELS)]
        last = b == count - 1
        beats.append(model.pixel_beat(pixels, sof=sof and b == 0, eol=eol and last,
                                      eof=eof and last, gap_before=gap and b == 0))
    return beats


def frame_beats(rng, height):
    beats = []
    for line in range(height):
        beats += line_beats(rng, sof=line == 0, eof=line == height - 1)
    return beats


def read(address):
    return model.config_beat(address)


def write(address, value):
    return model.config_beat(address, write=True, value=value)


# scenarios
def case_workload(rng):
    return frame_beats(rng, 16)


def case_config(rng):
    beats = [read(a) for a in range(0x000, 0x008)]
    beats += [read(a) for a in range(0x010, 0x015)]
    beats += [write(0x001, 0xFC2424FC), write(0x006, 40), read(0x001), read(0x006)]
    beats += frame_beats(rng, 4)[:100]
    beats += [read(0x105), write(0x010, 7), read(0x013), read(0x300), write(0x3FF, 1)]
    beats += frame_beats(rng, 4)[100:]
    beats += [read(0x100), read(0x1EF), read(0x013), read(0x010)]

    # a phase that sums to 63, then a valid strength alone
    beats += [write(0x002, 0xFB2424FC), write(0x006, 64)]
    beats += frame_beats(rng, 5)
    beats += [read(a) for a in range(0x000, 0x007)] + [read(0x012)]
    beats += [write(0x006, 65), write(0x005, 0)]
    beats += frame_beats(rng, 1)
    beats += [read(0x005), read(0x006), read(0x012), read(0x010), read(0x011)]
    return beats


def case_malformed(rng):
    beats = line_beats(rng, count=5, gap=False)
    frame = []
    frame += line_beats(rng, sof=True)
    frame += line_beats(rng, count=20)
    frame += line_beats(rng, count=BEATS + 7)
    frame += line_beats(rng, count=BEATS, eol=False)[:BEATS]
    frame += line_beats(rng, count=3)
    frame += line_beats(rng, count=1)
    frame += line_beats(rng, count=40, eol=False)
    beats += frame
    beats += [read(0x011)]
    beats += line_beats(rng, count=10, sof=True) + line_beats(rng, count=30, eol=False, eof=True)
    beats += [read(0x011), read(0x010)]
    beats += line_beats(rng, count=BEATS, sof=True, eol=False, eof=False)
    beats += line_beats(rng, count=BEATS + 2, eol=False, eof=True)
    beats += [read(0x011)]
    beats += line_beats(rng, count=2, sof=True, eol=True, eof=True)
    beats += [read(0x011), read(0x010)]
    return beats


def case_reset(rng):
    beats = [write(0x006, 40)]
    frame = frame_beats(rng, 12)
    cut = 11 * BEATS + 30
    frame[cut].reset_before = True
    beats += frame
    beats += [read(0x011), read(0x006), read(0x010)]
    frame = frame_beats(rng, 8)
    frame[6 * BEATS + 5].reset_before = True
    beats += frame
    beats += [read(0x011)]
    beats += frame_beats(rng, 4)
    beats += [read(0x010), read(0x011)]
    return beats


def case_responses(rng):
    return [read(a) for a in (0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x010, 0x011, 0x012)]


CASES = {"workload": case_workload, "paced": case_workload, "config": case_config,
         "malformed": case_malformed, "reset": case_reset,
         "responses": case_responses}


# expected window words in bus order
def line_word(lines, line, beat):
    start = model.BEAT_PIXELS * beat
    pixels = list(lines[line][start:start + model.BEAT_PIXELS])
    return pixels + [None] * (model.BEAT_PIXELS - len(pixels))


def first_beat(block, fusion):
    return (4 * block + (6 if fusion else 7)) // 12


def window(lines, r, block, fusion):
    height = len(lines)
    words = {}
    for row in range(model.WINDOW_LINES):
        line = min(max(4 * r - 2 + row, 0), height - 1)
        for word in range(WINDOW_WORDS):
            words[row, word] = line_word(lines, line, first_beat(block, fusion) + word)
    return words


def expected_bus(frames):
    bus = []
    blocks = []
    for frame in frames:
        lines = frame.lines
        rows = (len(lines) + 3) // 4 if frame.complete else max(0, (len(lines) - 3) // 4)
        for r in range(rows):
            last_row = frame.complete and r == rows - 1
            for k in range(SLOTS):
                if k >= 2:
                    words = window(lines, r, k - 2, True)
                    bus += [(1, k - 2, row, word, words[row, word]) for row, word in sorted(words)]
                    blocks.append((r, k - 2, last_row, words))
                if k < BLOCKS:
                    words = window(lines, r, k, False)
                    bus += [(0, k, row, word, words[row, word]) for row, word in sorted(words)]
    return bus, blocks


# the stand-in datapath's pick of 64 window pixels
def block_beats(r, block, last_row, words):
    beats = []
    for k in range(4):
        pixels = []
        for i in range(16):
            n = 16 * k + i
            column = (5 * n) % 36
            pixels.append(words[n % 9, column // 12][column % 12])
        sof = r == 0 and block == 0 and k == 0
        eol = block == BLOCKS - 1 and k == 3
        beats.append((pixels, sof, eol, eol and last_row))
    return beats


def pixels_of(value, count):
    return [(value >> (10 * i)) & 0x3FF for i in range(count)]


def read_dump(dump_path):
    segments = [([], [], [])]
    for text in Path(dump_path).read_text().splitlines():
        fields = text.split()
        bus, pixels, responses = segments[-1]
        if fields[0] == "R":
            segments.append(([], [], []))
        elif fields[0] == "W":
            dest, block, row, word = (int(v) for v in fields[1:5])
            bus.append((dest, block, row, word, pixels_of(int(fields[5], 16), 12)))
        else:
            cfg, sof, eol, eof = (int(v) for v in fields[1:5])
            value = int(fields[5], 16)
            if cfg:
                responses.append((value, len(pixels)))
            else:
                pixels.append((pixels_of(value, 16), bool(sof), bool(eol), bool(eof)))
    return segments


# a segment cut by a reset must match a prefix of what the model expects
def compare_segment(index, last, seen, expected_segment):
    seen_bus, seen_pixels, seen_responses = seen
    bus, blocks = expected_bus(expected_segment.frames)
    pixel_beats = [beat for block in blocks for beat in block_beats(*block)]
    responses = expected_segment.responses
    errors = []
    print(f"segment {index}: {len(expected_segment.frames)} frames, {len(seen_bus)} of {len(bus)} window words, "
          f"{len(seen_pixels)} of {len(pixel_beats)} pixel beats, "
          f"{len(seen_responses)} of {len(responses)} responses")

    # window bus, word by word
    for number, (got, wanted) in enumerate(zip(seen_bus, bus)):
        tags_ok = got[:4] == wanted[:4]
        data_ok = all(e is None or g == e for g, e in zip(got[4], wanted[4]))
        if not (tags_ok and data_ok):
            errors.append(f"window word {number}: got {got[:4]} {got[4]}, expected {wanted[:4]} {wanted[4]}")
            break

    # output blocks
    for number, (got, wanted) in enumerate(zip(seen_pixels, pixel_beats)):
        data_ok = all(e is None or g == e for g, e in zip(got[0], wanted[0]))
        if not data_ok or got[1:] != wanted[1:]:
            errors.append(f"pixel beat {number}: got {got}, expected {wanted}")
            break

    # responses, only between blocks
    for number, ((got, position), wanted) in enumerate(zip(seen_responses, responses)):
        word = wanted.encode() & ((1 << 160) - 1)
        mask = 0x7FF if wanted.dont_care else (1 << 160) - 1
        if (got & mask) != (word & mask):
            errors.append(f"response {number}: got {got:x}, expected {word:x}")
        if position % 4:
            errors.append(f"response {number} inside block {position // 4}")

    # counts: all of them in the last segment, at most all before a reset
    for what, got, wanted in (("window words", seen_bus, bus), ("pixel beats", seen_pixels, pixel_beats),
                              ("responses", seen_responses, responses)):
        if len(got) > len(wanted) or (last and len(got) != len(wanted)):
            errors.append(f"{what}: got {len(got)}, expected {len(wanted)}")
    return errors


def check(name, cases_path, dump_path):
    beats = model.read_beats(cases_path)
    expected = model.Model(datapath=False).run(beats)
    seen = read_dump(dump_path)
    errors = []
    if len(seen) != len(expected):
        errors.append(f"{len(seen)} segments, expected {len(expected)}")
    for index, (got, wanted) in enumerate(zip(seen, expected)):
        errors += [f"segment {index}: {error}" for error in
                   compare_segment(index, index == len(seen) - 1, got, wanted)]
    for error in errors[:10]:
        print(f"{name}: {error}")
    print(f"{name}: {'1 passed, 0 failed' if not errors else '0 passed, 1 failed'}")
    return not errors


def main():
    parser = argparse.ArgumentParser(description="Write or check a control testbench case.")
    parser.add_argument("action", choices=["make", "check"])
    parser.add_argument("name", choices=sorted(CASES))
    parser.add_argument("cases")
    parser.add_argument("dump", nargs="?")
    arguments = parser.parse_args()
    if arguments.action == "make":
        beats = CASES[arguments.name](random.Random(arguments.name))
        model.write_beats(arguments.cases, beats)
        print(f"{arguments.name}: {len(beats)} beats")
        return 0
    return 0 if check(arguments.name, arguments.cases, arguments.dump) else 1


if __name__ == "__main__":
    sys.exit(main())
