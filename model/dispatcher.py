# Input beats and framing
from .code import SYMBOLS

BEATS = 432
SYMBOLS_PER_BEAT = 8
FIELD_MASK = (1 << 30) - 1
PAD_BITS = 16


def input_beats(fields, pad_values=None):
    """Pack channel fields eight to a beat; pad_values fill tdata[255:240], which the cluster ignores."""
    beats = []
    for beat in range(len(fields) // SYMBOLS_PER_BEAT):
        data = 0
        for position in range(SYMBOLS_PER_BEAT):
            data |= fields[beat * SYMBOLS_PER_BEAT + position] << (30 * position)
        if pad_values is not None:
            data |= pad_values[beat] << 240
        beats.append(data)
    return beats


def beat_fields(data):
    return [(data >> (30 * position)) & FIELD_MASK for position in range(SYMBOLS_PER_BEAT)]


def split_codewords(stream):
    """Cut (tuser, tlast, tdata) beats into codewords at tlast."""
    codewords = []
    current = []
    for beat in stream:
        current.append(beat)
        if beat[1]:
            codewords.append(current)
            current = []
    if current:
        raise ValueError(f"stream ends with {len(current)} beats after the last tlast")
    return codewords


def load(beats):
    """Return (tag, channel fields, framing) as an engine receives a codeword of (tuser, tlast, tdata) beats."""
    tag = beats[0][0]
    framing = len(beats) != BEATS

    # take at most 432 beats and pad a short codeword with zero records
    fields = []
    for _, _, data in beats[:BEATS]:
        fields.extend(beat_fields(data))
    fields.extend([0] * (SYMBOLS - len(fields)))
    return tag, fields, framing
