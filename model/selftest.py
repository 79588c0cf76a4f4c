# Model self-test
import random
import sys
import traceback
import zlib

from . import cases, gf64, queue
from .channel import pack_field, transmit, unpack_field
from .code import CHECKS_BY_NAME, Code, DATA_SYMBOLS, broken_table, run_checks
from .collector import crc32, engine_status_word, output_beats, status_beat
from .decoder import decode, fold, pack_record, score, unpack_record
from .dispatcher import BEATS, input_beats, load
from .encoder import bytes_to_symbols, encode, make_payload, symbols_to_bytes

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def slow_multiply(a, b):
    product = 0
    for bit in range(6):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(10, 5, -1):
        if product >> bit & 1:
            product ^= gf64.POLYNOMIAL << (bit - 6)
    return product


def reference_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


@test
def gf64_is_a_field():
    elements = range(64)
    for a in elements:
        for b in elements:
            assert gf64.PRODUCT[a][b] == slow_multiply(a, b) == gf64.PRODUCT[b][a]
    for a in elements:
        for b in elements:
            for c in elements:
                assert gf64.PRODUCT[gf64.PRODUCT[a][b]][c] == gf64.PRODUCT[a][gf64.PRODUCT[b][c]]
                assert gf64.PRODUCT[a][b ^ c] == gf64.PRODUCT[a][b] ^ gf64.PRODUCT[a][c]
    for a in range(1, 64):
        assert gf64.PRODUCT[a][gf64.INVERSE[a]] == 1
        assert gf64.PRODUCT[1][a] == a
    assert len(set(gf64.EXP[:63])) == 63, "alpha is not primitive"


@test
def table_passes_checks():
    assert run_checks(Code(), verbose=False) == []


@test
def broken_tables_fail():
    expected = {"form": ["form"], "steps": ["steps"], "separation": ["steps", "separation"],
                "parity": ["parity"], "cycles": ["cycles"]}
    for name in CHECKS_BY_NAME:
        failed = run_checks(Code(broken_table(name)), verbose=False)
        assert failed == expected[name], f"table broken for {name} fails {failed}"


@test
def encoding_gives_zero_syndrome():
    code = Code()
    rng = random.Random(7)
    for _ in range(3):
        payload = make_payload(rng.randbytes(2048), rng)
        data = bytes_to_symbols(payload)
        assert symbols_to_bytes(data) == payload
        codeword = encode(code, data)
        assert len(codeword) == 3456 and codeword[:DATA_SYMBOLS] == data
        assert not any(code.syndrome(codeword))
        assert int.from_bytes(payload[2048:2052], "little") == zlib.crc32(payload[:2048])


@test
def symbol_packing_is_lsb_first():
    symbols = bytes_to_symbols(bytes([0b11000001, 0b00001111, 0b11110000]) + bytes(2301))
    assert symbols[:4] == [0b000001, 0b111111, 0b000000, 0b111100]


@test
def fold_rules():
    ys, ns = [0, 0, 0], [0, 0, 0]
    fold(ys, ns, 5, 2)
    fold(ys, ns, 9, 3)
    assert (ys, ns) == ([9, 5, 0], [3, 2, 0])
    fold(ys, ns, 4, 2)
    assert (ys, ns) == ([9, 5, 4], [3, 2, 2]), "a tie must keep the older entry first"
    fold(ys, ns, 6, 2)
    assert (ys, ns) == ([9, 5, 4], [3, 2, 2]), "an offer not above n2 must be dropped"
    fold(ys, ns, 6, 3)
    assert (ys, ns) == ([9, 6, 5], [3, 3, 2])
    fold(ys, ns, 5, 3)
    assert (ys, ns) == ([5, 9, 6], [5, 3, 3])
    fold(ys, ns, 5, 3)
    assert (ys, ns) == ([5, 9, 6], [7, 3, 3]), "counts saturate at 7"
    fold(ys, ns, 1, 0)
    assert (ys, ns) == ([5, 9, 6], [7, 3, 3])


@test
def score_rules():
    candidates = ((10, 8), (20, 7), (10, 15))
    assert score(10, 10, candidates) == 0
    assert score(10, 3, candidates) == 3, "the first matching candidate wins"
    assert score(20, 3, candidates) == 2
    assert score(30, 3, candidates) == 0


@test
def record_layout():
    field = pack_field(((1, 2), (3, 4), (5, 6)))
    assert field == 1 | 2 << 6 | 3 << 10 | 4 << 16 | 5 << 20 | 6 << 26
    record = pack_record(0x2A, field, [7, 8, 9], [5, 3, 1])
    assert record == 0x2A | field << 6 | 7 << 36 | 5 << 42 | 8 << 45 | 3 << 51 | 9 << 54 | 1 << 60
    assert unpack_record(record) == (0x2A, field, [(7, 5), (8, 3), (9, 1)])
    assert unpack_field(field) == ((1, 2), (3, 4), (5, 6))


@test
def wrong_flip_is_undone():
    # A flip clears the vote table, so the checks can take a wrong decision back.
    # With the table kept over a flip, this codeword stays wrong after 20 iterations.
    code = Code()
    rng = random.Random(16)
    codeword = encode(code, bytes_to_symbols(make_payload(rng.randbytes(2048), rng)))
    fields = transmit(rng, codeword, 0.03)
    result = decode(code, fields, 3, 20, trace=True)
    wrong, undone = set(), []
    for word in result.trace:
        for variable, old, new in word.flips:
            if old == codeword[variable] and new != codeword[variable]:
                wrong.add(variable)
            elif variable in wrong and new == codeword[variable]:
                undone.append(variable)
    assert undone, "no wrong flip was taken back"
    assert result.syndrome_zero and result.symbols == codeword


@test
def decoding_recovers_noisy_codeword():
    code = Code()
    rng = random.Random(11)
    codeword = encode(code, bytes_to_symbols(make_payload(rng.randbytes(2048), rng)))
    fields = transmit(rng, codeword, 0.03)
    assert sum(unpack_field(field)[0][0] != symbol for field, symbol in zip(fields, codeword)) > 60
    result = decode(code, fields, 3, 20)
    assert result.syndrome_zero and 1 <= result.iterations < 20
    assert result.symbols == codeword
    assert decode(code, transmit(rng, codeword, 0.0)).iterations == 0


@test
def crc_matches_zlib():
    assert crc32(b"123456789") == zlib.crc32(b"123456789") == reference_crc32(b"123456789") == 0xCBF43926
    data = random.Random(3).randbytes(2048)
    assert crc32(data) == reference_crc32(data)


@test
def status_layouts():
    assert engine_status_word(0xBEEF, True, True, 20) == 0x00BEEF74
    assert engine_status_word(0x1234, False, False, 6) == 0x00123406
    word = status_beat(0xBEEF, 5, 20, True, True, True, 0xDEADBEEF)
    assert word == 0xDEADBEEF_07A5BEEF


@test
def output_beats_carry_the_data():
    rng = random.Random(5)
    payload = make_payload(rng.randbytes(2048), rng)
    beats = output_beats(bytes_to_symbols(payload), 0x1234, 4, True, False)
    assert len(beats) == 145 and [tlast for _, tlast in beats] == [False] * 144 + [True]
    data = b"".join(value.to_bytes(16, "little") for value, _ in beats[:144])
    assert data == payload
    assert beats[144][0] >> 25 & 1 == 0 and beats[144][0] >> 32 == zlib.crc32(payload[:2048])


@test
def framing_pads_and_truncates():
    fields = [random.Random(1).getrandbits(30) for _ in range(3456)]
    beats = [(7 if b == 0 else 0, b == BEATS - 1, data) for b, data in enumerate(input_beats(fields))]
    assert load(beats) == (7, fields, False)
    short = beats[:430]
    tag, loaded, framing = load(short)
    assert framing and loaded[:3440] == fields[:3440] and loaded[3440:] == [0] * 16
    long = beats[:-1] + [(0, False, beats[-1][2]), (0, False, 1), (0, True, 2)]
    assert load(long) == (7, fields, True)


@test
def queue_reproduces_review():
    rng = random.Random(1)
    sequence = [rng.choice((5, 7)) for _ in range(20000)]
    slow, _ = queue.simulate(sequence, 8)
    fast, lost = queue.simulate(sequence, 12)
    assert 445 < slow < 457, slow
    assert fast == 432.0 and lost == 0


@test
def cases_are_deterministic():
    code = Code()
    case_set = cases.SETS["engine"]
    first = cases.render(case_set, *cases.generate(code, case_set))
    second = cases.render(case_set, *cases.generate(code, case_set))
    assert first == second
    assert cases.check_set(case_set, cases.generate(code, case_set)[1]) == []


def main(argv=None):
    passed = failed = 0
    for function in TESTS:
        name = function.__name__
        try:
            function()
        except AssertionError as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print(f"FAIL {name} (line {line}) {error}", flush=True)
        else:
            passed += 1
            print(f"pass {name}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
