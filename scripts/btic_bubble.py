#!/usr/bin/env python3
"""Figures and verdict of the BTIC bubble check from the logs of its runs."""

import argparse
import re
import sys
from pathlib import Path

TOTALS = re.compile(r"^bubble: (\d+) instructions, (\d+) predicted taken, (\d+) bubbles, (\d+) cycles lost, longest (\d+)$")
JUMPS = re.compile(r"^bubble: direct jumps (\d+) taken, (\d+) waits, (\d+) cycles, longest (\d+)$")
RESULT = re.compile(r"^BENCH (PASS|FAIL)")


def read_run(log):
    """Monitor figures and bench result of one run, or a reason why there are none."""
    status_file = log.with_suffix(".status")
    if not log.exists() or not status_file.exists():
        return None, "no log or exit status"
    status = status_file.read_text().strip()
    result = None
    totals = None
    jumps = None
    for line in log.read_text(errors="replace").splitlines():
        if RESULT.match(line):
            result = line.strip()
        elif TOTALS.match(line):
            totals = [int(value) for value in TOTALS.match(line).groups()]
        elif JUMPS.match(line):
            jumps = [int(value) for value in JUMPS.match(line).groups()]
    if status != "0" or result != "BENCH PASS":
        return None, f"exit status {status}, {result or 'no result line'}"
    if totals is None or jumps is None:
        return None, "no figures of the bubble monitor"
    return totals + jumps, None


def per_thousand(count, instructions):
    return 1000.0 * count / instructions if instructions else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, help="folder of the run logs, VERSION-TEST-SEED.log")
    parser.add_argument("figures", type=Path, help="table written here")
    parser.add_argument("--judge", nargs="+", default=[], help="versions that must stay within the limit")
    parser.add_argument("--limit", type=int, default=0, help="bubbles allowed in one run")
    args = parser.parse_args()

    logs = sorted(args.runs.glob("*.log"))
    if not logs:
        print(f"btic-bubble: no run logs in {args.runs}")
        return 1

    status = 0
    rows = []
    sums = {}
    for log in logs:
        version, test, seed = log.stem.split("-")
        figures, problem = read_run(log)
        if problem:
            print(f"btic-bubble: {log.stem}: {problem}, log in {log}")
            status = 1
            continue
        instructions, taken, bubbles, lost, longest, jumps, jump_waits, jump_cycles, _ = figures
        rows.append((version, test, seed, instructions, taken, bubbles, lost, longest, jump_waits, jump_cycles))
        total = sums.setdefault((version, test), [0, 0, 0, 0, 0, 0])
        for index, value in enumerate((1, instructions, taken, bubbles, lost, longest)):
            total[index] = max(total[index], value) if index == 5 else total[index] + value
        if version in args.judge and bubbles > args.limit:
            print(f"btic-bubble: {version} {test} seed {seed}: {bubbles} bubbles, {lost} cycles lost "
                  f"(limit {args.limit} a run), log in {log}")
            status = 1

    header = ("version", "test", "seed", "instructions", "predicted_taken", "bubbles", "cycles_lost",
              "longest", "jump_waits", "jump_cycles")
    with args.figures.open("w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")

    print(f"{'version':8} {'test':13} {'runs':>4} {'instructions':>12} {'taken':>6} {'bubbles':>7} "
          f"{'lost':>5} {'longest':>7} {'bubbles/1000':>12} {'lost/1000':>9}")
    for (version, test), (runs, instructions, taken, bubbles, lost, longest) in sorted(sums.items()):
        print(f"{version:8} {test:13} {runs:4} {instructions:12} {taken:6} {bubbles:7} {lost:5} {longest:7} "
              f"{per_thousand(bubbles, instructions):12.2f} {per_thousand(lost, instructions):9.2f}")

    if args.judge:
        print(f"btic-bubble: {'FAIL' if status else 'PASS'} on {' '.join(args.judge)}, at most {args.limit} bubbles a run")
    return status


if __name__ == "__main__":
    sys.exit(main())
