# Command-line entry
import sys

from . import cases, code, queue, replay, selftest

COMMANDS = {
    "check": (code.main, "check the code table (--broken NAME runs a table that must fail)"),
    "cases": (cases.main, "regenerate tests/cases (--check compares instead)"),
    "queue": (queue.main, "run the dispatcher queue model"),
    "decode": (replay.main, "decode one codeword of a case set and compare with its files"),
    "selftest": (selftest.main, "run the model's self-test"),
}


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in COMMANDS:
        print("usage: python3 -m model COMMAND [options]")
        for name, (_, description) in COMMANDS.items():
            print(f"  {name:<9} {description}")
        return 2
    entry, _ = COMMANDS[sys.argv[1]]
    return entry(sys.argv[2:])


sys.exit(main())
