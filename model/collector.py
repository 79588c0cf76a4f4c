# Output beats, status and CRC
import zlib

from .encoder import SECTOR_BYTES, symbols_to_bytes

OUTPUT_BITS = 128
RESULT_BITS = 96
OUTPUT_DATA_BEATS = 144
RESULT_BEATS = 192


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def stream_value(data_symbols):
    return int.from_bytes(symbols_to_bytes(data_symbols), "little")


def _cut(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * beat)) & mask for beat in range(count)]


def engine_result_beats(data_symbols):
    return _cut(stream_value(data_symbols), RESULT_BITS, RESULT_BEATS)


def engine_status_word(tag, framing, zero, iterations):
    return tag << 8 | int(framing) << 6 | int(zero) << 5 | iterations


def crc_check(data_symbols):
    """Return (computed CRC, CRC error) for decoded data symbols."""
    data = symbols_to_bytes(data_symbols)
    computed = crc32(data[:SECTOR_BYTES])
    stored = int.from_bytes(data[SECTOR_BYTES:SECTOR_BYTES + 4], "little")
    return computed, computed != stored


def status_beat(tag, engine, iterations, zero, crc_error, framing, computed_crc):
    return (tag | engine << 16 | iterations << 19 | int(zero) << 24 | int(crc_error) << 25
            | int(framing) << 26 | computed_crc << 32)


def output_beats(data_symbols, tag, iterations, zero, framing, engine=0):
    """Return the 145 (tdata, tlast) output beats of one codeword."""
    computed, crc_error = crc_check(data_symbols)
    beats = [(data, False) for data in _cut(stream_value(data_symbols), OUTPUT_BITS, OUTPUT_DATA_BEATS)]
    beats.append((status_beat(tag, engine, iterations, zero, crc_error, framing, computed), True))
    return beats
