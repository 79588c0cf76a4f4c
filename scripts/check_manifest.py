#!/usr/bin/env python3
"""Hand-off files against the manifests of their releases."""

import argparse
import hashlib
import re
import sys
import tempfile
from pathlib import Path

from spef_digest import undated_sha256

ENTRY = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S.*)$")
HEADER = re.compile(r"^(#.*|commit [0-9a-f]{40}|tree (clean|dirty)|changed \S.*|written \S+)$")
RECORD_ROW = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+([0-9a-f]{64})\s+(\S.*)$")
RECORD_HEADER = re.compile(r"^(#.*|manifest \S+|commit [0-9a-f]{40}|run \S.*|matched \d+ of \d+ files \S.*)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    """Entries of a manifest as (digest, bytes, name), and its commit."""
    entries = []
    commit = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if match := ENTRY.match(line):
            entries.append((match.group(1), int(match.group(2)), match.group(3)))
        elif HEADER.match(line):
            if line.startswith("commit "):
                commit = line.split()[1]
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    if not entries:
        raise ValueError(f"{path}: no files listed")
    return entries, commit


def read_record(path):
    """Rows of a record of undated SPEF digests as {name: (undated digest, bytes, released digest)},
    and the commit of its manifest."""
    rows = {}
    commit = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if match := RECORD_ROW.match(line):
            name = match.group(4)
            if name in rows:
                raise ValueError(f"{path}:{number}: {name} listed twice")
            rows[name] = (match.group(1), int(match.group(2)), match.group(3))
        elif RECORD_HEADER.match(line):
            if line.startswith("commit "):
                commit = line.split()[1]
        else:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    if not rows or commit is None:
        raise ValueError(f"{path}: no commit or no files listed")
    return rows, commit


def read_records(paths):
    """Records by the commit of their manifest."""
    records = {}
    for path in paths:
        rows, commit = read_record(path)
        if commit in records:
            raise ValueError(f"{path}: a second record for commit {commit[:12]}")
        records[commit] = (path, rows)
    return records


def bind_record(manifest, entries, record):
    """Rows of the record, each held to the manifest's line of its file."""
    path, rows = record
    released = {name: digest for digest, _, name in entries}
    for name, (_, _, digest) in rows.items():
        if released.get(name) != digest:
            raise ValueError(f"{path}: {name} has sha256 {digest[:12]}, which {manifest} does not list for it")
    print(f"check_manifest:   {len(rows)} SPEF files may match by their digest without the date line ({path})")
    return rows


def undated_fault(path, row, digests):
    """How a SPEF differs from its recorded digest without the date line, or None."""
    if (path, "undated") not in digests:
        try:
            digests[path, "undated"] = undated_sha256(path)
        except ValueError as error:
            digests[path, "undated"] = error
    found = digests[path, "undated"]
    recorded, recorded_size, _ = row
    if isinstance(found, ValueError):
        return f"undated sha256 not taken, {found}"
    if found != (recorded, recorded_size):
        return f"undated sha256 {found[0][:12]} ({found[1]} bytes), recorded {recorded[:12]} ({recorded_size} bytes)"
    return None


def check(folder, manifest, digests, records=None):
    """Files of the folder that are missing or differ from the manifest, as (name, fault). A SPEF
    file of the record of the manifest's commit may differ in its *DATE line alone."""
    entries, commit = read_manifest(manifest)
    print(f"check_manifest: {manifest}, {len(entries)} files at commit {(commit or 'unknown')[:12]}", flush=True)
    undated = bind_record(manifest, entries, records[commit]) if records and commit in records else {}
    matched_undated = 0
    faults = []
    for digest, size, name in entries:
        path = Path(folder) / name
        if not path.is_file():
            faults.append((name, "missing"))
            continue
        if path not in digests:
            digests[path] = (path.stat().st_size, sha256(path))
        found_size, found_digest = digests[path]
        if (found_size, found_digest) != (size, digest) and name in undated:
            fault = undated_fault(path, undated[name], digests)
            if fault:
                faults.append((name, fault))
            else:
                matched_undated += 1
            continue
        if found_size != size:
            faults.append((name, f"{found_size} bytes, released {size}"))
        elif found_digest != digest:
            faults.append((name, f"sha256 {found_digest[:12]}, released {digest[:12]}"))
    for name, fault in faults:
        print(f"check_manifest:   FAIL {name}: {fault}")
    without = f", {matched_undated} of them without the date line" if matched_undated else ""
    print(f"check_manifest:   {len(entries) - len(faults)} of {len(entries)} files as released{without}", flush=True)
    return faults


def flipped(digest):
    return format(int(digest[0], 16) ^ 1, "x") + digest[1:]


def selftest_record(folder, record, manifests, digests):
    """A wrong undated digest and a row of a digest that the manifest does not list must each fail.
    The row taken is one whose rebuilt file differs from its released digest, since only such a
    file is compared without its date line."""
    rows, commit = read_record(record)
    manifest = next((path for path in manifests if Path(path).is_file() and read_manifest(path)[1] == commit), None)
    if manifest is None:
        print(f"check_manifest: selftest FAIL, no manifest of commit {commit[:12]} for {record}")
        return 1
    released = {name: (size, digest) for digest, size, name in read_manifest(manifest)[0]}
    name = None
    for candidate in rows:
        path = Path(folder) / candidate
        if path.is_file():
            if path not in digests:
                digests[path] = (path.stat().st_size, sha256(path))
            if digests[path] != released.get(candidate):
                name = candidate
                break
    if name is None:
        print(f"check_manifest: selftest FAIL, every file of {record} is missing or as released, "
              f"so a wrong undated digest can't be shown")
        return 1

    lines = Path(record).read_text().splitlines()
    target = next(index for index, line in enumerate(lines)
                  if (match := RECORD_ROW.match(line)) and match.group(4) == name)
    undated, size, digest = rows[name]
    bad = {
        "wrong undated digest": (f"{flipped(undated)}  {size:>10}  {digest}  {name}",
                                 lambda faults: any(item == name and fault.startswith("undated")
                                                    for item, fault in faults)),
        "row of another file": (f"{undated}  {size:>10}  {flipped(digest)}  {name}",
                                lambda faults: any(item == "" for item, _ in faults)),
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as work:
        for label, (row, caught) in bad.items():
            path = Path(work) / f"{label.replace(' ', '_')}.txt"
            path.write_text("\n".join(lines[:target] + [row] + lines[target + 1:]) + "\n")
            try:
                faults = check(folder, manifest, digests, read_records([path]))
            except ValueError as error:
                print(f"check_manifest:   {error}")
                faults = [("", str(error))]
            print(f"check_manifest: selftest {label} ({name}): {len(faults)} faults, "
                  f"{'caught' if caught(faults) else 'NOT caught'}")
            wrong += not caught(faults)
    return wrong


def selftest(folder, manifest, records=(), manifests=()):
    """A changed digest, a missing file and an unparsed line must each fail, and with records of
    undated digests, a wrong row of the first."""
    entries, _ = read_manifest(manifest)
    lines = Path(manifest).read_text().splitlines()
    target = next(index for index, line in enumerate(lines) if ENTRY.match(line))
    digest, size, name = entries[0]
    changed = format(int(digest[0], 16) ^ 1, "x") + digest[1:]
    if not (Path(folder) / name).is_file():
        print(f"check_manifest: selftest FAIL, {name} is missing, so a changed digest can't be shown")
        return 1
    bad = {
        "changed digest": (lines[:target] + [lines[target].replace(digest, changed)] + lines[target + 1:],
                           lambda faults: any(item == name and fault.startswith("sha256") for item, fault in faults)),
        "missing file": (lines + [f"{digest}  {size:>10}  {name}.absent"],
                         lambda faults: (f"{name}.absent", "missing") in faults),
        "unparsed line": (lines + ["no manifest line"], lambda faults: any(item == "" for item, _ in faults)),
    }
    wrong = 0
    digests = {}
    with tempfile.TemporaryDirectory() as work:
        for label, (text, caught) in bad.items():
            path = Path(work) / f"{label.replace(' ', '_')}.txt"
            path.write_text("\n".join(text) + "\n")
            try:
                faults = check(folder, path, digests)
            except ValueError as error:
                print(f"check_manifest:   {error}")
                faults = [("", str(error))]
            print(f"check_manifest: selftest {label}: {len(faults)} faults, {'caught' if caught(faults) else 'NOT caught'}")
            wrong += not caught(faults)
    if records:
        wrong += selftest_record(folder, records[0], manifests, digests)
    done = "every bad manifest and record failed" if records else "every bad manifest failed"
    print(f"check_manifest: selftest PASS, {done}" if not wrong else "check_manifest: selftest FAIL")
    return 1 if wrong else 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("manifests", nargs="+", help="manifests of released hand-offs")
    parser.add_argument("--selftest", action="store_true", help="check that bad copies of the first manifest fail")
    parser.add_argument("--undated", nargs="+", default=[], metavar="RECORD",
                        help="records of SPEF digests without the date line, each for the manifest of its commit")
    args = parser.parse_args()
    if not Path(args.folder).is_dir():
        print(f"check_manifest: FAIL, {args.folder} is no folder")
        return 1
    try:
        if args.selftest:
            return selftest(args.folder, args.manifests[0], args.undated, args.manifests)
        records = read_records(args.undated)
        failed = 0
        digests = {}
        for manifest in args.manifests:
            failed += len(check(args.folder, manifest, digests, records))
        if records:
            checked = {read_manifest(manifest)[1] for manifest in args.manifests}
            for commit, (path, _) in records.items():
                if commit not in checked:
                    print(f"check_manifest: {path} is for commit {commit[:12]}, whose manifest is not checked")
    except (OSError, ValueError) as error:
        print(f"check_manifest: FAIL, {error}")
        return 1
    print(f"check_manifest: FAIL, {failed} files differ from their release or are missing" if failed
          else "check_manifest: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
