#!/usr/bin/env python3
# Jaluit-SRE testbench cases

import argparse
import contextlib
import dataclasses
import filecmp
import os
import sys
import tempfile
import time
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jaluit_sre as sre  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# cycle estimate
ROW_CYCLES = 23_500
DRAIN_CYCLES = 200
RESET_CYCLES = 6 + 4 + 3
PACED_BEAT = 96
PACED_BLANKING = 832
HOLD_CYCLES = 256
CYCLE_TARGET = 510_000

# bench-only flag: hold out_ready low from this beat on (interface specification example)
HOLD_OUTPUT_BIT = 126
HELD_READS = 8

# block rows of the random run
RANDOM_ROWS = 2

# configurations used by several runs
EDGE_PHASE0 = (-4, 56, 20, -8)
EXTREME_TAPS = (127, -128, 127, -62)
STATUS = (sre.FRAMES_DONE, sre.INPUT_ERRORS, sre.CONFIG_ERRORS, sre.ACCESS_ERRORS)


def seeded(name):
    return np.random.default_rng(zlib.crc32(name.encode()))


# picture content: gradient, edges, stripes and noise
def textured(rng, height, level=400):
    x = np.arange(sre.LINE_PIXELS)[None, :]
    y = np.arange(height)[:, None]
    picture = (level + rng.uniform(-0.3, 0.3) * x + rng.uniform(-12, 12) * y
               + np.zeros((height, sre.LINE_PIXELS)))
    for _ in range(60):
        left = rng.integers(0, sre.LINE_PIXELS)
        width = rng.integers(3, 60)
        top = rng.integers(-6, height)
        lines = rng.integers(1, 10)
        picture[max(top, 0):max(top + lines, 0), left:left + width] += rng.integers(-220, 220)
    period = rng.uniform(5, 23)
    slant = rng.uniform(-0.8, 0.8)
    picture += 70 * np.sin(2 * np.pi * (x + 4 * slant * y) / period)
    picture += rng.normal(0, 14, picture.shape)
    return np.clip(np.rint(picture), 0, sre.PIXEL_MAX).astype(np.int64)


# overlap columns of the leftmost or rightmost stripe repeat the edge pixel
def outer_stripe(picture, side):
    picture = picture.copy()
    if side == "left":
        picture[:, :sre.OVERLAP] = picture[:, sre.OVERLAP:sre.OVERLAP + 1]
    else:
        edge = sre.LINE_PIXELS - sre.OVERLAP
        picture[:, edge:] = picture[:, edge - 1:edge]
    return picture


# rewrite lines 4r..4r+3 so that every block of row r equals its candidate (dv4, dh4)
def force_row(picture, r, dv4, dh4, coef, iterations=200):
    iv, q = divmod(dv4, 4)
    ih, p = divmod(dh4, 4)
    picture = picture.copy()
    height = picture.shape[0]
    low = max(0, 1 - ih)
    high = min(sre.LINE_PIXELS, sre.LINE_PIXELS - 2 - ih)
    for _ in range(iterations):
        updated = picture.copy()
        for i in range(4):
            base = 4 * r + i + iv
            lines = np.clip(base - 1 + np.arange(4), 0, height - 1)
            horizontal = sre.horizontal_phases(picture[lines], coef)[:, :, p]
            vertical = sre.pixel_filter(coef[q], horizontal.T)
            updated[4 * r + i, low:high] = vertical[low + ih:high + ih]
        if np.array_equal(updated, picture):
            return picture
        picture = updated
    raise RuntimeError(f"row {r} did not settle on offset ({dv4}, {dh4})")


class Stream:
    def __init__(self):
        self.beats = []
        self.deliberate = set()
        self.held = set()
        self.reset_next = False
        self.hold_pending = False
        self.junk = 0x2A5

    def add(self, beat):
        if self.reset_next:
            beat.reset_before = True
            self.reset_next = False
        if self.hold_pending:
            self.held.add(len(self.beats))
            self.hold_pending = False
        self.beats.append(beat)

    def reset(self):
        self.reset_next = True

    # the bench holds out_ready low from the next beat on
    def hold_next(self):
        self.hold_pending = True

    def words(self):
        return [beat.encode() | (index in self.held) << HOLD_OUTPUT_BIT
                for index, beat in enumerate(self.beats)]

    def write(self, address, value, extra=0, **markers):
        self.add(sre.config_beat(address, True, value, extra, **markers))

    def read(self, address, extra=0, deliberate=False, **markers):
        if deliberate:
            self.deliberate.add(len(self.beats))
        self.add(sre.config_beat(address, False, 0, extra, **markers))

    def write_taps(self, address, taps, extra=0, **markers):
        self.write(address, sre.pack_taps(taps), extra, **markers)

    # Read every match record of the last block row. A search error shows
    # in a record even where the fused output hides it.
    def read_vectors(self):
        for word in range(sre.BLOCKS):
            self.read(sre.MATCH_VECTOR + word)

    # lanes 8..11 of beat 82 carry junk that the block must ignore
    def line(self, pixels, sof=False, eol=True, eof=False, beats=sre.LINE_BEATS,
             gap=False, extra_beats=0):
        padded = list(pixels) + [0] * (sre.LINE_BEATS * sre.BEAT_PIXELS - len(pixels))
        for lane in range(sre.LINE_PIXELS, len(padded)):
            self.junk = (self.junk * 5 + 3) % 1021
            padded[lane] = self.junk
        total = beats + extra_beats
        for b in range(total):
            if b < sre.LINE_BEATS:
                values = padded[b * sre.BEAT_PIXELS:(b + 1) * sre.BEAT_PIXELS]
            else:
                values = [(b * 37 + k * 11) % 1024 for k in range(sre.BEAT_PIXELS)]
            last = b == total - 1
            self.add(sre.pixel_beat(values, sof=sof and b == 0, eol=eol and last,
                                    eof=eof and last, gap_before=gap and b == 0))

    def frame(self, picture, gap=False):
        for y, pixels in enumerate(picture):
            self.line(pixels, sof=y == 0, eof=y == len(picture) - 1, gap=gap and y > 0)

    def stray(self, count, **markers):
        for k in range(count):
            self.add(sre.pixel_beat([(k * 97 + lane) % 1024 for lane in range(12)], **markers))


# registers of a configuration
def write_config(stream, config):
    for p in range(4):
        stream.write_taps(sre.COEF_P0 + p, config.coef[p])
    stream.write_taps(sre.DOWN_COEF, config.down)
    stream.write(sre.PASSES, config.passes)
    stream.write(sre.STRENGTH, config.strength)


def edge_config():
    words = list(sre.RESET_REGISTERS)
    words[0] = sre.pack_taps(EDGE_PHASE0)
    words[6] = 64
    return sre.Config.from_registers(words)


# rows 0 and 2 forced to dv = +1.75 and dv = -1, both reaching a line that the window clamp replaces
FORCED_ROWS = ((0, 7, -12), (2, -4, 8))


def edge_picture(rng, config, height):
    picture = textured(rng, height)
    for r, dv4, dh4 in FORCED_ROWS:
        picture = force_row(picture, r, dv4, dh4, config.coef)
    return picture


def check_edge_rows(frame, picture, config):
    for r, dv4, dh4 in FORCED_ROWS:
        row = frame.rows[r]
        for c in (0, 137, 239):
            chosen = (int(row.matches.dv1[c]), int(row.matches.dh1[c]))
            assert chosen == (dv4, dh4), f"row {r} block {c} chose {chosen}, not {(dv4, dh4)}"
            assert row.matches.s1[c] == 0, f"row {r} block {c} best SAD {row.matches.s1[c]}"

        # the window clamp must change the output of these blocks
        unclamped = sre.process_row(picture, r, config, window_clamp=False)
        for c in (0, 137):
            assert np.any(unclamped.output[c] != row.output[c]), \
                f"row {r} block {c} output does not depend on the window clamp"
    print("  forced offsets dv4 7 (row 0) and -4 (row 2) chosen on blocks 0, 137, 239;"
          " window clamp visible in blocks 0, 137")


# forced frame after the set-up that makes the window clamp visible
def edge_stream(name, height, gap):
    config = edge_config()
    picture = edge_picture(seeded(name), config, height)
    stream = Stream()
    stream.read(sre.FRAMES_DONE)
    stream.write_taps(sre.COEF_P0, EDGE_PHASE0)
    stream.write(sre.STRENGTH, 64)
    stream.read(sre.COEF_P0)
    stream.frame(picture, gap=gap)
    stream.read(sre.FRAMES_DONE)
    stream.read(sre.INPUT_ERRORS)
    stream.read_vectors()

    def check(segments):
        frame = segments[0].frames[0]
        assert len(frame.rows) == (height + 3) // 4
        check_edge_rows(frame, picture, config)
    return stream, check


# match of config frame 2, vertical phase 1 in window columns 2 to 5
PHASE1_MATCH = (1, -22)

# Tap 0 of -100 in phase 0 takes the last Booth digit -2, and -10 and -38
# take digit +2 in the second and third position. One line of noise has no
# vertical detail, so the vertical filters are exact and the best match of
# a block lies at phase 0 and any horizontal offset.
WIDE_TAPS = ((-100, 127, 39, -2), (-10, 60, 20, -6), None, (-38, 84, 24, -6))


# runs
def run_workload():
    return edge_stream("workload", 12, False)


# Line 12 is the first to take the slot of an earlier line, and lines 13
# and 14 take the slots that block row 1 releases while it runs.
def run_paced():
    return edge_stream("paced", 15, True)


def run_reset_input():
    rng = seeded("reset_input")
    stream = Stream()
    stream.read(sre.FRAMES_DONE)
    stream.write(sre.STRENGTH, 50)
    stream.read(sre.STRENGTH)

    # reset in beat 40 of line 7, once block row 0 can start; the rest of the frame follows
    cut = textured(rng, 10)
    for y in range(8):
        stream.line(cut[y], sof=y == 0)
    stream.beats[len(stream.beats) - sre.LINE_BEATS + 40].reset_before = True
    stream.line(cut[8])
    stream.line(cut[9], eof=True)
    stream.read(sre.INPUT_ERRORS)
    stream.read(sre.FRAMES_DONE)
    stream.read(sre.STRENGTH)
    stream.read(sre.MATCH_VECTOR + 3)

    # fresh 1-line frame of the leftmost stripe, noise under wide tap 0 values
    for phase, taps in enumerate(WIDE_TAPS):
        if taps:
            stream.write_taps(sre.COEF_P0 + phase, taps)
    stream.frame(outer_stripe(rng.integers(0, 1024, (1, sre.LINE_PIXELS)), "left"))
    stream.read(sre.FRAMES_DONE)
    stream.read(sre.INPUT_ERRORS)
    stream.read(sre.CONFIG_ERRORS)
    stream.read_vectors()

    def check(segments):
        assert len(segments) == 2
        assert len(segments[0].frames[0].rows) == 1, "block row 0 may start before the reset"
        dropped = sre.LINE_BEATS - 40 + 2 * sre.LINE_BEATS
        assert segments[1].responses[0].value == dropped, "dropped beats after reset"
        fresh = segments[1].frames[0]
        assert len(fresh.rows) == 1 and segments[1].pixels[-1].eof
        assert segments[1].responses[5].value == dropped + 1, "height count of the 1-line frame"
        assert fresh.config.coef[0] == WIDE_TAPS[0]

        # some best matches must use window column 15 at phase 0
        matches = fresh.rows[0].matches
        right = int(np.sum((matches.dv1 % 4 == 0) & (matches.dh1 // 4 >= 4)))
        assert right >= 10, f"{right} blocks match at phase 0 with ih 4 to 7"
        print(f"  {dropped} beats dropped after the reset, 1-line frame gives 1 block row,"
              f" {right} of its blocks match at phase 0 with ih 4 to 7")
    return stream, check


def run_reset_output():
    rng = seeded("reset_output")
    stream = Stream()
    stream.write(sre.STRENGTH, 48)
    stream.write_taps(sre.COEF_P2, (-6, 38, 38, -6))
    stream.read(sre.STRENGTH)
    stream.frame(textured(rng, 4))

    # the bench pulses reset while this frame's blocks still leave
    stream.reset()
    stream.frame(textured(rng, 4, level=500))
    stream.read(sre.STRENGTH)
    stream.read(sre.COEF_P2)
    stream.read(sre.FRAMES_DONE)
    stream.read_vectors()

    def check(segments):
        assert len(segments) == 2
        assert segments[1].responses[0].value == 32, "strength after reset"
    return stream, check


# every register without a frame: reset values, access errors, ignored bits, reset of written values
def run_registers():
    stream = Stream()
    for address in list(range(sre.SHADOW_REGISTERS)) + list(STATUS):
        stream.read(address)
    stream.read(sre.MATCH_VECTOR + 0)
    stream.read(sre.MATCH_VECTOR + 255)

    # unmapped reads, writes to read-only and unmapped addresses
    for address in (0x007, 0x00F, 0x014, 0x0FF, 0x200, 0x3FF):
        stream.read(address)
    for address in (0x010, 0x011, 0x012, 0x013, 0x100, 0x1EF, 0x007, 0x2AA):
        stream.write(address, 0x5A5A5A5A)
    stream.read(sre.ACCESS_ERRORS)

    # write every configuration register, with markers and junk in ignored bits
    junk = (0x1FFFFF << 11) | (0xABCDEF << 64) | (1 << 119)
    stream.write_taps(sre.COEF_P0, (-2, 60, 8, -2))
    stream.write_taps(sre.COEF_P1, (-6, 50, 24, -4))
    stream.write_taps(sre.COEF_P2, (-5, 37, 37, -5), extra=junk, eof=True)
    stream.write_taps(sre.COEF_P3, (-4, 24, 50, -6))
    stream.write(sre.DOWN_COEF, sre.pack_taps((4, 28, 28, 4)), extra=junk, sof=True)
    stream.write(sre.PASSES, 0xFFFFFFF7, eol=True, eof=True)
    stream.write(sre.STRENGTH, 0xFFFFFF80 | 40, extra=junk)
    for address in range(sre.SHADOW_REGISTERS):
        stream.read(address, extra=junk, sof=True)
    for address in STATUS:
        stream.read(address)
    stream.read(sre.MATCH_VECTOR + 7)

    # reset with no further write, then read back with the output held
    stream.reset()
    stream.hold_next()
    for address in list(range(sre.SHADOW_REGISTERS)) + list(STATUS[:3]):
        stream.read(address)
    stream.read(sre.ACCESS_ERRORS)
    stream.read(sre.MATCH_VECTOR + 0)

    def check(segments):
        assert len(segments) == 2 and not any(segment.pixels for segment in segments)
        written = [r.value for r in segments[0].responses[-12:-5]]
        assert written[5:] == [3, 40] and all(
            value != reset for value, reset in zip(written, sre.RESET_REGISTERS))
        after = [r.value for r in segments[1].responses[:sre.SHADOW_REGISTERS]]
        assert after == list(sre.RESET_REGISTERS), after
        print(f"  {len(written)} registers written away from reset, read back at reset values;"
              f" {HELD_READS} of the reads after the reset taken with the output held")
    return stream, check


@contextlib.contextmanager
def residual_limits(rule):
    saved = sre.saturate_residual
    sre.saturate_residual = rule
    try:
        yield
    finally:
        sre.saturate_residual = saved


# flat blocks of 500 in a brighter picture
FLAT_BLOCKS = (0, 3, 50, 101, 180, 239)


def flat_picture(rng):
    picture = textured(rng, 4, level=650)
    for c in FLAT_BLOCKS:
        picture[:, 16 + 4 * c:20 + 4 * c] = 500
    return picture


def check_flat_blocks(frame):
    row = frame.rows[0]
    config = frame.config
    for c in FLAT_BLOCKS:
        trace = []
        final = sre.refine(row.first_estimate[c], row.source[c], config.down,
                           config.coef, 3, trace=trace)
        trace.append(sre.residual(row.source[c], sre.downsample(final, config.down)))
        errors = [int(np.abs(step).max()) for step in trace]
        assert errors[0] >= 5, f"block {c} first estimate already matches: {errors}"
        assert all(b < a or a <= 1 for a, b in zip(errors, errors[1:])), errors
        assert errors[-1] <= 2, errors
    print(f"  flat blocks converge, largest residual of block {c} per pass {errors}")


# noise and a 0/1023 checkerboard for the extreme taps
def extreme_picture(rng):
    picture = textured(rng, 4)
    picture[:, 16:336] = rng.integers(0, 1024, (4, 320))
    rows, columns = np.meshgrid(np.arange(4), np.arange(sre.LINE_PIXELS), indexing="ij")
    checker = np.where((rows + columns) % 2, 1023, 0)
    picture[:, 336:496] = checker[:, 336:496]
    return picture


def check_saturation(frame):
    row = frame.rows[0]
    config = frame.config
    stats = {}
    sre.refine(row.first_estimate, row.source, config.down, config.coef,
               config.passes, stats=stats)
    assert stats.get("horizontal", 0) > 0 and stats.get("vertical", 0) > 0, stats

    # the saturation must be visible at the output
    with residual_limits(lambda values: values):
        wide = sre.process_row(frame.lines, 0, config)
    with residual_limits(lambda values: ((values + 2048) & 4095) - 2048):
        wrapped = sre.process_row(frame.lines, 0, config)
    differing_wide = sum(np.any(wide.output[c] != row.output[c]) for c in range(240))
    differing_wrap = sum(np.any(wrapped.output[c] != row.output[c]) for c in range(240))
    assert differing_wide > 0 and differing_wrap > 0
    print(f"  saturations {stats}; blocks that differ without saturation "
          f"{differing_wide}, with wrap-around {differing_wrap}")


# six frames: configuration rules between them, refinement content, malformed lines
def run_config():
    rng = seeded("config")
    stream = Stream()

    # pixel beats with no frame open
    stream.stray(2)
    stream.stray(1, eol=True)
    stream.stray(1, eol=True, eof=True)
    stream.read(sre.INPUT_ERRORS)
    stream.read(sre.CONFIG_ERRORS)

    # frame 1 refuses a set whose phase 2 sums to 63, strength and down set included
    stream.write_taps(sre.COEF_P2, (-4, 36, 36, -5))
    stream.write(sre.STRENGTH, 10)
    stream.write_taps(sre.DOWN_COEF, (6, 26, 26, 6))
    stream.read(sre.COEF_P2)
    stream.frame(flat_picture(rng))
    for address in (sre.COEF_P2, sre.STRENGTH, sre.DOWN_COEF, sre.CONFIG_ERRORS, sre.FRAMES_DONE):
        stream.read(address)
    stream.read_vectors()
    for word in (240, 255):
        stream.read(sre.MATCH_VECTOR + word)

    # Frame 2 takes a valid strength change alone, with accesses inside it.
    # Its blocks match at dv = +0.25, dh = -5.5, where phase 1 rounds the
    # candidates of the leftmost window columns.
    stream.write(sre.STRENGTH, 64)
    second = force_row(textured(rng, 4), 0, *PHASE1_MATCH, sre.Config.reset().coef)
    stream.line(second[0], sof=True)
    stream.read(sre.MATCH_VECTOR + 7, deliberate=True)
    stream.write_taps(sre.COEF_P2, (-2, 34, 34, -2))
    stream.read(sre.COEF_P2)
    stream.line(second[1])
    stream.line(second[2])
    stream.line(second[3], eof=True)
    for address in (sre.STRENGTH, sre.CONFIG_ERRORS, sre.INPUT_ERRORS, sre.ACCESS_ERRORS):
        stream.read(address)
    stream.read_vectors()

    # frame 3 runs extreme taps in phases 1 and 3 at 3 passes
    stream.write_taps(sre.COEF_P1, EXTREME_TAPS)
    stream.write_taps(sre.COEF_P3, EXTREME_TAPS)
    stream.write(sre.PASSES, 3)
    third = extreme_picture(rng)
    for y in range(3):
        stream.line(third[y], sof=y == 0)
    stream.line(third[3], eol=False, eof=True, beats=50)
    for address in (sre.FRAMES_DONE, sre.CONFIG_ERRORS, sre.COEF_P3):
        stream.read(address)
    stream.read_vectors()

    # frame 4 refuses strength 65: one-beat first line, long line, in_sof in mid-line
    stream.write(sre.STRENGTH, 65)
    fourth = textured(rng, 4, level=450)
    stream.line(fourth[0], sof=True, beats=1)
    stream.read(sre.STRENGTH)
    stream.write(sre.PASSES, 0)
    stream.line(fourth[1], extra_beats=5)
    stream.line(fourth[2])
    stream.line(fourth[3], eol=False, beats=30)

    # frame 5 refuses passes 0: long line, short line, in_sof after 83 beats
    fifth = textured(rng, 3, level=600)
    stream.line(fifth[0], sof=True, extra_beats=2)
    stream.read(sre.PASSES)
    stream.write_taps(sre.DOWN_COEF, (8, 25, 24, 8))
    stream.line(fifth[1], beats=40)
    stream.line(fifth[2], eol=False)

    # frame 6 refuses DOWN_COEF summing to 65: long line ended by in_eof without in_eol
    sixth = textured(rng, 2, level=520)
    stream.line(sixth[0], sof=True)
    stream.line(sixth[1], eol=False, eof=True, extra_beats=3)
    for address in (sre.DOWN_COEF, sre.CONFIG_ERRORS, sre.INPUT_ERRORS, sre.FRAMES_DONE):
        stream.read(address)
    stream.read_vectors()

    def check(segments):
        frames = segments[0].frames
        responses = segments[0].responses

        # configuration per frame
        strengths = [frame.config.strength for frame in frames]
        passes = [frame.config.passes for frame in frames]
        assert strengths == [32, 64, 64, 64, 64, 64], strengths
        assert passes == [2, 2, 3, 3, 3, 3], passes
        assert frames[0].config == sre.Config.reset()
        assert frames[2].config.coef[1] == EXTREME_TAPS and frames[2].config.coef[3] == EXTREME_TAPS
        assert frames[2].config.coef[2] == (-2, 34, 34, -2)
        assert all(frame.config == frames[2].config for frame in frames[3:])
        counts = [r.value for r in responses if r.address == sre.CONFIG_ERRORS]
        assert counts == [0, 1, 1, 1, 4], counts
        reloaded = [r.value for r in responses if r.address in (sre.STRENGTH, sre.PASSES)
                    and r.state == sre.OPEN]
        assert reloaded == [64, 3], reloaded
        print("  active strengths per frame", strengths, "passes", passes, "and 4 refused sets")

        # readback between frames and the read inside frame 2
        inside = [r for r in responses if r.state == sre.OPEN and r.address >= sre.MATCH_VECTOR]
        assert len(inside) == 1 and inside[0].error and inside[0].value == 0
        assert frames[0].rows[0].matches.records() != frames[1].rows[0].matches.records()
        # ties with the identical phase 0 take some of the forced blocks
        matches = frames[1].rows[0].matches
        forced = int(np.sum((matches.dv1 == PHASE1_MATCH[0]) & (matches.dh1 == PHASE1_MATCH[1])
                            & (matches.s1 == 0)))
        assert forced >= 20, f"{forced} blocks of frame 2 match at {PHASE1_MATCH}"

        # malformed lines
        heights = [len(frame.lines) for frame in frames]
        assert heights == [4, 4, 4, 4, 3, 2], heights
        errors = [r.value for r in responses if r.address == sre.INPUT_ERRORS]
        assert errors == [4, 4, 4 + 2 + 4 + 4 + 3], errors
        line = frames[4].lines[1]
        assert np.all(line[40 * 12:] == line[40 * 12 - 1])
        line = frames[3].lines[0]
        assert np.all(line[12:] == line[11])
        print("  heights", heights, "input error counts", errors,
              f"; {forced} blocks of frame 2 match at dv4, dh4 {PHASE1_MATCH}")

        check_flat_blocks(frames[0])
        check_saturation(frames[2])
    return stream, check


def random_taps(rng, middle):
    while True:
        outer = rng.integers(-16, 9, 2)
        inner = int(rng.integers(middle[0], middle[1]))
        last = sre.TAP_SUM - int(outer.sum()) - inner
        taps = (int(outer[0]), inner, last, int(outer[1]))
        if -128 <= last <= 127:
            return taps


def random_config(rng):
    coef = tuple(random_taps(rng, (10, 60)) for _ in range(4))
    while True:
        down = tuple(int(t) for t in rng.integers(0, 30, 3))
        last = sre.TAP_SUM - sum(down)
        if 0 <= last <= 40:
            break
    down = (down[0], down[1], down[2], last)
    return sre.Config(coef, down, int(rng.integers(1, 4)), int(rng.integers(0, 65)))


def run_random():
    rng = seeded("random")
    stream = Stream()
    heights = []
    while sum((h + 3) // 4 for h in heights) < RANDOM_ROWS:
        heights.append(int(rng.integers(1, 9)))
    if sum((h + 3) // 4 for h in heights) > RANDOM_ROWS:
        heights[-1] = 4
    short_frame = int(rng.integers(0, len(heights)))
    configs = []
    for index, height in enumerate(heights):
        config = random_config(rng)
        if index == 0:
            config = dataclasses.replace(config, passes=1)
        configs.append(config)
        write_config(stream, config)
        picture = textured(rng, height, level=int(rng.integers(250, 700)))
        if index == len(heights) - 1:
            picture = outer_stripe(picture, "right")
        short_line = int(rng.integers(0, height)) if index == short_frame else -1
        for y, pixels in enumerate(picture):
            beats = int(rng.integers(20, 83)) if y == short_line else sre.LINE_BEATS
            stream.line(pixels, sof=y == 0, eof=y == height - 1, beats=beats)
        for address in rng.choice(list(range(7)) + list(STATUS), 4, replace=False):
            stream.read(int(address), extra=int(rng.integers(0, 1 << 20)) << 11)
        stream.read_vectors()

    def check(segments):
        frames = segments[0].frames
        assert [frame.config for frame in frames] == configs
        assert frames[0].config.passes == 1
        print(f"  frame heights {heights}, short line in frame {short_frame}, passes "
              f"{[config.passes for config in configs]}, strengths "
              f"{[config.strength for config in configs]}")
    return stream, check


RUNS = (
    ("workload", run_workload),
    ("paced", run_paced),
    ("reset_input", run_reset_input),
    ("reset_output", run_reset_output),
    ("registers", run_registers),
    ("config", run_config),
    ("random", run_random),
)
PACED_RUNS = ("paced",)
SLOW_INPUT_RUNS = ("random",)
RESET_UNDER_OUTPUT_RUNS = ("reset_output",)


# status reads only after a frame has drained, unless placed inside a frame on purpose
def check_reads(stream, segments):
    for segment in segments:
        for response in segment.responses:
            status = (response.address in STATUS
                      or sre.MATCH_VECTOR <= response.address < sre.MATCH_VECTOR + 256)
            if not status or response.state == sre.IDLE:
                continue
            assert response.beat in stream.deliberate, \
                f"status read at beat {response.beat} while {response.state}"
            assert response.error and response.value == 0
    placed = {response.beat for segment in segments for response in segment.responses}
    assert stream.deliberate <= placed


# Every segment must carry a first beat in both files so the bench can find
# it. A run without any pixel beat has an empty .out file and needs none.
def check_segments(segments):
    pixels = any(segment.pixels for segment in segments)
    for index, segment in enumerate(segments):
        assert segment.pixels or not pixels, f"segment {index} has no pixel beat"
        assert segment.responses, f"segment {index} has no response"


# out_eof exactly on the last beat of every complete frame
def check_frame_ends(segments):
    for segment in segments:
        ends = []
        position = 0
        for frame in segment.frames:
            position += len(frame.rows) * sre.BLOCKS * 4
            if frame.complete:
                ends.append(position - 1)
        marked = [index for index, beat in enumerate(segment.pixels) if beat.eof]
        assert marked == ends, f"out_eof on beats {marked}, frames end on {ends}"


# a held stretch starts a segment with no frame open and holds more reads than fit
def check_held(stream):
    for index in stream.held:
        assert index == 0 or stream.beats[index].reset_before
        following = stream.beats[index:index + HELD_READS + 1]
        assert len(following) == HELD_READS + 1
        assert all(beat.cfg and not (beat.data >> 10) & 1 for beat in following)


def estimate_cycles(beats, segments, paced, slow_input, held, reset_under_output):
    closes = {frame.close_beat: frame for segment in segments for frame in segment.frames
              if frame.complete}
    time_of = []
    now = 0
    free = 0
    first_row = None
    for index, beat in enumerate(beats):
        if beat.reset_before:

            # the bench resets when about half of the segment's blocks have left
            if reset_under_output and first_row is not None:
                now = first_row + (free - first_row) // 2
            now += RESET_CYCLES
            free = now
            first_row = None
        if index in held:
            now += HOLD_CYCLES
        if index in closes:
            frame = closes[index]
            height = len(frame.lines)
            for r in range((height + 3) // 4):
                needed = min(4 * r + 6, height - 1)
                ready = time_of[frame.line_ends[needed]] if frame.line_ends[needed] < index else now
                start = max(free, ready)
                first_row = start if first_row is None else first_row
                free = start + ROW_CYCLES
            now = max(now, free + DRAIN_CYCLES)
        if paced and not beat.cfg:
            now += PACED_BEAT + (PACED_BLANKING if beat.gap_before else 0)
        else:
            now += 2 if slow_input else 1
        time_of.append(now)
    return now


def readme(summary):
    lines = [
        "Testbench cases",
        "===============",
        "",
        "Every file in this folder, this one included, is generated by",
        "``model/make_cases.py`` from the reference model ``model/jaluit_sre.py``.",
        "Do not edit them by hand.",
        "After a change to the model or the generator, regenerate them with",
        "``python3 model/make_cases.py`` and commit them together with the change.",
        "``python3 model/make_cases.py --check`` regenerates into a temporary folder and",
        "fails when the committed files differ.",
        "",
        "Each bench run NAME reads NAME.in (input beats), NAME.out (expected pixel beats)",
        "and NAME.rsp (expected readback responses). The formats and the meaning of the",
        "flags are described in doc/verification.rst and doc/model.rst. The cycle figures",
        "are the generator's estimate at 96 cycles per block, not simulation results.",
        "",
    ]
    header = ("run", "input beats", "pixel beats", "responses", "segments", "cycles (est.)")
    rows = [header] + [tuple(str(value) for value in row) for row in summary]
    widths = [max(len(row[k]) for row in rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    summary = []
    started = time.time()
    for name, build in RUNS:
        run_started = time.time()
        print(f"{name}: building")
        stream, check = build()
        model = sre.Model(keep_rows=True)
        segments = model.run(stream.beats)
        check_reads(stream, segments)
        check_segments(segments)
        check_frame_ends(segments)
        check_held(stream)
        if check:
            check(segments)

        stem = os.path.join(folder, name)
        sre.write_words(f"{stem}.in", stream.words(), 32)
        pixels, responses = sre.write_expected(stem, segments)
        cycles = estimate_cycles(stream.beats, segments, name in PACED_RUNS,
                                 name in SLOW_INPUT_RUNS, stream.held,
                                 name in RESET_UNDER_OUTPUT_RUNS)
        summary.append((name, len(stream.beats), pixels, responses, len(segments), cycles))
        print(f"{name}: {len(stream.beats)} beats in, {pixels} pixel beats, {responses} "
              f"responses, {len(segments)} segments, about {cycles} cycles, "
              f"{time.time() - run_started:.1f} s")

    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(readme(summary))
    total = sum(row[-1] for row in summary)
    print(f"all runs: about {total} cycles (target {CYCLE_TARGET}), "
          f"model and checks {time.time() - started:.1f} s")
    assert total <= CYCLE_TARGET, "runs exceed the cycle target"


def compare(folder):
    generated = sorted(os.listdir(folder))
    # Subfolders hold the cases of other tests, which this generator does not write
    committed = sorted(name for name in os.listdir(CASES)
                       if not os.path.isdir(os.path.join(CASES, name))) if os.path.isdir(CASES) else []
    problems = []
    for name in sorted(set(generated) | set(committed)):
        if name not in committed:
            problems.append(f"{name}: missing from tests/cases")
        elif name not in generated:
            problems.append(f"{name}: not produced by the generator")
        elif not filecmp.cmp(os.path.join(folder, name), os.path.join(CASES, name),
                             shallow=False):
            problems.append(f"{name}: differs from the generated file")
    for problem in problems:
        print(f"check: {problem}")
    print(f"check: {len(generated)} files compared, {len(problems)} differences")
    return 1 if problems else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate the testbench case files.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--output", default=CASES, help="folder for the case files")
    arguments = parser.parse_args(argv)

    if arguments.check:
        with tempfile.TemporaryDirectory() as folder:
            generate(folder)
            return compare(folder)
    generate(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
