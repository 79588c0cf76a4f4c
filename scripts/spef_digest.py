#!/usr/bin/env python3
"""Digest of a SPEF file without the date line of its header."""

import argparse
import hashlib
import sys
import tempfile
from pathlib import Path

HEADER_KEYWORDS = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW",
                   b"*DIVIDER", b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT"}
FIXED_DATE = b'*DATE ""'


def read_header(source, name):
    """Lines of the header, as bytes with their ends, and the index of its one *DATE line. The
    header ends at the first keyword that IEEE 1481 places after it, such as *NAME_MAP or *PORTS."""
    lines = []
    while True:
        start = source.tell()
        line = source.readline()
        if not line:
            raise ValueError(f"{name}: the header runs to the end of the file")
        keyword = line.split(maxsplit=1)[0] if line.strip() else b""
        if keyword.startswith(b"*") and keyword not in HEADER_KEYWORDS:
            source.seek(start)
            break
        lines.append(line)
    if not lines or not lines[0].startswith(b"*SPEF"):
        raise ValueError(f"{name}: does not begin with *SPEF")
    dates = [index for index, line in enumerate(lines) if line.split(maxsplit=1)[:1] == [b"*DATE"]]
    if len(dates) != 1:
        raise ValueError(f"{name}: {len(dates)} *DATE lines in the header, expected exactly one")
    return lines, dates[0]


def line_end(line):
    return line[len(line.rstrip(b"\r\n")):]


def undated_sha256(spef):
    """Digest and size of the SPEF with the *DATE line of its header left out."""
    digest = hashlib.sha256()
    with open(spef, "rb") as source:
        lines, date = read_header(source, spef)
        del lines[date]
        size = sum(len(line) for line in lines)
        digest.update(b"".join(lines))
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
            size += len(block)
    return digest.hexdigest(), size


def selftest():
    """The digest leaves out the date line alone, and a header without one *DATE line fails."""
    header = (b'*SPEF "ieee 1481-1999"\n*DESIGN "ldpc_engine"\n*DATE "07:15:04 Saturday December 26, 2026"\n'
              b'*VENDOR "The OpenROAD Project"\n*DIVIDER /\n*T_UNIT 1 NS\n\n')
    body = b"*NAME_MAP\n*1 core_clk\n\n*D_NET *1 0.5\n*CONN\n*P *1 I\n*END\n"
    date = b'*DATE "07:15:04 Saturday December 26, 2026"\n'
    bad = {
        "no *DATE line": header.replace(date, b"") + body,
        "two *DATE lines": header + date + body,
        "*DATE after the header": header.replace(date, b"") + body + date,
        "no *SPEF line": header.replace(b'*SPEF "ieee 1481-1999"\n', b"") + body,
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as work:
        work = Path(work)
        first = work / "first.spef"
        first.write_bytes(header + body)
        second = work / "second.spef"
        second.write_bytes(header.replace(b"07:15:04", b"09:41:27") + body)
        changed = work / "changed.spef"
        changed.write_bytes(header + body.replace(b"0.5", b"0.6"))
        expected = hashlib.sha256(header.replace(date, b"") + body).hexdigest()
        same_date = undated_sha256(first)[0] == expected
        other_date = undated_sha256(second)[0] == expected
        other_body = undated_sha256(changed)[0] != expected
        print(f"spef_digest: selftest good file: {'date line alone left out' if same_date else 'WRONG digest'}, "
              f"{'another date gives the same digest' if other_date else 'another date CHANGES the digest'}, "
              f"{'a changed body changes it' if other_body else 'a changed body is NOT seen'}")
        wrong += not (same_date and other_date and other_body)

        for label, text in bad.items():
            spef = work / f"{label.replace(' ', '_').replace('*', '')}.spef"
            spef.write_bytes(text)
            try:
                undated_sha256(spef)
                print(f"spef_digest: selftest {label}: NOT caught")
                wrong += 1
            except ValueError as error:
                print(f"spef_digest: selftest {label}: caught, {error.args[0].split(': ', 1)[1]}")
    print("spef_digest: selftest PASS" if not wrong else "spef_digest: selftest FAIL")
    return 1 if wrong else 0


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", nargs="*", help="SPEF files whose digest without the date line to print")
    parser.add_argument("--selftest", action="store_true", help="check that only the date line is left out")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.spef:
        parser.error("give SPEF files or --selftest")
    for spef in args.spef:
        try:
            digest, size = undated_sha256(spef)
        except (OSError, ValueError) as error:
            print(f"spef_digest: FAIL, {error}")
            return 1
        print(f"{digest}  {size:>10}  {spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
