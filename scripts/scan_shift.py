#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a placed netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 9
BENCH = "tests/scan/scan_shift_tb.sv"
PASS_LINE = "scan shift: all 9 chains pass"
HEADER = ["chain", "clock", "in", "out", "length", "x", "span", "(um)"]


def fail(message):
    print(f"scan shift: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"chain table: {error}")
    if not lines or lines[0] != HEADER:
        fail(f"{path}: the first line is not the chain table's header")
    rows = lines[1:]
    if len(rows) != CHAINS:
        fail(f"{path}: {len(rows)} chains, expected {CHAINS}")

    lengths = []
    for chain, row in enumerate(rows):
        clock = "pclk" if chain == CHAINS - 1 else "clk"
        expected = [str(chain), clock, f"scan_in[{chain}]", f"scan_out[{chain}]"]
        if (len(row) != 6 or row[:4] != expected or not row[4].isdigit() or int(row[4]) < 1
                or not re.fullmatch(r"\d+-\d+", row[5])):
            fail(f"{path}: cannot read the row of chain {chain}: {' '.join(row)}")
        lengths.append(int(row[4]))
    return lengths


def count_flops(netlist):
    scan = 0
    plain = []
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"netlist: {error}")
    for cell, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", text, re.M):
        if cell.startswith("sg13g2_sdf"):
            scan += 1
        elif re.match(r"sg13g2_(df|dl[hl])", cell):
            plain.append(name)
    return scan, plain


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("work")
    parser.add_argument("models", nargs="+", help="cell and SRAM models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    arguments = parser.parse_args()

    # The simulator command comes from the make include, and reads an argument file.
    command = os.environ.get("SIMULATOR", "")
    if not command:
        fail("SIMULATOR is not set (run it through make scan-sim)")
    for path in arguments.models + [arguments.netlist, BENCH]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Chain table against the netlist
    lengths = read_table(arguments.table)
    scan, plain = count_flops(arguments.netlist)
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")
    if scan != sum(lengths):
        fail(f"the netlist has {scan} scan flops, the chain table {sum(lengths)}")
    print(f"scan shift: {scan} scan flops in the netlist, all listed in the chain table")

    # Simulation
    os.makedirs(arguments.work, exist_ok=True)
    argument_file = os.path.join(arguments.work, "scan_shift.f")
    log_file = os.path.join(arguments.work, "scan_shift.log")
    with open(argument_file, "w") as handle:
        for path in arguments.models + [arguments.netlist, BENCH]:
            handle.write(path + "\n")
        for chain, length in enumerate(lengths):
            handle.write(f"+length{chain}={length}\n")
        handle.write(f"+seed={arguments.seed}\n")

    start = time.monotonic()
    try:
        with open(log_file, "w") as log:
            status = subprocess.run(shlex.split(command) + [argument_file], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"no result after {arguments.timeout} s, log in {log_file}")
    except OSError as error:
        fail(f"the simulator does not start: {error}")
    seconds = time.monotonic() - start

    # Verdict
    log_text = open(log_file).read()
    for line in log_text.splitlines():
        if "scan shift:" in line:
            print(line.strip())
    if status != 0:
        fail(f"simulation exit status {status} after {seconds:.0f} s, log in {log_file}")
    if PASS_LINE not in log_text:
        fail(f"no pass line in {log_file}")
    print(f"scan shift: PASS in {seconds:.0f} s, log in {log_file}")


if __name__ == "__main__":
    main()
