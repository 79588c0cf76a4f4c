#!/usr/bin/env python3
"""Undated digests of handed-off SPEF files."""

import argparse
import sys
from pathlib import Path

from check_manifest import read_manifest, sha256
from spef_digest import FIXED_DATE, read_header, undated_sha256


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="hand-off folder of a release run, or the part of it that holds the SPEF files")
    parser.add_argument("manifest", help="manifest that the release run wrote for that folder")
    parser.add_argument("--run", required=True, help="release run, such as 'E4, release 1.2'")
    parser.add_argument("--output", required=True, help="record to write")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Hold each SPEF to its line in the manifest
    try:
        entries, commit = read_manifest(args.manifest)
    except (OSError, ValueError) as error:
        print(f"handoff_spef_undated: FAIL, {error}")
        return 1
    released = {name: (digest, size) for digest, size, name in entries}
    spefs = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*.spef") if path.is_file())
    if not spefs:
        print(f"handoff_spef_undated: FAIL, no SPEF files in {folder}")
        return 1
    if commit is None:
        print(f"handoff_spef_undated: FAIL, {args.manifest} names no commit")
        return 1
    rows = []
    faults = 0
    fixed = 0
    for name in spefs:
        digest = sha256(folder / name)
        if name not in released:
            print(f"handoff_spef_undated:   FAIL {name}: not in {args.manifest}")
            faults += 1
            continue
        if digest != released[name][0]:
            print(f"handoff_spef_undated:   FAIL {name}: sha256 {digest[:12]}, released {released[name][0][:12]}")
            faults += 1
            continue
        try:
            with open(folder / name, "rb") as source:
                lines, date = read_header(source, folder / name)
            if lines[date].rstrip(b"\r\n") == FIXED_DATE:
                print(f"handoff_spef_undated: {name}, released sha256 {digest[:12]}, fixed header")
                fixed += 1
                continue
            undated, size = undated_sha256(folder / name)
        except ValueError as error:
            print(f"handoff_spef_undated:   FAIL {error}")
            faults += 1
            continue
        rows.append(f"{undated}  {size:>10}  {digest}  {name}")
        print(f"handoff_spef_undated: {name}, released sha256 {digest[:12]}, undated {undated[:12]}")
    if faults:
        print(f"handoff_spef_undated: FAIL, {faults} of {len(spefs)} files are not those of {args.manifest}")
        return 1
    if not rows:
        print(f"handoff_spef_undated: FAIL, every SPEF file in {folder} has a fixed header")
        return 1

    # Write the record
    lines = ["# HOSUR-LDPC SPEF files without the *DATE line of their header, "
             "written by scripts/handoff_spef_undated.py",
             f"manifest {Path(args.manifest).as_posix()}",
             f"commit {commit}",
             f"run {args.run}",
             f"matched {len(spefs)} of {len(spefs)} files by their full sha256 in the manifest, "
             f"{fixed} of them with a fixed header and not listed",
             "# undated sha256, undated bytes, released sha256, file"] + rows
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"handoff_spef_undated: {len(rows)} files of commit {commit[:12]} in {args.output}, "
          f"{fixed} with a fixed header left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
