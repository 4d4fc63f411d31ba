#!/usr/bin/env python3
"""Timing gate of a derivative before its outline is fixed: the worst setup slack after the
clock tree must be within a share of the period, and the BTIC lookup's endpoint classes are
reported at placement and after the tree.

Usage: timing_gate.py PERIOD_NS LIMIT_PCT PLACED.tsv PLACED.lookup TREE.tsv TREE.lookup

The .tsv files hold endpoint and slack (flow/slack_pairs.tcl), the .lookup files the worst
path of each class. Exits 1 when the gate is missed, 2 when an input cannot be read.
"""

import sys

CLASSES = ["btic_sram_enable_address", "cache_sram_enable_address", "entry_clock_gate_enable", "memo"]
KINDS = ["any", "lookup"]


def fail(text):
    print(f"timing_gate: {text}")
    sys.exit(2)


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: not an endpoint and a slack")
            try:
                slack = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[1]}' is not a number")
            # an endpoint of two path groups counts with its worse slack
            slacks[fields[0]] = min(slack, slacks.get(fields[0], slack))
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def read_classes(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in CLASSES or fields[1] not in KINDS:
                fail(f"{path}:{number}: not a class row")
            if fields[2] == "none":
                fail(f"{path}:{number}: class {fields[0]} has no {fields[1]} path")
            try:
                rows[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[2]}' is not a number")
    for key in [(c, k) for c in CLASSES for k in KINDS]:
        if key not in rows:
            fail(f"{path}: no row for {key[0]} ({key[1]})")
    return rows


def main():
    if len(sys.argv) != 7:
        fail(__doc__.strip().splitlines()[-5])
    try:
        period, limit_pct = float(sys.argv[1]), float(sys.argv[2])
    except ValueError:
        fail("period and limit must be numbers")
    stages = [("placement", read_endpoints(sys.argv[3]), read_classes(sys.argv[4])),
              ("after the tree", read_endpoints(sys.argv[5]), read_classes(sys.argv[6]))]
    limit = -period * limit_pct / 100
    print(f"{'class':28} {'paths':7} " + " ".join(f"{name:>15}" for name, _, _ in stages))
    for cls in CLASSES:
        for kind in KINDS:
            print(f"{cls:28} {kind:7} " + " ".join(f"{rows[(cls, kind)][0]:15.3f}" for _, _, rows in stages))
    worst = []
    for name, slacks, _ in stages:
        endpoint = min(slacks, key=slacks.get)
        worst.append(slacks[endpoint])
        print(f"worst setup {name}: {slacks[endpoint]:.3f} ns at {endpoint} ({len(slacks)} endpoints)")
    for cls in CLASSES:
        slack, endpoint, start = stages[1][2][(cls, "lookup")]
        print(f"worst lookup path after the tree, {cls}: {slack:.3f} ns, {start} -> {endpoint}")
    if worst[1] < limit:
        print(f"timing gate MISSED: {worst[1]:.3f} ns after the tree, below {limit:.3f} ns ({limit_pct:g} % of {period:g} ns)")
        sys.exit(1)
    print(f"timing gate met: {worst[1]:.3f} ns after the tree, limit {limit:.3f} ns ({limit_pct:g} % of {period:g} ns)")


if __name__ == "__main__":
    main()
