# Frames, lines and malformed input

from dataclasses import replace

import numpy as np

import jaluit_sre as sre
from conftest import must_fail, textured
from streams import answers, frame, line, picture_frame, pixels, read, run

ORIGINAL_TAKE = sre.Model.take
ORIGINAL_BEATS = sre.block_beats


def errors(model):
    return model.input_errors


# wrong decoders: change a marker of every pixel beat that meets the condition
def rewriting_take(condition, **markers):
    def take(model, beat):
        if not beat.cfg and condition(model, beat):
            beat = replace(beat, **markers)
        return ORIGINAL_TAKE(model, beat)
    return take


# A 10-beat line is padded with pixel 11 of beat 9.
def check_padding():
    model = run(line(0, beats=10, sof=True, eof=True))
    assert errors(model) == 2
    taken = model.segments[0].frames[0].lines[0]
    assert list(taken[:120]) == [p for b in range(10) for p in pixels(0, b)]
    assert np.all(taken[120:] == pixels(0, 9)[11])


def test_short_line_is_padded():
    check_padding()


def test_padding_check_fails_with_pixel_0(monkeypatch):
    monkeypatch.setattr(sre, "PAD_LANE", 0)
    must_fail(check_padding)


# One extra beat, and three extra beats ending in in_eof without in_eol.
def check_long_lines():
    beats = line(0, beats=84, sof=True) + line(1) + line(2) + line(3, eof=True)
    model = run(beats)
    assert errors(model) == 1
    first = model.segments[0].frames[0]
    assert len(first.lines) == 4
    assert list(first.lines[0][:12]) == pixels(0, 0)
    assert list(first.lines[0][984:]) == pixels(0, 82)[:8]

    model = run(line(0, beats=86, sof=True, eol=False, eof=True))
    assert errors(model) == 3
    assert model.frames_done == 1


def test_long_lines_are_cut():
    check_long_lines()


def test_long_line_check_fails_at_84_beats(monkeypatch):
    monkeypatch.setattr(sre, "LINE_BEATS", 84)
    must_fail(check_long_lines)


# in_sof in beat 30 of line 1: short line, in_sof, height 2, then a clean frame.
def check_sof_in_frame():
    beats = line(0, sof=True) + line(1, beats=30, eol=False) + frame(4, first=10)
    model = run(beats)
    assert errors(model) == 3
    assert model.frames_done == 2
    frames = model.segments[0].frames
    assert [len(f.lines) for f in frames] == [2, 4]
    assert list(frames[1].lines[0][:12]) == pixels(10, 0)


def test_sof_inside_frame_ends_it():
    check_sof_in_frame()


def test_sof_check_fails_when_sof_is_ignored(monkeypatch):
    monkeypatch.setattr(sre.Model, "take",
                        rewriting_take(lambda model, beat: model.state == sre.OPEN, sof=False))
    must_fail(check_sof_in_frame)


def check_eof_without_eol():
    beats = frame(3) + line(3, eol=False, eof=True)
    beats[-1 - sre.LINE_BEATS].eof = False
    model = run(beats)
    assert errors(model) == 1 and model.frames_done == 1

    model = run(line(0, sof=True) + line(1, beats=20, eol=False, eof=True))
    assert errors(model) == 3


def test_eof_without_eol_is_counted():
    check_eof_without_eol()


def test_eof_check_fails_when_eol_is_assumed(monkeypatch):
    monkeypatch.setattr(sre.Model, "take", rewriting_take(lambda model, beat: beat.eof, eol=True))
    must_fail(check_eof_without_eol)


# Stray beats carry eol and eof, and none of them may open or end a frame.
def check_idle_drop():
    beats = line(0, beats=2)
    beats[0].eol = True
    beats[1].eof = True
    model = run(beats + [read(sre.FRAMES_DONE)] + frame(4))
    assert errors(model) == 2
    assert answers(model, sre.FRAMES_DONE)[0].value == 0
    assert model.frames_done == 1 and len(model.segments[0].frames) == 1


def test_beats_without_frame_are_dropped():
    check_idle_drop()


def test_idle_check_fails_when_stray_beats_open_frames(monkeypatch):
    monkeypatch.setattr(sre.Model, "take",
                        rewriting_take(lambda model, beat: model.state == sre.IDLE, sof=True))
    must_fail(check_idle_drop)


# A 5-line frame must give what an 8-line frame with line 4 repeated gives.
def check_height_five(rng):
    picture = textured(rng, 5)
    short = run(picture_frame(picture), datapath=True)
    padded = run(picture_frame(np.vstack([picture] + [picture[4:5]] * 3)), datapath=True)
    assert short.input_errors == 1 and padded.input_errors == 0
    assert [p.data for p in short.segments[0].pixels] == [p.data for p in padded.segments[0].pixels]


def test_height_not_multiple_of_four_repeats_last_line(rng):
    check_height_five(rng)


def test_height_check_fails_when_lines_wrap(monkeypatch, rng):
    monkeypatch.setattr(sre, "source_lines",
                        lambda frame, r: frame[(4 * r + np.arange(4)) % frame.shape[0]])
    must_fail(check_height_five, rng)


# 2162 one-beat lines: 2160 short lines, one count for the dropped lines.
def check_line_limit():
    beats = []
    for y in range(2162):
        beats += line(y, beats=1, sof=y == 0, eof=y == 2161)
    model = run(beats)
    assert len(model.segments[0].frames[0].lines) == 2160
    assert errors(model) == 2161


def test_lines_beyond_2160_are_dropped():
    check_line_limit()


def test_line_limit_check_fails_at_2161(monkeypatch):
    monkeypatch.setattr(sre, "MAX_LINES", 2161)
    must_fail(check_line_limit)


# Beat k of a block holds rows 2k and 2k+1, flags on the right beats.
def check_output_format(rng):
    picture = textured(rng, 4)
    model = sre.Model(keep_rows=True)
    model.run(picture_frame(picture))
    beats = model.segments[0].pixels
    output = model.segments[0].frames[0].rows[0].output
    assert len(beats) == 960
    assert beats[0].sof and not any(b.sof for b in beats[1:])
    assert [i for i, b in enumerate(beats) if b.eol] == [959] and beats[959].eof
    for c in (0, 131, 239):
        for k in range(4):
            data = beats[4 * c + k].data
            values = [(data >> (10 * i)) & 1023 for i in range(16)]
            assert values == list(output[c, 2 * k]) + list(output[c, 2 * k + 1])


def rows_swapped(block):
    return ORIGINAL_BEATS(block[[1, 0, 3, 2, 5, 4, 7, 6]])



def test_output_beat_format(rng):
    check_output_format(rng)


def test_format_check_fails_with_rows_swapped(monkeypatch, rng):
    monkeypatch.setattr(sre, "block_beats", rows_swapped)
    must_fail(check_output_format, rng)
