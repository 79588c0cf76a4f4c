# Decode one case from its files
import argparse
import os
import sys

from .cases import CASES_DIRECTORY, SETS, run_codeword
from .channel import unpack_field
from .code import Code, DATA_SYMBOLS
from .collector import crc_check
from .decoder import unpack_record
from .dispatcher import load, split_codewords


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_stream(path):
    stream = []
    for line in read_lines(path):
        if len(line) != 70:
            raise ValueError(f"{path}: line of {len(line)} digits, expected 70")
        value = int(line, 16)
        stream.append((value >> 264, bool((value >> 256) & 1), value & ((1 << 256) - 1)))
    return stream


def read_config(path):
    value = int(read_lines(path)[0], 16)
    return value >> 8, value & 0xFF


def write_trace(path, code, fields, result):
    initial = code.syndrome([unpack_field(field)[0][0] for field in fields])
    with open(path, "w") as handle:
        handle.write(f"load nonzero {sum(1 for value in initial if value)}\n")
        for event in result.trace:
            flips = ", ".join(f"lane {v % 12} {old:02x}->{new:02x}" for v, old, new in event.flips)
            handle.write(f"iteration {event.iteration} word {event.word} nonzero {event.nonzero} "
                         f"flips {len(event.flips)}{': ' + flips if flips else ''}\n")
            for lane, (samples, record) in enumerate(zip(event.samples, event.records)):
                symbol, _, table = unpack_record(record)
                votes = " ".join(f"{y:02x}/{n}" for y, n in table)
                handle.write(f"  lane {lane:2} samples {' '.join(f'{value:02x}' for value in samples)} "
                             f"x {symbol:02x} votes {votes} record {record:016x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model decode",
                                     description="Decode one codeword of a case set and compare with its files.")
    parser.add_argument("set")
    parser.add_argument("index", type=int, help="codeword index in input order, from 0")
    parser.add_argument("--directory", default=CASES_DIRECTORY)
    parser.add_argument("--trace", help="write a per-word trace (samples, flips, records) to this file")
    arguments = parser.parse_args(argv)

    # read the set
    directory = os.path.join(arguments.directory, arguments.set)
    codewords = split_codewords(read_stream(os.path.join(directory, "stream_in.hex")))
    threshold, max_iter = read_config(os.path.join(directory, "config.hex"))
    if not 0 <= arguments.index < len(codewords):
        parser.error(f"set {arguments.set} has codewords 0..{len(codewords) - 1}")
    first_beat = sum(len(beats) for beats in codewords[:arguments.index])
    beats = codewords[arguments.index]

    # decode as the engine does
    code = Code()
    backdoor = arguments.set in SETS and SETS[arguments.set].backdoor
    outcome, result = run_codeword(code, beats, threshold, max_iter, trace=True, backdoor=backdoor)
    computed, _ = crc_check(result.symbols[:DATA_SYMBOLS])
    flips = [0] * (outcome.iterations + 1)
    for event in result.trace:
        flips[event.iteration] += len(event.flips)
    print(f"set {arguments.set} codeword {arguments.index}: tag {outcome.tag:04x}, input beats {first_beat}.."
          f"{first_beat + len(beats) - 1} ({len(beats)}), threshold {threshold}, max_iter {max_iter}")
    print(f"iterations {outcome.iterations}, syndrome zero {int(outcome.zero)}, crc error {int(outcome.crc_error)}, "
          f"framing {int(outcome.framing)}, computed crc {computed:08x}")
    print(f"flips per iteration: {' '.join(str(count) for count in flips[1:]) or 'none'}")
    if arguments.trace:
        write_trace(arguments.trace, code, load(beats)[1], result)
        print(f"trace written to {arguments.trace}")

    # compare with the expected files
    index = arguments.index
    expected = {
        "engine_status.hex": (read_lines(os.path.join(directory, "engine_status.hex"))[index:index + 1],
                              [f"{outcome.status:08x}"]),
        "engine_result.hex": (read_lines(os.path.join(directory, "engine_result.hex"))[192 * index:192 * (index + 1)],
                              [f"{beat:024x}" for beat in outcome.result]),
        "stream_out.hex": (read_lines(os.path.join(directory, "stream_out.hex"))[145 * index:145 * (index + 1)],
                           [f"{int(tlast):02x}{tdata:032x}" for tdata, tlast in outcome.output]),
    }
    mismatches = 0
    for name, (on_disk, model) in expected.items():
        differing = [line for line, (left, right) in enumerate(zip(on_disk, model)) if left != right]
        if len(on_disk) != len(model) or differing:
            mismatches += 1
            print(f"{name}: MISMATCH ({len(on_disk)} lines on disk, {len(model)} from the model, "
                  f"first differing line {differing[0] if differing else min(len(on_disk), len(model))})")
        else:
            print(f"{name}: matches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
