# Symbol-flipping decoder
from dataclasses import dataclass

from . import gf64
from .channel import unpack_field
from .code import CIRCULANT, LANES, WORDS, WORDS_PER_BLOCK

MAX_COUNT = 7
DEFAULT_THRESHOLD = 3
DEFAULT_MAX_ITER = 20


@dataclass
class Result:
    symbols: list
    iterations: int
    syndrome_zero: bool
    records: list
    trace: list | None = None
    folds: dict | None = None


@dataclass
class WordTrace:
    iteration: int
    word: int
    samples: list
    flips: list
    records: list
    nonzero: int


def pack_record(symbol, field, ys, ns):
    record = symbol | field << 6
    for position in range(3):
        record |= (ys[position] | ns[position] << 6) << (36 + 9 * position)
    return record


def unpack_record(record):
    symbol = record & 0x3F
    field = (record >> 6) & ((1 << 30) - 1)
    table = [((record >> (36 + 9 * position)) & 0x3F, (record >> (42 + 9 * position)) & 0x7)
             for position in range(3)]
    return symbol, field, table


def score(offer, symbol, candidates):
    if offer == symbol:
        return 0
    for candidate, reliability in candidates:
        if offer == candidate:
            return 2 + (reliability >> 3)
    return 0


def backdoor_record(field):
    """Return (symbol, votes, counts) of a record that the testbench reshapes at load.

    The hard decision becomes c0 ^ c1 ^ c2, which differs from every candidate when the three are
    different, so that three candidates can score. When r2 bit 0 is set, entry 0 of the table gets
    that symbol ^ 1 with a count of 1 or 2 (r2 bit 1), a symbol that no offer can raise."""
    (c0, _), (c1, _), (c2, r2) = unpack_field(field)
    symbol = c0 ^ c1 ^ c2
    if r2 & 1:
        return symbol, [symbol ^ 1, 0, 0], [1 + (r2 >> 1 & 1), 0, 0]
    return symbol, [0, 0, 0], [0, 0, 0]


def fold(ys, ns, offer, points):
    """Fold one scored offer into a vote table kept sorted by count; return what it did."""
    if points == 0:
        return None
    for position in range(3):
        if ns[position] > 0 and ys[position] == offer:
            ns[position] = min(MAX_COUNT, ns[position] + points)
            event = f"match{position}"
            break
    else:
        for position in range(3):
            if ns[position] == 0:
                ys[position] = offer
                ns[position] = points
                event = f"add{position}"
                break
        else:
            if ns[2] >= points:
                return "drop"
            position = 2
            ys[2] = offer
            ns[2] = points
            event = "replace"

    # move the changed entry up past strictly smaller counts
    while position > 0 and ns[position - 1] < ns[position]:
        ys[position - 1], ys[position] = ys[position], ys[position - 1]
        ns[position - 1], ns[position] = ns[position], ns[position - 1]
        position -= 1
    return event


def decode(code, fields, threshold=DEFAULT_THRESHOLD, max_iter=DEFAULT_MAX_ITER, trace=False, backdoor=False,
           shape=None):
    """Decode one codeword from its 3,456 channel fields (a padded record has field 0).

    With backdoor, the records start as backdoor_record gives them, while the syndrome still comes from c0.
    shape(v, samples, field) may replace the field of a variable at its first visit with a nonzero sample, which
    keeps c0 and so the syndrome; decode returns the fields it ended with in Result.records."""
    if not 1 <= threshold <= 7:
        raise ValueError(f"threshold {threshold} outside 1..7")
    if backdoor and threshold < 3:
        raise ValueError("a reshaped record holds a count of up to 2, so the threshold must be at least 3")
    if not 1 <= max_iter <= 20:
        raise ValueError(f"max_iter {max_iter} outside 1..20")
    product = gf64.PRODUCT
    inverse = gf64.INVERSE
    checks = code.variable_checks
    coefs = code.variable_coefs
    inverse_coefs = [tuple(inverse[coef] for coef in row) for row in coefs]

    # load the records and the initial syndrome
    fields = list(fields)
    candidates = [unpack_field(field) for field in fields]
    symbols = [candidate[0][0] for candidate in candidates]
    syndrome = code.syndrome(symbols)
    if backdoor:
        reshaped = [backdoor_record(field) for field in fields]
        symbols = [symbol for symbol, _, _ in reshaped]
        votes = [ys for _, ys, _ in reshaped]
        counts = [ns for _, _, ns in reshaped]
    else:
        votes = [[0, 0, 0] for _ in fields]
        counts = [[0, 0, 0] for _ in fields]
    nonzero = sum(1 for value in syndrome if value)
    events = [] if trace else None
    folds = {}
    shaped = set()

    def finish(iterations, zero):
        records = [pack_record(symbols[v], fields[v], votes[v], counts[v]) for v in range(len(fields))]
        return Result(symbols, iterations, zero, records, events, folds)

    if nonzero == 0:
        return finish(0, True)

    for iteration in range(1, max_iter + 1):
        for word in range(WORDS):
            block, position = divmod(word, WORDS_PER_BLOCK)
            lanes = range(block * CIRCULANT + position * LANES, block * CIRCULANT + (position + 1) * LANES)

            # sample every lane before any update, since the lanes work in parallel
            samples = [[syndrome[check] for check in checks[v]] for v in lanes]

            # offer, score, fold and decide per lane
            flips = []
            for v, sampled in zip(lanes, samples):
                if not any(sampled):
                    continue
                if shape is not None and v not in shaped:
                    shaped.add(v)
                    fields[v] = shape(v, sampled, fields[v])
                    if unpack_field(fields[v])[0][0] != candidates[v][0][0]:
                        raise ValueError(f"shaping changed c0 of symbol {v}")
                    candidates[v] = unpack_field(fields[v])
                    if backdoor:
                        symbols[v], votes[v], counts[v] = backdoor_record(fields[v])
                symbol = symbols[v]
                ys = votes[v]
                ns = counts[v]
                for stage, (value, inverse_coef) in enumerate(zip(sampled, inverse_coefs[v])):
                    offer = symbol ^ product[inverse_coef][value]
                    event = fold(ys, ns, offer, score(offer, symbol, candidates[v]))
                    if event:
                        key = (event, v % CIRCULANT % LANES, stage)
                        folds[key] = folds.get(key, 0) + 1
                if ns[0] >= threshold:
                    flips.append((v, symbol, ys[0]))
                    symbols[v] = ys[0]
                    votes[v] = [0, 0, 0]
                    counts[v] = [0, 0, 0]

            # update the three checks of each flipped variable
            for v, old, new in flips:
                for check, coef in zip(checks[v], coefs[v]):
                    before = syndrome[check]
                    after = before ^ product[coef][old ^ new]
                    syndrome[check] = after
                    nonzero += (after != 0) - (before != 0)

            if trace:
                records = [pack_record(symbols[v], fields[v], votes[v], counts[v]) for v in lanes]
                events.append(WordTrace(iteration, word, samples, flips, records, nonzero))

            if nonzero == 0:
                return finish(iteration, True)

    return finish(max_iter, False)
