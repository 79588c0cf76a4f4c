# Test case sets
import argparse
import os
import random
import sys
from dataclasses import dataclass

from . import gf64
from .channel import pack_field, scramble_candidates, transmit, unpack_field
from .code import Code, DATA_SYMBOLS, LANES
from .collector import crc_check, engine_result_beats, engine_status_word, output_beats
from .decoder import decode, unpack_record
from .dispatcher import BEATS, input_beats, load
from .encoder import SECTOR_BYTES, bytes_to_symbols, encode, make_payload

COMMAND = "python3 -m model cases"
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

WORKLOAD_SEED = 0
WORKLOAD_RANGE = (5.5, 6.0)


@dataclass(frozen=True)
class Spec:
    note: str
    seed: int
    error_rate: float = 0.0
    absent_rate: float = 0.0
    crc_good: bool = True
    sector: str = "random"
    beats: int = BEATS
    errors: tuple = ()
    duplicate_rate: float | None = None
    shaped: bool = False


@dataclass(frozen=True)
class CaseSet:
    name: str
    threshold: int
    max_iter: int
    tag_seed: int
    specs: tuple
    backdoor: bool = False


# define the sets

def basic_specs():
    return (
        Spec("error-free", 101),
        Spec("noisy 1%", 102, 0.01),
        Spec("noisy 2%", 103, 0.02),
        Spec("noisy 3%", 104, 0.03),
        Spec("noisy 2.5%, stored CRC wrong", 105, 0.025, crc_good=False),
        Spec("noisy 2.5%", 106, 0.025),
        Spec("noisy 7%, beyond correction", 107, 0.07),
        Spec("noisy 3.5%", 108, 0.035),
        Spec("noisy 1.5%, sector all zero", 109, 0.015, sector="zeros"),
        Spec("noisy 3%", 110, 0.03),
    )


def workload_specs(seed=None):
    seed = WORKLOAD_SEED if seed is None else seed
    specs = []
    for index in range(40):
        if index == 29:
            specs.append(Spec("noisy 7%, beyond correction", 2000 + 1000 * seed + index, 0.07))
        else:
            specs.append(Spec("noisy 2.9%", 2000 + 1000 * seed + index, 0.029))
    return tuple(specs)


def clean_specs():
    sectors = ("zeros", "ones", "count") + ("random",) * 13
    return tuple(Spec(f"error-free, sector {sector}", 300 + index, sector=sector)
                 for index, sector in enumerate(sectors))


def framing_specs():
    return (
        Spec("noisy 2%", 401, 0.02),
        Spec("noisy 2%, tlast one beat early at beat 431", 402, 0.02, beats=431),
        Spec("noisy 2%", 403, 0.02),
        Spec("noisy 2%, tlast late at beat 434", 404, 0.02, beats=434),
        Spec("noisy 2%", 405, 0.02),
        Spec("noisy 2%, tlast early at beat 430", 407, 0.02, beats=430),
        Spec("noisy 2%", 406, 0.02),
    )


def engine_specs():
    return (
        Spec("one error in word 0", 501, errors=((5, 1, (6, 12, 1)),)),
        Spec("one error in word 287", 502, errors=((3455, 2, (9, 4, 9)),)),
        Spec("two errors in one word", 503, errors=((1000, 1, (7, 7, 0)), (1001, 2, (5, 2, 2)))),
        Spec("noisy 3%, reliabilities unordered, 10% duplicate candidates", 504, 0.03, duplicate_rate=0.1),
        Spec("noisy 2%, reliabilities unordered", 505, 0.02, duplicate_rate=0.0),
        Spec("noisy 3%, true symbol lost in 5% of errors", 506, 0.03, absent_rate=0.05),
        Spec("noisy 4%", 507, 0.04),
    )


def vote3_specs():
    return tuple(Spec(f"c0 wrong at {rate:.1%}, candidates shaped to score", 600 + index, rate, shaped=True)
                 for index, rate in enumerate((0.02, 0.01, 0.02, 0.03, 0.02, 0.015, 0.025, 0.02)))


def vote3_high_specs():
    return tuple(Spec(f"c0 wrong at {rate:.1%}, candidates shaped to score", 700 + index, rate, shaped=True)
                 for index, rate in enumerate((0.03, 0.04, 0.03)))


SETS = {
    "basic": CaseSet("basic", 3, 20, 11, basic_specs()),
    "workload": CaseSet("workload", 3, 20, 12, workload_specs()),
    "clean": CaseSet("clean", 3, 20, 13, clean_specs()),
    "framing": CaseSet("framing", 3, 20, 14, framing_specs()),
    "config_alt": CaseSet("config_alt", 4, 6, 11, basic_specs()),
    "engine": CaseSet("engine", 3, 20, 16, engine_specs()),
    "vote3": CaseSet("vote3", 4, 8, 17, vote3_specs(), backdoor=True),
    "vote3_high": CaseSet("vote3_high", 7, 12, 18, vote3_high_specs(), backdoor=True),
}

# fold events of the third vote table entry, counted per set that uses the backdoor
THIRD_ENTRY_EVENTS = ("add2", "match2", "replace", "drop")


# build one codeword

def make_sector(rng, pattern):
    if pattern == "zeros":
        return bytes(SECTOR_BYTES)
    if pattern == "ones":
        return bytes([0xFF] * SECTOR_BYTES)
    if pattern == "count":
        return bytes(index & 0xFF for index in range(SECTOR_BYTES))
    return rng.randbytes(SECTOR_BYTES)


def placed_errors(rng, codeword, errors):
    """Return clean channel fields with a wrong first candidate at each listed symbol."""
    fields = transmit(rng, codeword, 0.0)
    for symbol_index, true_position, reliabilities in errors:
        symbols = [candidate for candidate, _ in unpack_field(fields[symbol_index])[1:]]
        symbols.insert(true_position, codeword[symbol_index])
        fields[symbol_index] = pack_field(tuple(zip(symbols, reliabilities)))
    return fields


def shaped_fields(code, rng, codeword, error_rate, threshold, max_iter):
    """Return channel fields for records that the testbench reshapes at load (see backdoor_record).

    c0 is wrong at the error rate. The other two candidates of a symbol are picked at its first visit
    with a nonzero sample, so that two of its offers, and sometimes all three, score."""
    inverse_coefs = [tuple(gf64.INVERSE[coef] for coef in row) for row in code.variable_coefs]
    fields = []
    for symbol in codeword:
        first = symbol ^ rng.randrange(1, 64) if rng.random() < error_rate else symbol
        second, third = rng.sample([value for value in range(64) if value != first], 2)
        fields.append(pack_field(((first, rng.randrange(16)), (second, rng.randrange(16)),
                                  (third, rng.randrange(16)))))

    # An offer is x ^ d with x = c0 ^ c1 ^ c2, so d = c0 ^ c1 offers c2, d = c0 ^ c2 offers c1 and
    # d = c1 ^ c2 offers c0. Two different nonzero d of the samples become c0 ^ c1 and c0 ^ c2.
    def shape(v, samples, field):
        first = unpack_field(field)[0][0]
        distances = [gf64.PRODUCT[inverse][value] for inverse, value in zip(inverse_coefs[v], samples)]
        distinct = [value for value in dict.fromkeys(distances) if value]
        if len(distinct) >= 2:
            p, q = rng.sample(distinct, 2)
        else:
            p = distinct[0]
            q = rng.choice([value for value in range(1, 64) if value != p])
            if rng.random() < 0.5:
                p, q = q, p
        return pack_field(((first, rng.randrange(16)), (first ^ p, rng.randrange(16)),
                           (first ^ q, rng.randrange(16))))

    result = decode(code, fields, threshold, max_iter, backdoor=True, shape=shape)
    return [unpack_record(record)[1] for record in result.records]


def build_stream(code, spec, tag, case_set):
    """Return (codeword symbols, channel fields, input beats as (tuser, tlast, tdata))."""
    rng = random.Random(spec.seed)
    payload = make_payload(make_sector(rng, spec.sector), rng, spec.crc_good)
    codeword = encode(code, bytes_to_symbols(payload))

    if spec.shaped:
        fields = shaped_fields(code, rng, codeword, spec.error_rate, case_set.threshold, case_set.max_iter)
    elif spec.errors:
        fields = placed_errors(rng, codeword, spec.errors)
    else:
        fields = transmit(rng, codeword, spec.error_rate, spec.absent_rate)
    if spec.duplicate_rate is not None:
        fields = [scramble_candidates(rng, field, symbol, spec.duplicate_rate)
                  for field, symbol in zip(fields, codeword)]

    # fill the ignored top bits and any beats past the codeword with noise
    data = input_beats(fields, [rng.getrandbits(16) for _ in range(BEATS)])
    data += [rng.getrandbits(256) for _ in range(spec.beats - BEATS)]
    beats = [(tag if beat == 0 else 0, beat == spec.beats - 1, data[beat]) for beat in range(spec.beats)]
    return codeword, fields, beats


@dataclass
class Outcome:
    tag: int
    beats: int
    channel_errors: int
    iterations: int
    zero: bool
    crc_error: bool
    framing: bool
    residual_errors: int
    result: list
    status: int
    output: list
    folds: dict


def run_codeword(code, beats, threshold, max_iter, codeword=None, trace=False, backdoor=False):
    tag, fields, framing = load(beats)
    result = decode(code, fields, threshold, max_iter, trace, backdoor)
    data = result.symbols[:DATA_SYMBOLS]
    _, crc_error = crc_check(data)
    channel_errors = residual = -1
    if codeword is not None:
        channel_errors = sum(unpack_field(field)[0][0] != symbol for field, symbol in zip(fields, codeword))
        residual = sum(decoded != symbol for decoded, symbol in zip(result.symbols, codeword))
    outcome = Outcome(tag, len(beats), channel_errors, result.iterations, result.syndrome_zero, crc_error,
                      framing, residual, engine_result_beats(data),
                      engine_status_word(tag, framing, result.syndrome_zero, result.iterations),
                      output_beats(data, tag, result.iterations, result.syndrome_zero, framing), result.folds)
    return outcome, result


def make_tags(case_set):
    return random.Random(case_set.tag_seed).sample(range(1, 1 << 16), len(case_set.specs))


def generate(code, case_set):
    """Return (stream beats, outcomes) of a set."""
    stream = []
    outcomes = []
    for spec, tag in zip(case_set.specs, make_tags(case_set)):
        codeword, _, beats = build_stream(code, spec, tag, case_set)
        outcome, _ = run_codeword(code, beats, case_set.threshold, case_set.max_iter, codeword,
                                  backdoor=case_set.backdoor)
        stream.extend(beats)
        outcomes.append(outcome)
    return stream, outcomes


# write the files

def render(case_set, stream, outcomes):
    files = {}
    files["stream_in.hex"] = "".join(f"{tuser:04x}{int(tlast):02x}{tdata:064x}\n" for tuser, tlast, tdata in stream)
    files["stream_out.hex"] = "".join(f"{int(tlast):02x}{tdata:032x}\n"
                                      for outcome in outcomes for tdata, tlast in outcome.output)
    files["engine_result.hex"] = "".join(f"{beat:024x}\n" for outcome in outcomes for beat in outcome.result)
    files["engine_status.hex"] = "".join(f"{outcome.status:08x}\n" for outcome in outcomes)
    files["config.hex"] = f"{case_set.threshold:02x}{case_set.max_iter:02x}\n"
    files["count.hex"] = f"{len(outcomes):08x}\n{len(stream):08x}\n"

    iterations = [outcome.iterations for outcome in outcomes]
    lines = [f"Generated by `{COMMAND}`; do not edit.",
             f"Set {case_set.name}: {len(outcomes)} codewords, {len(stream)} input beats, "
             f"threshold {case_set.threshold}, max_iter {case_set.max_iter}.",
             f"Iterations: mean {sum(iterations) / len(iterations):.3f}, min {min(iterations)}, "
             f"max {max(iterations)}.",
             "",
             f"{'index':>5} {'tag':>6} {'beats':>5} {'c0 errors':>9} {'iterations':>10} {'zero':>4} "
             f"{'crc error':>9} {'framing':>7} {'residual':>8}  note"]
    for index, (outcome, spec) in enumerate(zip(outcomes, case_set.specs)):
        lines.append(f"{index:>5}   {outcome.tag:04x} {outcome.beats:>5} {outcome.channel_errors:>9} "
                     f"{outcome.iterations:>10} {int(outcome.zero):>4} {int(outcome.crc_error):>9} "
                     f"{int(outcome.framing):>7} {outcome.residual_errors:>8}  {spec.note}")
    if case_set.backdoor:
        lines.append("")
        lines.append("The testbench reshapes every record at load: the hard decision becomes c0 ^ c1 ^ c2 and, where "
                     "r2 bit 0 is set, vote table entry 0 holds that symbol ^ 1 with a count of 1 or 2. The syndrome "
                     "still starts from c0. Folds that use the third entry, per codeword:")
        lines.append(f"{'index':>5} {'filled':>7} {'matched':>7} {'replaced':>8} {'dropped':>7}")
        for index, outcome in enumerate(outcomes):
            totals = [sum(count for (event, _, _), count in outcome.folds.items() if event == name)
                      for name in THIRD_ENTRY_EVENTS]
            lines.append(f"{index:>5} {totals[0]:>7} {totals[1]:>7} {totals[2]:>8} {totals[3]:>7}")
    lines.append("")
    lines.append("Tags are hexadecimal. c0 errors counts loaded symbols whose first candidate is wrong, and residual "
                 "counts wrong symbols after decoding, parity included.")
    files["summary.txt"] = "\n".join(lines) + "\n"
    return files


def check_set(case_set, outcomes):
    """Return the faults of a set against its intent."""
    faults = []
    tags = [outcome.tag for outcome in outcomes]
    if len(set(tags)) != len(tags):
        faults.append("tags are not unique")
    iterations = [outcome.iterations for outcome in outcomes]
    if case_set.name == "workload":
        mean = sum(iterations) / len(iterations)
        if not WORKLOAD_RANGE[0] <= mean <= WORKLOAD_RANGE[1]:
            faults.append(f"mean iterations {mean:.3f} outside {WORKLOAD_RANGE}")
        if 20 not in iterations:
            faults.append("no codeword stopped at 20 iterations")
    if case_set.name == "clean" and any(iterations):
        faults.append("a clean codeword needed decoding")
    if case_set.name == "basic":
        if not any(outcome.crc_error and outcome.zero for outcome in outcomes):
            faults.append("no decoded codeword with a CRC error")
        if case_set.max_iter not in iterations or all(outcome.zero for outcome in outcomes):
            faults.append("no codeword stopped at max_iter")
    if case_set.backdoor:
        folds = {}
        for outcome in outcomes:
            for key, count in outcome.folds.items():
                folds[key] = folds.get(key, 0) + count
        for event in ("add2", "match2", "replace"):
            missing = [(lane, stage) for lane in range(LANES) for stage in range(3)
                       if not folds.get((event, lane, stage))]
            if missing:
                faults.append(f"no {event} fold in lane and check {missing}")
        if not any(count for (event, _, _), count in folds.items() if event == "drop"):
            faults.append("no offer dropped from a full vote table")
    if case_set.name == "framing" and [outcome.framing for outcome in outcomes] != [
            False, True, False, True, False, True, False]:
        faults.append("framing flags differ from good, early, good, late, good, early, good")
    return faults


def parse_sets(argv, prog, description, sets):
    """Names of the sets asked for on the command line, and the parsed arguments"""
    parser = argparse.ArgumentParser(prog=prog, description=description)
    parser.add_argument("sets", nargs="*", help=f"sets to write, of {', '.join(sets)} (default all)")
    parser.add_argument("--directory", default=CASES_DIRECTORY)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    arguments = parser.parse_args(argv)

    names = arguments.sets or list(sets)
    unknown = [name for name in names if name not in sets]
    if unknown:
        parser.error(f"unknown set {', '.join(unknown)}")
    return names, arguments


def store(files, directory, check):
    """Write a set's files, or compare them with the files on disk and return the differences"""
    faults = []
    if check:
        for file_name, text in files.items():
            path = os.path.join(directory, file_name)
            if not os.path.exists(path):
                faults.append(f"{path} missing")
            else:
                with open(path) as handle:
                    if handle.read() != text:
                        faults.append(f"{path} differs from the model")
    else:
        os.makedirs(directory, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write(text)
    return faults


def main(argv=None):
    names, arguments = parse_sets(argv, COMMAND, "Generate the test case sets.", SETS)

    code = Code()
    failures = 0
    for name in names:
        case_set = SETS[name]
        print(f"set {name}: generating {len(case_set.specs)} codewords", flush=True)
        stream, outcomes = generate(code, case_set)
        faults = check_set(case_set, outcomes)
        files = render(case_set, stream, outcomes)
        faults += store(files, os.path.join(arguments.directory, name), arguments.check)

        iterations = [outcome.iterations for outcome in outcomes]
        print(f"set {name}: {len(stream)} beats, iterations mean {sum(iterations) / len(iterations):.3f} "
              f"min {min(iterations)} max {max(iterations)}, {'FAIL' if faults else 'pass'}")
        for fault in faults:
            print(f"    {fault}")
        failures += bool(faults)
    print(f"{len(names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
