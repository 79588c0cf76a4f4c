# Soft channel with three candidates
CANDIDATE_BITS = 6
RELIABILITY_BITS = 4
FIELD_BITS = 30


def pack_field(candidates):
    """Pack ((c0, r0), (c1, r1), (c2, r2)) into the 30-bit channel field."""
    field = 0
    for position, (symbol, reliability) in enumerate(candidates):
        field |= (symbol | reliability << CANDIDATE_BITS) << (10 * position)
    return field


def unpack_field(field):
    return tuple(((field >> (10 * position)) & 0x3F, (field >> (10 * position + 6)) & 0xF)
                 for position in range(3))


def _others(rng, symbol, count):
    picks = rng.sample(range(63), count)
    return [pick + 1 if pick >= symbol else pick for pick in picks]


def receive(rng, symbol, error_rate, absent_rate=0.0):
    """Return the three candidates for one transmitted symbol."""
    others = _others(rng, symbol, 3)
    if rng.random() >= error_rate:
        reliability0 = rng.randint(7, 15)
        reliability1 = rng.randint(0, min(reliability0, 6))
        reliability2 = rng.randint(0, reliability1)
        return ((symbol, reliability0), (others[0], reliability1), (others[1], reliability2))

    # wrong first candidate: the true one follows as second or third, or is lost
    reliability0 = rng.randint(3, 10)
    reliability1 = rng.randint(max(0, reliability0 - 4), reliability0)
    reliability2 = rng.randint(0, reliability1)
    draw = rng.random()
    if draw < absent_rate:
        symbols = others
    elif draw < absent_rate + (1.0 - absent_rate) * 0.75:
        symbols = (others[0], symbol, others[1])
    else:
        symbols = (others[0], others[1], symbol)
    return tuple(zip(symbols, (reliability0, reliability1, reliability2)))


def transmit(rng, codeword, error_rate, absent_rate=0.0):
    """Return the channel fields of a codeword at a given symbol error rate."""
    return [pack_field(receive(rng, symbol, error_rate, absent_rate)) for symbol in codeword]


def scramble_candidates(rng, field, symbol, duplicate_rate=0.0):
    """Break the reliability order the channel keeps: swap the second and third candidates at random,
    give a wrong first candidate the lowest reliability at random, and at a rate copy one candidate's
    symbol over another that is not the true symbol."""
    candidates = list(unpack_field(field))
    if rng.random() < 0.5:
        candidates[1], candidates[2] = candidates[2], candidates[1]
    if candidates[0][0] != symbol and rng.random() < 0.5:
        lowest, *others = sorted(reliability for _, reliability in candidates)
        rng.shuffle(others)
        reliabilities = [lowest] + others
        candidates = [(candidate, reliability) for (candidate, _), reliability in zip(candidates, reliabilities)]
    if rng.random() < duplicate_rate:
        target = rng.choice([position for position in range(3) if candidates[position][0] != symbol])
        source = rng.choice([position for position in range(3) if position != target])
        candidates[target] = (candidates[source][0], candidates[target][1])
    return pack_field(candidates)
