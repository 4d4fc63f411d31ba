#!/usr/bin/env python3
"""Setup repair margins from pairs of a stage's slack and sign-off's.

Usage: margin_study.py [--near N] SIGNOFF_STA_TSV STAGE.tsv...

SIGNOFF_STA_TSV is the sign-off run's table of the functional mode at the slow corner
(rows 'slack max setup ...': endpoint slack in ns). Each STAGE.tsv holds one stage's
endpoint and setup slack in ns, written by flow/slack_pairs.tcl. For each stage the
script prints how much more optimistic the stage is than sign-off over the endpoints
that sign-off finds within WINDOW ns of its worst slack: d = stage slack - sign-off
slack. The largest d over that window is the margin that the stage's setup repair
needs so that a path it closes also closes at sign-off. With --near N it then lists the N
endpoints nearest sign-off's worst, with each stage's slack of them, which shows a path
that a stage took for safe and sign-off finds near the worst.
"""
import os
import sys

WINDOW = 1.0  # ns above the sign-off worst slack: the paths that a repair margin decides


def read_signoff(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: expected 7 fields in a slack row, found {len(fields)}")
            value = float(fields[4])
            slack[fields[5]] = min(value, slack.get(fields[5], value))
    if not slack:
        sys.exit(f"{path}: no setup slack rows")
    return slack


def read_stage(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected endpoint and slack")
            slack[fields[0]] = float(fields[1])
    if not slack:
        sys.exit(f"{path}: no endpoints")
    return slack


def main():
    arguments = sys.argv[1:]
    near = 0
    if arguments[:1] == ["--near"]:
        if len(arguments) < 2 or not arguments[1].isdigit():
            sys.exit(__doc__)
        near = int(arguments[1])
        arguments = arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    signoff = read_signoff(arguments[0])
    worst = min(signoff.values())
    window = {e for e, s in signoff.items() if s <= worst + WINDOW}
    print(f"sign-off: {len(signoff)} endpoints, worst setup slack {worst:.3f} ns, "
          f"{len(window)} endpoints within {WINDOW} ns of it")
    print(f"{'stage':<12} {'pairs':>6} {'stage worst':>11} {'max d':>7} {'p99 d':>7} "
          f"{'median d':>8}  endpoint of max d")
    stages = {}
    for path in arguments[1:]:
        stage = read_stage(path)
        pairs = sorted(((stage[e] - signoff[e], e) for e in window if e in stage))
        if len(pairs) < len(window) // 2:
            sys.exit(f"{path}: only {len(pairs)} of {len(window)} endpoints found")
        values = [d for d, _ in pairs]
        name = os.path.basename(path).rsplit(".", 1)[0]
        print(f"{name:<12} {len(pairs):>6} {min(stage.values()):>11.3f} {values[-1]:>7.3f} "
              f"{values[int(0.99 * (len(values) - 1))]:>7.3f} {values[len(values) // 2]:>8.3f}  "
              f"{pairs[-1][1]}")
        stages[name] = stage

    if near:
        print(f"\n{near} endpoints nearest sign-off's worst: slack in ns")
        print(f"{'sign-off':>8} " + " ".join(f"{name:>11}" for name in stages) + "  endpoint")
        for endpoint in sorted(signoff, key=signoff.get)[:near]:
            row = [f"{stage[endpoint]:>11.3f}" if endpoint in stage else f"{'-':>11}" for stage in stages.values()]
            print(f"{signoff[endpoint]:>8.3f} " + " ".join(row) + f"  {endpoint}")


if __name__ == "__main__":
    main()
