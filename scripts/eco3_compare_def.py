#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its start: only the listed nets may differ."""

import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_compare_def import DefError, read_sections  # noqa: E402


def listed_nets(config):
    match = re.search(r"\n# Changed nets: ([^\n]*)\n", open(config).read())
    if not match:
        raise DefError(f"{config} lists no changed nets")
    return match.group(1).split()


def compare(start_path, end_path, changed_nets):
    """Print the differences and return the list of faults."""
    start = read_sections(start_path)
    end = read_sections(end_path)
    faults = []

    start_nets = start["NETS"]
    end_nets = end["NETS"]
    changed = [name for name, text in start_nets.items() if name in end_nets and end_nets[name] != text]
    missing = [name for name in start_nets if name not in end_nets]
    added = [name for name in end_nets if name not in start_nets]
    print(f"compare: {len(start_nets)} start nets, {len(start_nets) - len(changed) - len(missing)} unchanged, "
          f"{len(changed)} changed, {len(missing)} missing; {len(added)} added")
    print(f"figure start_nets_changed {len(changed)}")
    print(f"figure new_nets {len(added)}")
    for label, names in (("changed net", changed), ("new net", added)):
        for name in names:
            if name not in changed_nets:
                faults.append(f"unlisted {label} {name}")
    for name in missing:
        faults.append(f"missing net {name}")
    for name in changed_nets:
        if name not in changed and name not in added:
            faults.append(f"listed net {name} is unchanged")

    start_cells = start["COMPONENTS"]
    end_cells = end["COMPONENTS"]
    differ = [name for name, text in start_cells.items() if end_cells.get(name) != text]
    differ += [name for name in end_cells if name not in start_cells]
    print(f"compare: {len(start_cells)} start cells, {len(end_cells)} cells, {len(differ)} added, moved or changed")
    print(f"figure cells_changed {len(differ)}")
    for name in differ:
        faults.append(f"changed cell {name}")
    return faults


START = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 3 ;
    - u1 INVx1 + PLACED ( 0 0 ) N ;
    - u2 INVx1 + PLACED ( 100 0 ) N ;
    - FILLER_0_1 FILLER + SOURCE DIST + PLACED ( 200 0 ) N ;
END COMPONENTS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) ( 110 * )
      NEW M1 ( 10 20 ) VIA12 ;
    - b ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 120 20 ) ( 150 * ) ;
    - c ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# The good edit changes net a; each bad case adds one more edit and must fail
GOOD = ("( 110 * )", "( 120 * )")
CASES = [
    ("an unlisted changed net", ("( 150 * )", "( 160 * )")),
    ("a missing net", ("    - c ( u1 A ) + USE SIGNAL ;\n", "", "NETS 3 ;", "NETS 2 ;")),
    ("an unlisted new net", ("NETS 3 ;", "NETS 4 ;", "END NETS", "    - d ( u2 A ) ;\nEND NETS")),
    ("a moved cell", ("( 100 0 ) N", "( 154 0 ) N")),
    ("a removed filler", ("    - FILLER_0_1 FILLER + SOURCE DIST + PLACED ( 200 0 ) N ;\n", "",
                          "COMPONENTS 3 ;", "COMPONENTS 2 ;")),
    ("an unparsed line", ("END NETS", "junk\nEND NETS")),
]


def edit(text, edits):
    for old, new in zip(edits[0::2], edits[1::2]):
        text = text.replace(old, new)
    return text


def selftest():
    """Compare the good edit with its start, then each bad edit on top of it."""
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        start_path = os.path.join(folder, "start.def")
        end_path = os.path.join(folder, "end.def")
        with open(start_path, "w") as handle:
            handle.write(START)
        with open(end_path, "w") as handle:
            handle.write(edit(START, GOOD))
        with contextlib.redirect_stdout(io.StringIO()):
            faults = compare(start_path, end_path, ["a"])
        if faults:
            print(f"compare: self-test FAIL: the listed change was refused: {faults[0]}")
            failures += 1
        for label, edits in CASES:
            with open(end_path, "w") as handle:
                handle.write(edit(edit(START, GOOD), edits))
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    faults = compare(start_path, end_path, ["a"])
            except DefError as error:
                faults = [str(error)]
            if faults:
                print(f"compare: self-test caught {label}: {faults[0]}")
            else:
                print(f"compare: self-test FAIL: {label} was not caught")
                failures += 1
    print(f"compare: self-test {len(CASES) + 1 - failures} passed, {failures} failed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", nargs="?", help="DEF of the start layout")
    parser.add_argument("end", nargs="?", help="DEF of the changed layout")
    parser.add_argument("--config", help="sign-off configuration whose frozen items list the changed nets")
    parser.add_argument("--selftest", action="store_true", help="check that bad edits are caught")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if not (args.start and args.end and args.config):
        parser.error("give the start DEF, the end DEF and --config")
    try:
        faults = compare(args.start, args.end, listed_nets(args.config))
    except (DefError, OSError) as error:
        print(f"compare: FAIL: {error}")
        return 1
    for fault in faults[:20]:
        print(f"compare: {fault}")
    if faults:
        print(f"compare: FAIL: {len(faults)} differences outside the listed nets")
        return 1
    print("compare: PASS, only the listed nets differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
