#!/usr/bin/env python3
"""Case sets of the cluster testbench beyond the model's own"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.cases import CASES_DIRECTORY, COMMAND, CaseSet, Spec, generate, render  # noqa: E402
from model.code import Code  # noqa: E402

GENERATOR = "python3 tb/bench_sets.py"


# Codewords cut short after their first beats, back to back, so that each takes an engine
# while the one before still looks idle, and every engine pads a load
def short_specs():
    specs = [Spec("one beat, sector all zero", 801 + index, sector="zeros", beats=1) for index in range(10)]
    specs.append(Spec("two beats, sector all zero", 811, sector="zeros", beats=2))
    specs.append(Spec("three beats, sector all zero", 812, sector="zeros", beats=3))
    return tuple(specs)


SETS = {
    "short": CaseSet("short", 3, 20, 19, short_specs()),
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
    parser = argparse.ArgumentParser(prog=GENERATOR, description=__doc__)
    parser.add_argument("sets", nargs="*", help=f"sets to write, of {', '.join(SETS)} (default all)")
    parser.add_argument("--directory", default=CASES_DIRECTORY)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    arguments = parser.parse_args(argv)
    names = arguments.sets or list(SETS)
    unknown = [name for name in names if name not in SETS]
    if unknown:
        parser.error(f"unknown set {', '.join(unknown)}")

    code = Code()
    failures = 0
    for name in names:
        case_set = SETS[name]
        print(f"set {name}: generating {len(case_set.specs)} codewords", flush=True)
        stream, outcomes = generate(code, case_set)
        faults = faults_of(case_set, outcomes)

        # Name this script, not the model's command, in the summary's first line
        files = render(case_set, stream, outcomes)
        files["summary.txt"] = files["summary.txt"].replace(f"`{COMMAND}`", f"`{GENERATOR}`", 1)

        directory = os.path.join(arguments.directory, name)
        for file_name, text in files.items():
            path = os.path.join(directory, file_name)
            if arguments.check:
                if not os.path.exists(path):
                    faults.append(f"{path} missing")
                else:
                    with open(path) as handle:
                        if handle.read() != text:
                            faults.append(f"{path} differs from the model")
            else:
                os.makedirs(directory, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)

        print(f"set {name}: {len(stream)} beats, {'FAIL' if faults else 'pass'}")
        for fault in faults:
            print(f"    {fault}")
        failures += bool(faults)
    print(f"{len(names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
