#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--expect", nargs="*", default=[], help="files that must be in the folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    manifest = folder / "MANIFEST.txt"

    # Stop on a missing deliverable rather than list a short folder
    missing = [name for name in args.expect if not (folder / name).is_file()]
    if missing:
        print(f"handoff_manifest: FAIL, missing {', '.join(missing)}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
    lines = ["# HOSUR-LDPC hand-off, written by scripts/handoff_manifest.py",
             f"commit {commit}",
             f"tree {'dirty' if changed else 'clean'}"]
    lines += [f"changed {name}" for name in changed]
    lines.append(f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}")
    lines.append("# sha256, bytes, file")
    for path in files:
        lines.append(f"{sha256(path)}  {path.stat().st_size:>10}  {path.relative_to(folder)}")
        print(f"handoff_manifest: {path.relative_to(folder)}", flush=True)
    manifest.write_text("\n".join(lines) + "\n")
    state = f"dirty, {len(changed)} changed files" if changed else "clean"
    print(f"handoff_manifest: {len(files)} files at commit {commit[:12]} ({state}) in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
