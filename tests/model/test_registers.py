# Registers, rejection and readback


import jaluit_sre as sre
from conftest import must_fail
from streams import answers, frame, line, read, run, write

BAD_PHASE = sre.pack_taps((-4, 36, 36, -5))
ORIGINAL_RESET = sre.Model._reset


# A refused set is replaced by the active one, so a later strength write alone works.
def check_rejection_reload():
    beats = [write(sre.COEF_P2, BAD_PHASE), write(sre.STRENGTH, 10)] + frame(4)
    beats += [read(sre.COEF_P2), read(sre.STRENGTH), read(sre.CONFIG_ERRORS)]
    beats += [write(sre.STRENGTH, 64)] + frame(4) + [read(sre.CONFIG_ERRORS)]
    model = run(beats)
    frames = model.segments[0].frames
    assert frames[0].config == sre.Config.reset()
    assert answers(model, sre.COEF_P2)[0].value == sre.RESET_REGISTERS[2]
    assert answers(model, sre.STRENGTH)[0].value == 32
    assert [r.value for r in answers(model, sre.CONFIG_ERRORS)] == [1, 1]
    assert frames[1].config.strength == 64


def refuse_without_reload(model):
    if sre.Config.from_registers(model.shadow).valid():
        model.active = list(model.shadow)
    else:
        model._config_error()


def test_refused_set_reloads_shadow():
    check_rejection_reload()


def test_reload_check_fails_without_reload(monkeypatch):
    monkeypatch.setattr(sre.Model, "_check_shadow", refuse_without_reload)
    must_fail(check_rejection_reload)


def check_limits():
    cases = [(sre.STRENGTH, 64, True), (sre.STRENGTH, 65, False), (sre.PASSES, 0, False),
             (sre.PASSES, 1, True), (sre.PASSES, 3, True),
             (sre.DOWN_COEF, sre.pack_taps((8, 25, 24, 8)), False),
             (sre.COEF_P0, sre.pack_taps((1, 64, 0, 0)), False),
             (sre.COEF_P3, sre.pack_taps((-128, 127, 127, -62)), True)]
    for address, value, accepted in cases:
        model = run([write(address, value)] + line(0, sof=True, eof=True))
        assert (model.config_errors == 0) == accepted, (address, value)
        if accepted:
            assert model.active[address] == value


def test_set_limits():
    check_limits()


def test_limits_check_fails_when_strength_65_passes(monkeypatch):
    original = sre.Config.valid
    monkeypatch.setattr(sre.Config, "valid",
                        lambda self: original(sre.Config(self.coef, self.down, self.passes,
                                                         min(self.strength, 64))))
    must_fail(check_limits)


def check_access_errors():
    unmapped = (0x007, 0x00F, 0x014, 0x0FF, 0x200, 0x3FF)
    beats = [read(address) for address in unmapped]
    beats += [write(sre.FRAMES_DONE, 5), write(0x100, 5), write(0x3FF, 5)]
    beats += [write(sre.PASSES, 0xFFFFFFF7), write(sre.STRENGTH, 0xFFFFFFC0)]
    beats += [read(sre.PASSES), read(sre.STRENGTH), read(sre.FRAMES_DONE)]
    beats += line(0, sof=True) + [read(sre.MATCH_VECTOR + 3)] + line(1, eof=True)
    beats += [read(sre.MATCH_VECTOR + 3), read(sre.ACCESS_ERRORS)]
    model = run(beats)
    responses = model.segments[0].responses
    for response in responses[:6]:
        assert response.error and response.value == 0
    assert [r.value for r in responses[6:9]] == [3, 64, 0]
    inside, after = answers(model, sre.MATCH_VECTOR + 3)
    assert inside.error and inside.value == 0 and not after.error
    assert answers(model, sre.ACCESS_ERRORS)[0].value == 10


def test_access_errors():
    check_access_errors()


def test_access_check_fails_when_vector_is_readable_in_frame(monkeypatch):
    monkeypatch.setattr(sre.Model, "_vector_readable", lambda self: True)
    must_fail(check_access_errors)


def check_counter_saturation():
    model = sre.Model(datapath=False)
    model.input_errors = 0xFFFE
    model.config_errors = 0xFFFF
    model.access_errors = 0xFFFE
    beats = line(0, beats=3, eol=False) + [write(sre.PASSES, 0)] + line(1, sof=True, eof=True)
    beats += [read(0x3FF), read(0x3FF)]
    model.run(beats)
    assert (model.input_errors, model.config_errors, model.access_errors) == (0xFFFF,) * 3


def test_error_counters_saturate():
    check_counter_saturation()


def test_saturation_check_fails_with_17_bit_counters(monkeypatch):
    monkeypatch.setattr(sre, "COUNTER_MAX", 0x1FFFF)
    must_fail(check_counter_saturation)


def check_frames_done_wrap():
    model = sre.Model(datapath=False)
    model.frames_done = 0xFFFFFFFF
    model.run(line(0, sof=True, eof=True) + [read(sre.FRAMES_DONE)])
    assert answers(model, sre.FRAMES_DONE)[0].value == 0


def test_frames_done_wraps():
    check_frames_done_wrap()


def test_wrap_check_fails_with_33_bits(monkeypatch):
    monkeypatch.setattr(sre, "FRAMES_MASK", (1 << 33) - 1)
    must_fail(check_frames_done_wrap)


# Unwritten words and words 240 and up are don't care, also after a reset.
def check_vector_dont_care():
    words = (0, 239, 240)
    beats = [read(sre.MATCH_VECTOR)] + line(0, sof=True, eof=True)
    beats += [read(sre.MATCH_VECTOR + word) for word in words]
    beats += [read(sre.MATCH_VECTOR, reset_before=True)]
    model = sre.Model(keep_rows=True)
    model.run(beats)
    first, second = model.segments
    assert [r.dont_care for r in first.responses] == [True, False, False, True]
    records = first.frames[0].rows[0].matches.records()
    assert [r.value for r in first.responses[1:3]] == [records[0], records[239]]
    assert second.responses[0].dont_care


def keep_written(model):
    written = getattr(model, "written", None)
    ORIGINAL_RESET(model)
    if written is not None:
        model.written = written


def test_unwritten_vector_words_are_dont_care():
    check_vector_dont_care()


def test_dont_care_check_fails_when_reset_keeps_words(monkeypatch):
    monkeypatch.setattr(sre.Model, "_reset", keep_written)
    must_fail(check_vector_dont_care)


# REVISION reads 0x4A530600 at reset, after a write to it, inside a frame and
# after a reset, and its neighbours 0x014 and 0x017 stay unmapped.
def check_revision():
    beats = [read(0x015), write(0x015, 0xFFFFFFFF), read(0x015)]
    beats += line(0, sof=True) + [read(0x015)] + line(1, eof=True)
    beats += [read(sre.ACCESS_ERRORS), read(0x014), read(0x017)]
    beats += [read(0x015, reset_before=True)]
    model = run(beats)
    revisions = answers(model, 0x015)
    assert [(r.error, r.value) for r in revisions] == [(False, 0x4A530600)] * 4
    assert answers(model, sre.ACCESS_ERRORS)[0].value == 1
    for response in answers(model, 0x014) + answers(model, 0x017):
        assert response.error and response.value == 0


def test_revision():
    check_revision()


def test_revision_check_fails_on_another_metal_revision(monkeypatch):
    monkeypatch.setattr(sre, "METAL_REVISION", 1)
    must_fail(check_revision)


def test_revision_check_fails_on_another_base_layer_revision(monkeypatch):
    monkeypatch.setattr(sre, "BASE_LAYER_REVISION", 5)
    must_fail(check_revision)


def test_revision_check_fails_at_another_address(monkeypatch):
    monkeypatch.setattr(sre, "REVISION", 0x017)
    must_fail(check_revision)


# ERROR_STATUS: each kind of error sets its own bit, a write of 1 clears a
# bit and a write of 0 leaves it, and neither a read nor a write of 0x016 is
# an access error
def check_error_status():
    status = sre.ERROR_STATUS
    beats = [read(status)]
    beats += line(0)
    beats += [read(status), write(sre.STRENGTH, 65)] + line(1, sof=True, eof=True)
    beats += [read(status), read(0x014), read(status)]
    beats += [write(status, 0xFFFFFFF8), read(status), write(status, 0x2), read(status)]
    beats += [write(status, 0x5), read(status), read(sre.ACCESS_ERRORS)]
    model = run(beats)
    values = [(r.error, r.value) for r in answers(model, status)]
    assert values == [(False, 0x0), (False, 0x1), (False, 0x3), (False, 0x7), (False, 0x7),
                      (False, 0x5), (False, 0x0)]
    assert answers(model, sre.ACCESS_ERRORS)[0].value == 1


def test_error_status():
    check_error_status()


def without_status_write(model, data):
    if (data >> 10) & 1 and (data & 0x3FF) == sre.ERROR_STATUS:
        return
    ORIGINAL_ACCESS(model, data)


def clear_all_on_write(model, data):
    if (data >> 10) & 1 and (data & 0x3FF) == sre.ERROR_STATUS:
        model.error_status = 0
        return
    ORIGINAL_ACCESS(model, data)


def access_error_on_status_read(model, data):
    if not (data >> 10) & 1 and (data & 0x3FF) == sre.ERROR_STATUS:
        model._access_error()
    ORIGINAL_ACCESS(model, data)


ORIGINAL_ACCESS = sre.Model._access


def test_error_status_check_fails_when_a_write_does_not_clear(monkeypatch):
    monkeypatch.setattr(sre.Model, "_access", without_status_write)
    must_fail(check_error_status)


def test_error_status_check_fails_when_a_write_clears_every_bit(monkeypatch):
    monkeypatch.setattr(sre.Model, "_access", clear_all_on_write)
    must_fail(check_error_status)


def test_error_status_check_fails_when_a_read_counts(monkeypatch):
    monkeypatch.setattr(sre.Model, "_access", access_error_on_status_read)
    must_fail(check_error_status)


# A saturated counter stays at 0xFFFF and still sets its bit, and a reset
# clears every bit
def check_saturated_status():
    status = sre.ERROR_STATUS
    model = sre.Model(datapath=False)
    model.input_errors = model.config_errors = model.access_errors = sre.COUNTER_MAX
    model.run(line(0) + [write(sre.STRENGTH, 65)] + line(1, sof=True, eof=True)
              + [read(0x014), read(status), read(sre.INPUT_ERRORS), read(status, reset_before=True)])
    assert [r.value for r in answers(model, status)] == [0x7, 0x0]
    assert answers(model, sre.INPUT_ERRORS)[0].value == sre.COUNTER_MAX


def test_saturated_counters_set_status():
    check_saturated_status()


def set_only_below_limit(model):
    if model.input_errors < sre.COUNTER_MAX:
        model.error_status |= sre.INPUT_ERROR_BIT
    model.input_errors = min(model.input_errors + 1, sre.COUNTER_MAX)


def keep_status_at_reset(model):
    status = getattr(model, "error_status", 0)
    ORIGINAL_RESET(model)
    model.error_status = status


def test_saturation_check_fails_when_a_full_counter_sets_nothing(monkeypatch):
    monkeypatch.setattr(sre.Model, "_input_error", set_only_below_limit)
    must_fail(check_saturated_status)


def test_saturation_check_fails_when_reset_keeps_status(monkeypatch):
    monkeypatch.setattr(sre.Model, "_reset", keep_status_at_reset)
    must_fail(check_saturated_status)
