# Beat builders for the model tests

import jaluit_sre as sre


def pixels(number, beat):
    return [(number * 131 + beat * 12 + k) % 1024 for k in range(12)]


def line(number, beats=sre.LINE_BEATS, sof=False, eol=True, eof=False):
    result = []
    for b in range(beats):
        last = b == beats - 1
        result.append(sre.pixel_beat(pixels(number, b), sof=sof and b == 0,
                                     eol=eol and last, eof=eof and last))
    return result


def frame(height, first=0):
    beats = []
    for y in range(height):
        beats += line(first + y, sof=y == 0, eof=y == height - 1)
    return beats


def picture_frame(picture):
    beats = []
    for y, values in enumerate(picture):
        padded = list(values) + [0] * 4
        for b in range(sre.LINE_BEATS):
            last = b == sre.LINE_BEATS - 1
            beats.append(sre.pixel_beat(padded[12 * b:12 * b + 12], sof=y == 0 and b == 0,
                                        eol=last, eof=last and y == len(picture) - 1))
    return beats


def read(address, **flags):
    return sre.config_beat(address, **flags)


def write(address, value):
    return sre.config_beat(address, True, value)


def run(beats, datapath=False):
    model = sre.Model(datapath)
    model.run(beats)
    return model


def answers(model, address):
    return [response for segment in model.segments for response in segment.responses
            if response.address == address]
