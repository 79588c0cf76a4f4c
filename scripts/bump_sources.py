#!/usr/bin/env python3
"""Bump feed points for sign-off."""

import argparse
import re
import sys

BEGIN = "# Feed points begin"
END = "# Feed points end"


def read_feeds(path):
    feeds = {"VDD": [], "VSS": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] not in feeds:
                sys.exit(f"bump_sources: {path}:{number}: unparsed line: {line.rstrip()}")
            net, layer, x, y = fields
            feeds[net].append((layer, float(x), float(y)))
    for net, points in feeds.items():
        if not points:
            sys.exit(f"bump_sources: {path} has no feed point for {net}")
    return feeds


def block(feeds, note):
    lines = [BEGIN, f"# {note}", "# Written by scripts/bump_sources.py from the grid script's feed points"]
    for net, points in feeds.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            row = ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in points[start:start + 6])
            lines.append(f"  {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("feeds", help="the power stage's bump_feeds.txt")
    parser.add_argument("config", help="the sign-off configuration to update")
    parser.add_argument("--note", required=True, help="one line on the bump array")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    args = parser.parse_args()

    feeds = read_feeds(args.feeds)
    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"bump_sources: {args.config} needs exactly one block between '{BEGIN}' and '{END}'")
    updated = pattern.sub(lambda match: block(feeds, args.note), text)
    counts = ", ".join(f"{len(points)} {net}" for net, points in feeds.items())
    if updated == text:
        print(f"bump_sources: {args.config} is up to date ({counts} points)")
        return
    if args.check:
        sys.exit(f"bump_sources: FAIL {args.config} differs from {args.feeds}; run make bump-sources")
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"bump_sources: wrote {counts} points to {args.config}")


if __name__ == "__main__":
    main()
