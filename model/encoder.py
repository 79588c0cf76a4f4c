# Sector packing and encoding
import zlib

import numpy as np

from . import gf64
from .code import DATA_SYMBOLS

SECTOR_BYTES = 2048
METADATA_BYTES = 256
DATA_BYTES = SECTOR_BYTES + METADATA_BYTES
SYMBOL_BITS = 6


def bytes_to_symbols(data):
    """Pack bytes LSB first into a bit stream and cut it into 6-bit symbols."""
    bits = np.unpackbits(np.frombuffer(bytes(data), dtype=np.uint8), bitorder="little")
    weights = 1 << np.arange(SYMBOL_BITS)
    return [int(value) for value in bits.reshape(-1, SYMBOL_BITS) @ weights]


def symbols_to_bytes(symbols):
    values = np.asarray(symbols, dtype=np.uint8)[:, None]
    bits = (values >> np.arange(SYMBOL_BITS, dtype=np.uint8)) & 1
    return np.packbits(bits.reshape(-1), bitorder="little").tobytes()


def make_payload(sector, metadata_rng, crc_good=True):
    """Return the 2,304 data bytes: the sector, then metadata led by its CRC-32."""
    if len(sector) != SECTOR_BYTES:
        raise ValueError(f"sector is {len(sector)} bytes, expected {SECTOR_BYTES}")
    crc = zlib.crc32(sector)
    if not crc_good:
        # store the CRC of a sector that differs in its last byte
        crc = zlib.crc32(sector[:-1] + bytes([sector[-1] ^ 0x01]))
    metadata = bytearray(metadata_rng.randbytes(METADATA_BYTES))
    metadata[0:4] = crc.to_bytes(4, "little")
    return bytes(sector) + bytes(metadata)


def encode(code, data_symbols):
    """Return the 3,456 codeword symbols: the data, then parity that zeroes the syndrome."""
    if len(data_symbols) != DATA_SYMBOLS:
        raise ValueError(f"{len(data_symbols)} data symbols, expected {DATA_SYMBOLS}")
    if code.parity_inverse is None:
        raise ValueError("the code table has a singular parity part")
    padded = list(data_symbols) + [0] * (len(code.variable_checks) - DATA_SYMBOLS)
    syndrome = code.syndrome(padded)
    parity = gf64.matrix_vector(code.parity_inverse, syndrome)
    return list(data_symbols) + [int(symbol) for symbol in parity]
