# Dispatcher queue model
import argparse
import random
import sys

from .code import SYMBOLS
from .dispatcher import BEATS

ENGINES = 8
UNLOAD = 192
HAND_OVER = 32
DRAIN = {8: 0, 12: 12}


def busy_cycles(iterations, lanes):
    """Engine busy time per codeword: load, iterations, pipeline drain, unload and hand-over."""
    return BEATS + iterations * (SYMBOLS // lanes) + DRAIN[lanes] + UNLOAD + HAND_OVER


def simulate(iterations, lanes, engines=ENGINES):
    """Stream codewords back to back and return (cycles per codeword, lost input cycles).

    A codeword start takes the lowest-numbered idle engine and waits while none is idle,
    since the input has no buffer.
    """
    idle_at = [0] * engines
    start = 0
    lost = 0
    for count in iterations:
        earliest = min(idle_at)
        if earliest > start:
            lost += earliest - start
            start = earliest
        engine = next(index for index, cycle in enumerate(idle_at) if cycle <= start)
        idle_at[engine] = start + busy_cycles(count, lanes)
        start += BEATS
    return start / len(iterations), lost


SPREADS = (
    ("6 always", lambda rng: 6),
    ("5 or 7 (mean 6)", lambda rng: rng.choice((5, 7))),
    ("4 to 8 uniform (mean 6)", lambda rng: rng.randint(4, 8)),
    ("5 or 6 (mean 5.5)", lambda rng: rng.choice((5, 6))),
    ("4 to 7 uniform (mean 5.5)", lambda rng: rng.randint(4, 7)),
    ("3 to 8 uniform (mean 5.5)", lambda rng: rng.randint(3, 8)),
    ("5 to 7, one in 40 at 20", lambda rng: 20 if rng.random() < 1 / 40 else rng.randint(5, 7)),
)


def table(codewords, seed, extra=()):
    rows = []
    for name, draw in list(SPREADS) + list(extra):
        rng = random.Random(seed)
        sequence = [draw(rng) for _ in range(codewords)] if callable(draw) else list(draw)
        mean = sum(sequence) / len(sequence)
        row = [name, f"{mean:.2f}"]
        for lanes in (8, 12):
            cycles, lost = simulate(sequence, lanes)
            row += [f"{cycles:.1f}", f"{100 * lost / (cycles * len(sequence)):.1f}"]
        rows.append(row)
    return rows


def read_iterations(status_path):
    with open(status_path) as handle:
        return [int(line, 16) & 0x1F for line in handle if line.strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model queue", description="Queue model of the dispatcher.")
    parser.add_argument("--codewords", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--status", action="append", default=[],
                        help="engine_status.hex of a case set, streamed once in its own order")
    arguments = parser.parse_args(argv)

    extra = [(f"{path} (in order)", read_iterations(path)) for path in arguments.status]
    print(f"engine busy cycles: P = 8: {busy_cycles(0, 8)} + {SYMBOLS // 8} N, "
          f"P = 12: {busy_cycles(0, 12)} + {SYMBOLS // 12} N; {ENGINES} engines, {BEATS} beats a codeword")
    print(f"{arguments.codewords} codewords per spread, seed {arguments.seed}")
    header = ["iterations", "mean", "P=8 cycles", "P=8 lost %", "P=12 cycles", "P=12 lost %"]
    rows = [header] + table(arguments.codewords, arguments.seed, extra)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
