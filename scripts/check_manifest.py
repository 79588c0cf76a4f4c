#!/usr/bin/env python3
"""Hand-off files against the manifests of their releases."""

import argparse
import hashlib
import re
import sys
import tempfile
from pathlib import Path

ENTRY = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S.*)$")
HEADER = re.compile(r"^(#.*|commit [0-9a-f]{40}|tree (clean|dirty)|changed \S.*|written \S+)$")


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


def check(folder, manifest, digests):
    """Files of the folder that are missing or differ from the manifest, as (name, fault)."""
    entries, commit = read_manifest(manifest)
    print(f"check_manifest: {manifest}, {len(entries)} files at commit {(commit or 'unknown')[:12]}", flush=True)
    faults = []
    for digest, size, name in entries:
        path = Path(folder) / name
        if not path.is_file():
            faults.append((name, "missing"))
            continue
        if path not in digests:
            digests[path] = (path.stat().st_size, sha256(path))
        found_size, found_digest = digests[path]
        if found_size != size:
            faults.append((name, f"{found_size} bytes, released {size}"))
        elif found_digest != digest:
            faults.append((name, f"sha256 {found_digest[:12]}, released {digest[:12]}"))
    for name, fault in faults:
        print(f"check_manifest:   FAIL {name}: {fault}")
    print(f"check_manifest:   {len(entries) - len(faults)} of {len(entries)} files as released", flush=True)
    return faults


def selftest(folder, manifest):
    """A changed digest, a missing file and an unparsed line must each fail."""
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
    print("check_manifest: selftest PASS, every bad manifest failed" if not wrong else "check_manifest: selftest FAIL")
    return 1 if wrong else 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("manifests", nargs="+", help="manifests of released hand-offs")
    parser.add_argument("--selftest", action="store_true", help="check that bad copies of the first manifest fail")
    args = parser.parse_args()
    if not Path(args.folder).is_dir():
        print(f"check_manifest: FAIL, {args.folder} is no folder")
        return 1
    try:
        if args.selftest:
            return selftest(args.folder, args.manifests[0])
        failed = 0
        digests = {}
        for manifest in args.manifests:
            failed += len(check(args.folder, manifest, digests))
    except (OSError, ValueError) as error:
        print(f"check_manifest: FAIL, {error}")
        return 1
    print(f"check_manifest: FAIL, {failed} files differ from their release or are missing" if failed
          else "check_manifest: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
