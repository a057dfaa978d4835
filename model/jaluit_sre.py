#!/usr/bin/env python3
# Jaluit-SRE reference model

import argparse
import sys
import time
from dataclasses import dataclass, field

import numpy as np

# stripe geometry
LINE_PIXELS = 992
LINE_BEATS = 83
BEAT_PIXELS = 12
PIXEL_BITS = 10
MAX_LINES = 2160
BLOCKS = 240
OVERLAP = 16
WINDOW_LINES = 9

# arithmetic
PIXEL_MAX = 1023
RESIDUAL_MIN = -2048
RESIDUAL_MAX = 2047
ROUND = 32
SHIFT = 6
TAP_SUM = 64
WEIGHT_SUM = 64
CANDIDATES = 768
NOT_ELIGIBLE = 1 << 20

# decoder
PAD_LANE = 11
COUNTER_MAX = 0xFFFF
FRAMES_MASK = 0xFFFFFFFF
IDLE = "IDLE"
OPEN = "OPEN"
DRAIN = "DRAIN"

# register map
COEF_P0 = 0x000
COEF_P1 = 0x001
COEF_P2 = 0x002
COEF_P3 = 0x003
DOWN_COEF = 0x004
PASSES = 0x005
STRENGTH = 0x006
FRAMES_DONE = 0x010
INPUT_ERRORS = 0x011
CONFIG_ERRORS = 0x012
ACCESS_ERRORS = 0x013
REVISION = 0x015
ERROR_STATUS = 0x016
MATCH_VECTOR = 0x100
MATCH_VECTOR_WORDS = 256
SHADOW_REGISTERS = 7
REGISTER_MASKS = (0xFFFFFFFF,) * 5 + (0x3, 0x7F)
RESET_REGISTERS = (0x00004000, 0xFE1036FC, 0xFC2424FC, 0xFC3610FE,
                   0x08181808, 2, 32)

# error status bits
INPUT_ERROR_BIT = 0x1
CONFIG_ERROR_BIT = 0x2
ACCESS_ERROR_BIT = 0x4
ERROR_STATUS_MASK = 0x7

# revision fields
BLOCK_CODE = 0x4A53
BASE_LAYER_REVISION = 6
METAL_REVISION = 0


def revision_value():
    return BLOCK_CODE << 16 | BASE_LAYER_REVISION << 8 | METAL_REVISION


# pack taps, tap0 in the low byte
def unpack_taps(word):
    taps = []
    for t in range(4):
        byte = (word >> (8 * t)) & 0xFF
        taps.append(byte - 256 if byte & 0x80 else byte)
    return tuple(taps)


def pack_taps(taps):
    word = 0
    for t, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * t)
    return word


@dataclass(frozen=True)
class Config:
    coef: tuple
    down: tuple
    passes: int
    strength: int

    @classmethod
    def from_registers(cls, words):
        coef = tuple(unpack_taps(words[p]) for p in range(4))
        return cls(coef, unpack_taps(words[4]), words[5], words[6])

    @classmethod
    def reset(cls):
        return cls.from_registers(RESET_REGISTERS)

    def valid(self):
        phases_ok = all(sum(taps) == TAP_SUM for taps in self.coef)
        return (phases_ok and sum(self.down) == TAP_SUM
                and 1 <= self.passes <= 3 and 0 <= self.strength <= 64)


# clamp to pixel and residual range
def clamp_pixel(values):
    return np.clip(values, 0, PIXEL_MAX)


def saturate_residual(values):
    return np.clip(values, RESIDUAL_MIN, RESIDUAL_MAX)


# filter 4 taps, samples on the last axis
def tap_sum(taps, samples):
    samples = np.asarray(samples, dtype=np.int64)
    return samples @ np.asarray(taps, dtype=np.int64)


def pixel_filter(taps, samples):
    return clamp_pixel((tap_sum(taps, samples) + ROUND) >> SHIFT)


def residual_filter(taps, samples, stats=None, stage=None):
    raw = (tap_sum(taps, samples) + ROUND) >> SHIFT
    if stats is not None:
        hits = np.count_nonzero((raw < RESIDUAL_MIN) | (raw > RESIDUAL_MAX))
        stats[stage] = stats.get(stage, 0) + int(hits)
    return saturate_residual(raw)


# filter lines horizontally, result [line, xb, p]
def horizontal_phases(lines, coef):
    lines = np.asarray(lines, dtype=np.int64)

    # repeat the edge for xb 0, 990 and 991, which no sample reads
    padded = np.pad(lines, ((0, 0), (1, 2)), mode="edge")
    width = lines.shape[1]
    samples = np.stack([padded[:, t:t + width] for t in range(4)], axis=-1)
    return np.stack([pixel_filter(coef[p], samples) for p in range(4)], axis=-1)


# build the quarter-pixel plane of block row r, plane[Y - (16r - 8), X]
def quarter_plane(frame, r, coef, window_clamp=True):
    height = frame.shape[0]
    first = 4 * r - 2

    # pick the tap lines of each vertical base line
    tap_lines = first + np.arange(WINDOW_LINES)[:, None] - 1 + np.arange(4)[None, :]
    if window_clamp:
        tap_lines = np.clip(tap_lines, first, first + WINDOW_LINES - 1)
    tap_lines = np.clip(tap_lines, 0, height - 1)

    # filter each line once, then the vertical phases
    used, inverse = np.unique(tap_lines, return_inverse=True)
    horizontal = horizontal_phases(frame[used], coef).reshape(len(used), -1)
    samples = horizontal[inverse.reshape(tap_lines.shape)]
    samples = np.moveaxis(samples, 1, -1)
    plane = np.stack([pixel_filter(coef[q], samples) for q in range(4)], axis=1)
    return plane.reshape(4 * WINDOW_LINES, -1)


def plane_origin(r):
    return 16 * r - 8


# take source lines 4r..4r+3 after the frame clamp
def source_lines(frame, r):
    rows = np.clip(4 * r + np.arange(4), 0, frame.shape[0] - 1)
    return frame[rows]


# list candidate offsets in visiting order n
def candidate_offsets():
    n = np.arange(CANDIDATES)
    p = n // 192
    q = (n // 48) % 4
    o = n % 48
    iv = o // 16 - 1
    ih = o % 16 - 8
    return 4 * iv + q, 4 * ih + p


def candidate_index(dv4, dh4):
    iv, q = divmod(dv4, 4)
    ih, p = divmod(dh4, 4)
    return (p * 4 + q) * 48 + (iv + 1) * 16 + (ih + 8)


def excluded_candidates():
    dv4, dh4 = candidate_offsets()
    return (np.abs(dv4) < 4) & (np.abs(dh4) < 4)


# score every candidate of every block of a row, result [c, n]
def row_sads(plane, source):
    grid = plane.reshape(WINDOW_LINES, 4, LINE_PIXELS, 4)
    reference = np.asarray(source, dtype=np.int64)[:, OVERLAP:OVERLAP + 4 * BLOCKS]
    sads = np.empty((4, 4, 3, 16, BLOCKS), dtype=np.int64)
    for iv in (-1, 0, 1):
        rows = grid[iv + 2:iv + 6]
        for ih in range(-8, 8):
            start = OVERLAP + ih
            candidate = rows[:, :, start:start + 4 * BLOCKS, :]
            difference = np.abs(candidate - reference[:, None, :, None]).sum(axis=0)
            per_block = difference.reshape(4, BLOCKS, 4, 4).sum(axis=2)
            sads[:, :, iv + 1, ih + 8, :] = per_block.transpose(2, 0, 1)
    return sads.transpose(4, 0, 1, 2, 3).reshape(BLOCKS, CANDIDATES)


# pick the best two eligible by (SAD, n)
def select_best_two(sads):
    scored = np.where(excluded_candidates(), NOT_ELIGIBLE, sads)
    rows = np.arange(scored.shape[0])
    best1 = np.argmin(scored, axis=1)
    scored[rows, best1] = NOT_ELIGIBLE
    best2 = np.argmin(scored, axis=1)
    return best1, best2


def weights(s1, s2):
    s1 = np.asarray(s1, dtype=np.int64)
    s2 = np.asarray(s2, dtype=np.int64)
    total = s1 + s2
    divided = (WEIGHT_SUM * s2 + (total >> 1)) // np.maximum(total, 1)
    w1 = np.where(total == 0, WEIGHT_SUM // 2, divided)
    return w1, WEIGHT_SUM - w1


@dataclass
class Matches:
    s1: np.ndarray
    s2: np.ndarray
    dv1: np.ndarray
    dh1: np.ndarray
    dv2: np.ndarray
    dh2: np.ndarray
    w1: np.ndarray
    w2: np.ndarray
    n1: np.ndarray
    n2: np.ndarray

    def records(self):
        return [pack_record(*fields) for fields in zip(
            self.s1, self.s2, self.dh1, self.dv1, self.dh2, self.dv2, self.w1, self.w2)]


def pack_record(s1, s2, dh1, dv1, dh2, dv2, w1, w2):
    return (int(s1) | int(s2) << 14 | (int(dh1) & 0x3F) << 28 | (int(dv1) & 0xF) << 34
            | (int(dh2) & 0x3F) << 38 | (int(dv2) & 0xF) << 44 | int(w1) << 48
            | int(w2) << 55)


def unpack_record(record):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value
    return {
        "s1": record & 0x3FFF,
        "s2": (record >> 14) & 0x3FFF,
        "dh1": signed((record >> 28) & 0x3F, 6),
        "dv1": signed((record >> 34) & 0xF, 4),
        "dh2": signed((record >> 38) & 0x3F, 6),
        "dv2": signed((record >> 44) & 0xF, 4),
        "w1": (record >> 48) & 0x7F,
        "w2": (record >> 55) & 0x7F,
    }


def matches_from_sads(sads):
    best1, best2 = select_best_two(sads)
    rows = np.arange(sads.shape[0])
    dv4, dh4 = candidate_offsets()
    s1 = sads[rows, best1]
    s2 = sads[rows, best2]
    w1, w2 = weights(s1, s2)
    return Matches(s1, s2, dv4[best1], dh4[best1], dv4[best2], dh4[best2],
                   w1, w2, best1, best2)


# search one block (r, c)
def search_block(frame, r, c, coef):
    plane = quarter_plane(frame, r, coef)
    sads = row_sads(plane, source_lines(frame, r))[c:c + 1]
    matches = matches_from_sads(sads)
    return {name: int(getattr(matches, name)[0]) for name in
            ("s1", "s2", "dv1", "dh1", "dv2", "dh2", "w1", "w2", "n1", "n2")}, sads[0]


# fuse a row of blocks, result [c, u, v]
def fuse_row(plane, matches, strength, blocks=None):
    if blocks is None:
        blocks = np.arange(BLOCKS)
    blocks = np.asarray(blocks)
    u = np.arange(8)
    y0 = (2 * u + 7)[None, :, None]
    x0 = (4 * (OVERLAP + 4 * blocks)[:, None] + 2 * u[None, :] - 1)[:, None, :]

    interpolated = plane[y0, x0]
    first = plane[y0 + matches.dv1[:, None, None], x0 + matches.dh1[:, None, None]]
    second = plane[y0 + matches.dv2[:, None, None], x0 + matches.dh2[:, None, None]]

    # blend the matches, then mix with the interpolation
    w1 = matches.w1[:, None, None]
    w2 = matches.w2[:, None, None]
    blended = (w1 * first + w2 * second + ROUND) >> SHIFT
    return (interpolated * (WEIGHT_SUM - strength) + blended * strength + ROUND) >> SHIFT


# down-sample estimates [..., 8, 8] to [..., 4, 4]
def downsample(estimate, down):
    taps = 2 * np.arange(4)[:, None] - 1 + np.arange(4)[None, :]
    taps = np.clip(taps, 0, 7)
    horizontal = pixel_filter(down, estimate[..., :, taps])
    vertical = horizontal[..., taps, :]
    return pixel_filter(down, np.moveaxis(vertical, -2, -1))


def residual(source, downsampled):
    return saturate_residual(np.asarray(source, dtype=np.int64) - downsampled)


# up-sample residuals [..., 4, 4] to [..., 8, 8] with phases 3 and 1
def upsample(residuals, coef, stats=None):
    index = np.arange(4)[:, None] + np.arange(4)[None, :]
    even = np.clip(index - 2, 0, 3)
    odd = np.clip(index - 1, 0, 3)
    shape = residuals.shape[:-1] + (8,)

    # filter columns
    horizontal = np.empty(shape, dtype=np.int64)
    horizontal[..., 0::2] = residual_filter(coef[3], residuals[..., even], stats, "horizontal")
    horizontal[..., 1::2] = residual_filter(coef[1], residuals[..., odd], stats, "horizontal")

    # filter rows
    shape = horizontal.shape[:-2] + (8, 8)
    result = np.empty(shape, dtype=np.int64)
    result[..., 0::2, :] = residual_filter(
        coef[3], np.moveaxis(horizontal[..., even, :], -2, -1), stats, "vertical")
    result[..., 1::2, :] = residual_filter(
        coef[1], np.moveaxis(horizontal[..., odd, :], -2, -1), stats, "vertical")
    return result


# run the back-projection passes
def refine(estimate, source, down, coef, passes, stats=None, trace=None):
    estimate = np.asarray(estimate, dtype=np.int64).copy()
    source = np.asarray(source, dtype=np.int64)
    for _ in range(passes):
        downsampled = downsample(estimate, down)
        difference = residual(source, downsampled)
        if trace is not None:
            trace.append(difference)
        estimate = clamp_pixel(estimate + upsample(difference, coef, stats))
    return estimate


@dataclass
class RowResult:
    r: int
    sads: np.ndarray
    matches: Matches
    first_estimate: np.ndarray
    output: np.ndarray
    source: np.ndarray


# process one block row from frame lines to output blocks
def process_row(frame, r, config, window_clamp=True):
    plane = quarter_plane(frame, r, config.coef, window_clamp)
    source = source_lines(frame, r)
    sads = row_sads(plane, source)
    matches = matches_from_sads(sads)
    first_estimate = fuse_row(plane, matches, config.strength)
    blocks = source[:, OVERLAP:OVERLAP + 4 * BLOCKS].reshape(4, BLOCKS, 4).transpose(1, 0, 2)
    output = refine(first_estimate, blocks, config.down, config.coef, config.passes)
    return RowResult(r, sads, matches, first_estimate, output, blocks)


# pack a block into beats, rows 2k and 2k+1 in pixels 0..7 and 8..15
def block_beats(block):
    beats = []
    for k in range(4):
        pixels = list(block[2 * k]) + list(block[2 * k + 1])
        data = 0
        for i, pixel in enumerate(pixels):
            data |= int(pixel) << (PIXEL_BITS * i)
        beats.append(data)
    return beats


@dataclass
class Beat:
    data: int = 0
    sof: bool = False
    eol: bool = False
    eof: bool = False
    cfg: bool = False
    reset_before: bool = False
    gap_before: bool = False

    def encode(self):
        return (self.data | self.eof << 120 | self.eol << 121 | self.sof << 122
                | self.cfg << 123 | self.reset_before << 124 | self.gap_before << 125)

    @classmethod
    def decode(cls, value):
        return cls(value & ((1 << 120) - 1), bool(value >> 122 & 1), bool(value >> 121 & 1),
                   bool(value >> 120 & 1), bool(value >> 123 & 1), bool(value >> 124 & 1),
                   bool(value >> 125 & 1))


def pixel_beat(pixels, sof=False, eol=False, eof=False, **flags):
    data = 0
    for k, pixel in enumerate(pixels):
        data |= (int(pixel) & PIXEL_MAX) << (PIXEL_BITS * k)
    return Beat(data, sof, eol, eof, **flags)


def config_beat(address, write=False, value=0, extra=0, **flags):
    data = (address & 0x3FF) | int(write) << 10 | (value & 0xFFFFFFFF) << 32 | extra
    return Beat(data, cfg=True, **flags)


def beat_pixels(data):
    return [(data >> (PIXEL_BITS * k)) & PIXEL_MAX for k in range(BEAT_PIXELS)]


@dataclass
class PixelBeat:
    data: int
    sof: bool
    eol: bool
    eof: bool

    def encode(self, segment_start=False):
        return (self.data | self.eof << 160 | self.eol << 161 | self.sof << 162
                | segment_start << 163)


@dataclass
class Response:
    address: int
    error: bool
    value: int
    dont_care: bool
    state: str
    beat: int

    def encode(self, segment_start=False):
        data = self.address | self.error << 10 | (0 if self.dont_care else self.value) << 32
        return data | self.dont_care << 160 | segment_start << 163


@dataclass
class FrameResult:
    config: Config
    lines: np.ndarray
    complete: bool
    line_ends: list
    close_beat: int
    rows: list = field(default_factory=list)


@dataclass
class Segment:
    pixels: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    frames: list = field(default_factory=list)


class Model:
    def __init__(self, datapath=True, keep_rows=False):
        self.datapath = datapath
        self.keep_rows = keep_rows
        self.vector_memory = [0] * MATCH_VECTOR_WORDS
        self.segments = []
        self.beat_index = -1
        self._reset()

    # start a segment with reset values
    def _reset(self):
        self.segment = Segment()
        self.segments.append(self.segment)
        self.shadow = list(RESET_REGISTERS)
        self.active = list(RESET_REGISTERS)
        self.frames_done = 0
        self.input_errors = 0
        self.config_errors = 0
        self.access_errors = 0
        self.error_status = 0
        self.written = [False] * MATCH_VECTOR_WORDS
        self.state = IDLE
        self._clear_frame()

    def _clear_frame(self):
        self.lines = []
        self.line_ends = []
        self.line_beats = []
        self.line_long = False
        self.lines_over = False

    def run(self, beats):
        for beat in beats:
            self.take(beat)
        self.finish()
        return self.segments

    def finish(self):
        if self.state == OPEN:
            self._emit_partial_frame()

    def take(self, beat):
        self.beat_index += 1
        if beat.reset_before:
            self.finish()
            self._reset()
        if beat.cfg:
            self._access(beat.data)
            return

        # handle pixel beats
        if self.state == IDLE:
            if not beat.sof:
                self._input_error()
                return
            self._open_frame()
        elif beat.sof:
            if self.line_beats:
                self._end_line()
            self._input_error()
            self._close_frame()
            self._open_frame()
        self._add_beat(beat)

    # count errors, saturating, and set their status bits
    def _input_error(self):
        self.input_errors = min(self.input_errors + 1, COUNTER_MAX)
        self.error_status |= INPUT_ERROR_BIT

    def _config_error(self):
        self.config_errors = min(self.config_errors + 1, COUNTER_MAX)
        self.error_status |= CONFIG_ERROR_BIT

    def _access_error(self):
        self.access_errors = min(self.access_errors + 1, COUNTER_MAX)
        self.error_status |= ACCESS_ERROR_BIT

    # check the shadow set at in_sof and reload it on refusal
    def _check_shadow(self):
        if Config.from_registers(self.shadow).valid():
            self.active = list(self.shadow)
        else:
            self.shadow = list(self.active)
            self._config_error()

    def _open_frame(self):
        self._check_shadow()
        self.state = OPEN
        self._clear_frame()

    def _add_beat(self, beat):
        ends_line = beat.eol or beat.eof

        # drop line 2160 and later
        if len(self.lines) >= MAX_LINES:
            if not self.lines_over:
                self._input_error()
                self.lines_over = True
        elif len(self.line_beats) >= LINE_BEATS:
            if not self.line_long:
                self._input_error()
                self.line_long = True
            if ends_line:
                self._end_line()
        else:
            self.line_beats.append(beat_pixels(beat.data))
            if ends_line:
                self._end_line()

        if beat.eof:
            if not beat.eol:
                self._input_error()
            self._close_frame()

    # pad a short line with pixel 11 of its last beat
    def _end_line(self):
        beats = self.line_beats
        if len(beats) < LINE_BEATS:
            self._input_error()
            pad = beats[-1][PAD_LANE]
            beats = beats + [[pad] * BEAT_PIXELS] * (LINE_BEATS - len(beats))
        pixels = [pixel for beat_values in beats for pixel in beat_values][:LINE_PIXELS]
        self.lines.append(pixels)
        self.line_ends.append(self.beat_index)
        self.line_beats = []
        self.line_long = False

    def _close_frame(self):
        height = len(self.lines)
        if height % 4:
            self._input_error()
        config = Config.from_registers(self.active)
        frame = np.array(self.lines, dtype=np.int64)
        rows = (height + 3) // 4
        self._emit_rows(frame, config, rows, True)
        self.frames_done = (self.frames_done + 1) & FRAMES_MASK
        self.state = IDLE
        self.lines = []

    # emit the rows that can start before a reset, line 4r+6 complete
    def _emit_partial_frame(self):
        if not self.lines:
            return
        config = Config.from_registers(self.active)
        frame = np.array(self.lines, dtype=np.int64)
        rows = max(0, (len(self.lines) - 3) // 4)
        self._emit_rows(frame, config, rows, False)

    def _emit_rows(self, frame, config, rows, complete):
        result = FrameResult(config, frame, complete, self.line_ends, self.beat_index)
        self.segment.frames.append(result)
        if not self.datapath:
            return
        for r in range(rows):
            row = process_row(frame, r, config)
            for c, block in enumerate(row.output):
                beats = block_beats(block)
                for k, data in enumerate(beats):
                    sof = r == 0 and c == 0 and k == 0
                    eol = c == BLOCKS - 1 and k == 3
                    eof = complete and eol and r == rows - 1
                    self.segment.pixels.append(PixelBeat(data, sof, eol, eof))
            for c, record in enumerate(row.matches.records()):
                self.vector_memory[c] = record
                self.written[c] = True
            if self.keep_rows:
                result.rows.append(row)
            else:
                result.rows.append(row.matches)

    # access a register
    def _access(self, data):
        address = data & 0x3FF
        write = (data >> 10) & 1
        value = (data >> 32) & 0xFFFFFFFF
        if write:
            if address < SHADOW_REGISTERS:
                self.shadow[address] = value & REGISTER_MASKS[address]
            elif address == ERROR_STATUS:
                self.error_status &= ~value & ERROR_STATUS_MASK
            else:
                self._access_error()
            return

        if address < SHADOW_REGISTERS:
            self._respond(address, False, self.shadow[address])
        elif address == FRAMES_DONE:
            self._respond(address, False, self.frames_done)
        elif address == INPUT_ERRORS:
            self._respond(address, False, self.input_errors)
        elif address == CONFIG_ERRORS:
            self._respond(address, False, self.config_errors)
        elif address == ACCESS_ERRORS:
            self._respond(address, False, self.access_errors)
        elif address == REVISION:
            self._respond(address, False, revision_value())
        elif address == ERROR_STATUS:
            self._respond(address, False, self.error_status)
        elif MATCH_VECTOR <= address < MATCH_VECTOR + MATCH_VECTOR_WORDS:
            if not self._vector_readable():
                self._access_error()
                self._respond(address, True, 0)
                return
            word = address - MATCH_VECTOR
            unknown = word >= BLOCKS or not self.written[word]
            self._respond(address, False, self.vector_memory[word], unknown)
        else:
            self._access_error()
            self._respond(address, True, 0)

    def _vector_readable(self):
        return self.state == IDLE

    def _respond(self, address, error, value, dont_care=False):
        self.segment.responses.append(
            Response(address, error, value, dont_care, self.state, self.beat_index))


# read and write case files
def read_beats(path):
    with open(path) as handle:
        words = [line.split("//")[0].strip() for line in handle]
    words = [word for word in words if word]
    count = int(words[0], 16)
    beats = [Beat.decode(int(word, 16)) for word in words[1:]]
    if len(beats) != count:
        raise ValueError(f"{path}: header says {count} beats, file has {len(beats)}")
    return beats


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_beats(path, beats):
    write_words(path, [beat.encode() for beat in beats], 32)


def expected_words(segments):
    pixels = []
    responses = []
    for segment in segments:
        for i, beat in enumerate(segment.pixels):
            pixels.append(beat.encode(i == 0))
        for i, response in enumerate(segment.responses):
            responses.append(response.encode(i == 0))
    return pixels, responses


def write_expected(stem, segments):
    pixels, responses = expected_words(segments)
    write_words(f"{stem}.out", pixels, 41)
    write_words(f"{stem}.rsp", responses, 41)
    return len(pixels), len(responses)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run input beats through the reference model.")
    parser.add_argument("input", help="NAME.in")
    parser.add_argument("--output", help="stem of the .out and .rsp files (default: beside the input)")
    arguments = parser.parse_args(argv)

    stem = arguments.output or arguments.input.removesuffix(".in")
    started = time.time()
    beats = read_beats(arguments.input)
    print(f"model: {len(beats)} input beats from {arguments.input}")
    segments = Model().run(beats)
    pixels, responses = write_expected(stem, segments)
    print(f"model: {len(segments)} segments, {pixels} pixel beats, {responses} responses, "
          f"{time.time() - started:.1f} s")
    print(f"model: wrote {stem}.out and {stem}.rsp")
    return 0


if __name__ == "__main__":
    sys.exit(main())
