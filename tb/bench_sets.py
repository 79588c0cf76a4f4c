#!/usr/bin/env python3
"""Case sets of the testbenches beyond the model's own"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import gf64  # noqa: E402
from model.cases import (COMMAND, CaseSet, Spec, generate, make_sector, make_tags, parse_sets,  # noqa: E402
                         render, run_codeword, store)
from model.channel import pack_field, transmit, unpack_field  # noqa: E402
from model.code import CIRCULANT, DATA_SYMBOLS, LANES, ROWS, WORDS, WORDS_PER_BLOCK, Code  # noqa: E402
from model.dispatcher import BEATS, input_beats  # noqa: E402
from model.encoder import bytes_to_symbols, encode, make_payload  # noqa: E402

GENERATOR = "python3 tb/bench_sets.py"


# Codewords cut short after their first beats, back to back, so that each takes an engine
# while the one before still looks idle, and every engine pads a load
def short_specs():
    specs = [Spec("one beat, sector all zero", 801 + index, sector="zeros", beats=1) for index in range(10)]
    specs.append(Spec("two beats, sector all zero", 811, sector="zeros", beats=2))
    specs.append(Spec("three beats, sector all zero", 812, sector="zeros", beats=3))
    return tuple(specs)


# One nonzero check per codeword, in each group of eight ring positions in turn. The cluster
# testbench sends the first 32, eight at a time, so that codeword k lands on engine k mod 8.
ENGINES = 8
CLUSTER_CODEWORDS = 32
GROUPS = CIRCULANT // 8

# A stop reads the zero flag from word index 12 on, so the count of ring states leaves out the first 12
UNREAD_STEPS = 12


def zero_group_order():
    """Return (ring, group) per codeword. Codeword k takes ring (k // 8 + k) % 4, so that any four codewords
    in a row that one engine gets in the cluster cover the four rings."""
    order = []
    taken = [0] * ROWS
    for index in range(ROWS * GROUPS):
        ring = (index // ENGINES + index) % ROWS
        order.append((ring, taken[ring]))
        taken[ring] += 1
    return order


def zero_group_specs():
    return tuple(Spec(f"ring {ring} group {group}", 1000 + index)
                 for index, (ring, group) in enumerate(zero_group_order()))


def ring_moves(code, ring):
    """Return the turn of the ring at each word of an iteration, LANES plus the block step after a block's last word."""
    return [LANES + (code.step(ring, word // WORDS_PER_BLOCK) if word % WORDS_PER_BLOCK == WORDS_PER_BLOCK - 1 else 0)
            for word in range(WORDS)]


def groups_passed(code, ring, position):
    """Count, per group, the ring states of one iteration that a stop reads with the check inside the group."""
    counts = [0] * GROUPS
    for step, move in enumerate(ring_moves(code, ring)):
        if step >= UNREAD_STEPS:
            counts[position // 8] += 1
        position = (position - move) % CIRCULANT
    return counts


def zero_group_codeword(code, spec, ring, group):
    """Return (codeword, fields, position, check, value) of a received word whose syndrome is nonzero in one
    check, the one at a ring position of the group once the load has turned the ring back to its start."""
    rng = random.Random(spec.seed)
    payload = make_payload(make_sector(rng, "random"), rng)
    codeword = encode(code, bytes_to_symbols(payload))
    position = 8 * group + rng.randrange(8)
    check = ring * CIRCULANT + (code.offset[ring][0] + position) % CIRCULANT
    value = rng.randrange(1, 64)

    # Solve for parity errors that give this syndrome
    syndrome = [0] * len(code.parity_inverse)
    syndrome[check] = value
    errors = [0] * DATA_SYMBOLS + [int(symbol) for symbol in gf64.matrix_vector(code.parity_inverse, syndrome)]

    # Keep the offers of the nonzero check off the other candidates, so that nothing scores and the syndrome holds
    fields = []
    for variable, (field, error) in enumerate(zip(transmit(rng, codeword, 0.0), errors)):
        (_, reliability0), (second, reliability1), (third, reliability2) = unpack_field(field)
        first = codeword[variable] ^ error
        offers = {first ^ gf64.PRODUCT[gf64.INVERSE[coef]][value]
                  for coef, touched in zip(code.variable_coefs[variable], code.variable_checks[variable])
                  if touched == check}
        spare = [symbol for symbol in range(64) if symbol != first and symbol not in offers]
        if second == first or second in offers:
            second = rng.choice([symbol for symbol in spare if symbol != third])
        if third == first or third in offers:
            third = rng.choice([symbol for symbol in spare if symbol != second])
        fields.append(pack_field(((first, reliability0), (second, reliability1), (third, reliability2))))
    return codeword, fields, position, check, value


def generate_zero_groups(code, case_set):
    stream = []
    outcomes = []
    placed = []
    for spec, tag, (ring, group) in zip(case_set.specs, make_tags(case_set), zero_group_order()):
        codeword, fields, position, check, value = zero_group_codeword(code, spec, ring, group)

        # Fill the ignored top bits of each beat with noise
        noise = random.Random(spec.seed + 1)
        data = input_beats(fields, [noise.getrandbits(16) for _ in range(BEATS)])
        beats = [(tag if beat == 0 else 0, beat == BEATS - 1, data[beat]) for beat in range(BEATS)]
        outcome, result = run_codeword(code, beats, case_set.threshold, case_set.max_iter, codeword)

        received = [unpack_field(field)[0][0] for field in fields]
        placed.append((ring, group, position, check, value, code.syndrome(received), result.symbols != received))
        stream.extend(beats)
        outcomes.append(outcome)
    return stream, outcomes, placed


def zero_group_faults(code, placed, outcomes):
    faults = []
    for index, ((ring, group, position, check, value, syndrome, flipped), outcome) in enumerate(zip(placed, outcomes)):
        nonzero = [number for number, symbol in enumerate(syndrome) if symbol]
        if nonzero != [check] or syndrome[check] != value:
            faults.append(f"codeword {index}: syndrome nonzero at checks {nonzero[:6]}, not at check {check} alone")
        if flipped:
            faults.append(f"codeword {index}: the decode flipped a symbol, so the syndrome moved")
        if outcome.zero or outcome.iterations == 0:
            faults.append(f"codeword {index}: decoded to a zero syndrome after {outcome.iterations} iterations")
        if min(groups_passed(code, ring, position)) == 0:
            faults.append(f"codeword {index}: the check passes no read state in some group of ring {ring}")
    covered = {(ring, group) for ring, group, *_ in placed}
    if len(covered) != ROWS * GROUPS:
        faults.append(f"{ROWS * GROUPS - len(covered)} groups have no codeword of their own")
    for engine in range(ENGINES):
        rings = {placed[index][0] for index in range(engine, CLUSTER_CODEWORDS, ENGINES)}
        if len(rings) != ROWS:
            faults.append(f"engine {engine} gets codewords of rings {sorted(rings)} only in the cluster run")
    return faults


def zero_group_notes(code, placed):
    fewest = min(min(groups_passed(code, ring, position)) for ring, _, position, *_ in placed)
    lines = ["",
             "Each codeword has a syndrome that is nonzero in one check. Its errors lie in the parity symbols and",
             "cancel in every other check. Once the load has turned the ring back to its start, the check sits at",
             "the ring position listed below, so at the end of the load only the codeword's own group holds a",
             "nonzero symbol. No candidate other than c0 equals an offer of that check, so nothing flips and the",
             "decode runs to max_iter with the same syndrome. In that iteration the check passes through every",
             f"group of its ring, in at least {fewest} of the ring states that a stop reads. A group whose zero part",
             "reads 1 whatever it holds therefore skips the decode of its own codeword and stops the decode of",
             "the other eleven codewords of its ring, each with a zero syndrome reported.",
             "",
             f"The engine testbench runs all {len(placed)} codewords. The cluster testbench runs the first "
             f"{CLUSTER_CODEWORDS}, in four",
             "batches of eight with the output held until the batch is placed, so codeword k goes to engine",
             "k mod 8 (column engine). Each engine gets one codeword of each ring, so every group of every ring",
             "of all eight engines is judged by a decode. The skip at the end of the load is judged in the",
             f"cluster only for the {CLUSTER_CODEWORDS} pairs of engine and group listed.",
             "",
             f"{'index':>5} {'ring':>4} {'group':>5} {'position':>8} {'check':>5} {'value':>5} {'engine':>6}"]
    for index, (ring, group, position, check, value, *_) in enumerate(placed):
        engine = str(index % ENGINES) if index < CLUSTER_CODEWORDS else "-"
        lines.append(f"{index:>5} {ring:>4} {group:>5} {position:>8} {check:>5} {value:>5} {engine:>6}")
    return "\n".join(lines) + "\n"


SETS = {
    "short": CaseSet("short", 3, 20, 19, short_specs()),
    "zero_groups": CaseSet("zero_groups", 3, 1, 20, zero_group_specs()),
}


def faults_of(case_set, outcomes):
    faults = []
    tags = [outcome.tag for outcome in outcomes]
    if len(set(tags)) != len(tags):
        faults.append("tags are not unique")
    if case_set.name == "short":
        if not all(outcome.framing for outcome in outcomes):
            faults.append("a short codeword carries no framing error")
        if any(outcome.iterations for outcome in outcomes):
            faults.append("a short codeword needed decoding, which would slow the run")
    return faults


def main(argv=None):
    names, arguments = parse_sets(argv, GENERATOR, __doc__, SETS)

    code = Code()
    failures = 0
    for name in names:
        case_set = SETS[name]
        print(f"set {name}: generating {len(case_set.specs)} codewords", flush=True)
        if name == "zero_groups":
            stream, outcomes, placed = generate_zero_groups(code, case_set)
            faults = faults_of(case_set, outcomes) + zero_group_faults(code, placed, outcomes)
        else:
            stream, outcomes = generate(code, case_set)
            faults = faults_of(case_set, outcomes)

        # Name this script, not the model's command, in the summary's first line
        files = render(case_set, stream, outcomes)
        files["summary.txt"] = files["summary.txt"].replace(f"`{COMMAND}`", f"`{GENERATOR}`", 1)
        if name == "zero_groups":
            files["summary.txt"] += zero_group_notes(code, placed)
        faults += store(files, os.path.join(arguments.directory, name), arguments.check)

        print(f"set {name}: {len(stream)} beats, {'FAIL' if faults else 'pass'}")
        for fault in faults:
            print(f"    {fault}")
        failures += bool(faults)
    print(f"{len(names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
