# Case file encodings


import jaluit_sre as sre
from conftest import must_fail

ORIGINAL_ENCODE = sre.Beat.encode


def check_encodings(folder):
    beat = sre.Beat(data=0xABC, sof=True, eof=True, gap_before=True)
    assert beat.encode() == 0xABC | 1 << 120 | 1 << 122 | 1 << 125
    assert sre.Beat.decode(sre.config_beat(0x123, True, 7, reset_before=True).encode()) == \
        sre.Beat(0x123 | 1 << 10 | 7 << 32, cfg=True, reset_before=True)

    pixel = sre.PixelBeat(0x5, sof=False, eol=True, eof=True)
    assert pixel.encode(True) == 0x5 | 1 << 160 | 1 << 161 | 1 << 163
    response = sre.Response(0x105, False, 0x1234, True, sre.IDLE, 0)
    assert response.encode() == 0x105 | 1 << 160
    response = sre.Response(0x013, True, 0, False, sre.IDLE, 0)
    assert response.encode() == 0x013 | 1 << 10

    beats = [sre.pixel_beat(list(range(12)), sof=True), sre.config_beat(0x10)]
    sre.write_beats(folder / "run.in", beats)
    lines = (folder / "run.in").read_text().split()
    assert lines[0] == "0" * 31 + "2" and all(len(word) == 32 for word in lines)
    assert sre.read_beats(folder / "run.in") == beats


def sof_and_eol_swapped(beat):
    value = ORIGINAL_ENCODE(beat)
    sof = value >> 122 & 1
    eol = value >> 121 & 1
    return value & ~(3 << 121) | sof << 121 | eol << 122


def test_case_file_encodings(tmp_path):
    check_encodings(tmp_path)


def test_encoding_check_fails_with_markers_swapped(monkeypatch, tmp_path):
    monkeypatch.setattr(sre.Beat, "encode", sof_and_eol_swapped)
    must_fail(check_encodings, tmp_path)
