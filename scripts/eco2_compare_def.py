#!/usr/bin/env python3
"""Compare two DEF files net by net and cell by cell."""

import argparse
import contextlib
import fnmatch
import io
import os
import sys
import tempfile


class DefError(Exception):
    pass


def read_sections(path, names=("COMPONENTS", "NETS")):
    """Return {section: {entry name: entry text}} for the named sections."""
    sections = {}
    section = None
    declared = 0
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words and words[0] in names and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared = int(words[1])
                    sections[section] = {}
                continue
            if entry is None:
                if words == ["END", section]:
                    if len(sections[section]) != declared:
                        raise DefError(f"{path}: {section} declares {declared} entries, "
                                       f"{len(sections[section])} read")
                    section = None
                    continue
                if len(words) < 2 or words[0] != "-":
                    raise DefError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
                entry = [words[1], []]
            entry[1].append(line.strip())
            if line.rstrip().endswith(";"):
                name, text = entry
                if name in sections[section]:
                    raise DefError(f"{path}:{number}: {name} appears twice in {section}")
                sections[section][name] = "\n".join(text)
                entry = None
    if section is not None:
        raise DefError(f"{path}: {section} has no end")
    for name in names:
        if name not in sections:
            raise DefError(f"{path}: no {name} section")
    return sections


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def compare(start_path, end_path, new_nets, new_cells, dropped_cells):
    """Print the differences and return the list of faults."""
    start = read_sections(start_path)
    end = read_sections(end_path)
    faults = []

    start_nets = start["NETS"]
    end_nets = end["NETS"]
    changed = [name for name, text in start_nets.items() if name in end_nets and end_nets[name] != text]
    missing = [name for name in start_nets if name not in end_nets]
    added = [name for name in end_nets if name not in start_nets]
    unlisted = [name for name in added if not matches(name, new_nets)]
    print(f"compare: {len(start_nets)} start nets, {len(start_nets) - len(changed) - len(missing)} unchanged, "
          f"{len(changed)} changed, {len(missing)} missing; {len(added)} added")
    print(f"figure start_nets_changed {len(changed) + len(missing)}")
    print(f"figure new_nets {len(added)}")
    for label, names in (("changed net", changed), ("missing net", missing), ("unlisted new net", unlisted)):
        for name in names:
            faults.append(f"{label} {name}")

    start_cells = start["COMPONENTS"]
    end_cells = end["COMPONENTS"]
    changed = [name for name, text in start_cells.items() if name in end_cells and end_cells[name] != text]
    dropped = [name for name in start_cells if name not in end_cells]
    added = [name for name in end_cells if name not in start_cells]
    print(f"compare: {len(start_cells)} start cells, {len(start_cells) - len(changed) - len(dropped)} unchanged, "
          f"{len(changed)} changed, {len(dropped)} dropped; {len(added)} added")
    print(f"figure dropped_start_cells {len(dropped)}")
    print(f"figure new_cells {len(added)}")
    for label, names in (("changed cell", changed),
                         ("dropped cell", [name for name in dropped if not matches(name, dropped_cells)]),
                         ("unlisted new cell", [name for name in added if not matches(name, new_cells)])):
        for name in names:
            faults.append(f"{label} {name}")
    return faults


START = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 3 ;
    - u1 INVx1 + PLACED ( 0 0 ) N ;
    - u2 INVx1 + PLACED ( 100 0 ) N ;
    - FILLER_0_1 FILLER + SOURCE DIST + PLACED ( 200 0 ) N ;
END COMPONENTS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) ( 110 * )
      NEW M1 ( 10 20 ) VIA12 ;
    - b ( u2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# Each case edits the start DEF and must fail
CASES = [
    ("a changed wire", ("( 110 * )", "( 120 * )")),
    ("a missing net", ("    - b ( u2 Y ) + USE SIGNAL ;\n", "", "NETS 2 ;", "NETS 1 ;")),
    ("a moved start cell", ("( 100 0 ) N", "( 154 0 ) N")),
    ("a new net of another name", ("NETS 2 ;", "NETS 3 ;", "END NETS", "    - c ( u1 A ) ;\nEND NETS")),
    ("an unparsed line", ("END NETS", "junk\nEND NETS")),
    ("a wrong entry count", ("NETS 2 ;", "NETS 4 ;")),
]


def selftest():
    """Compare the start DEF with itself, then with each bad edit of it."""
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        start_path = os.path.join(folder, "start.def")
        with open(start_path, "w") as handle:
            handle.write(START)
        with contextlib.redirect_stdout(io.StringIO()):
            faults = compare(start_path, start_path, ["spare_*"], ["spare_*"], ["FILLER_*"])
        if faults:
            print("compare: self-test FAIL: the start DEF differs from itself")
            failures += 1
        for label, edits in CASES:
            text = START
            for old, new in zip(edits[0::2], edits[1::2]):
                text = text.replace(old, new)
            end_path = os.path.join(folder, "end.def")
            with open(end_path, "w") as handle:
                handle.write(text)
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    faults = compare(start_path, end_path, ["spare_*"], ["spare_*"], ["FILLER_*"])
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
    parser.add_argument("--new-nets", nargs="*", default=[], help="patterns that added nets must match")
    parser.add_argument("--new-cells", nargs="*", default=[], help="patterns that added cells must match")
    parser.add_argument("--dropped-cells", nargs="*", default=[], help="patterns of start cells that may go")
    parser.add_argument("--selftest", action="store_true", help="check that bad edits are caught")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1
    if not args.start or not args.end:
        parser.error("give the start and the end DEF")
    try:
        faults = compare(args.start, args.end, args.new_nets, args.new_cells, args.dropped_cells)
    except (DefError, OSError, ValueError) as error:
        print(f"compare: error: {error}")
        return 2
    for fault in faults[:20]:
        print(f"compare: {fault}")
    if faults:
        print(f"compare: FAIL, {len(faults)} faults")
        return 1
    print("compare: every start net and cell is unchanged, apart from the listed kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
