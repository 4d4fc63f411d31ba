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
SPARE_FLOP_INPUTS = {"D", "SCD", "SCE", "CLK", "RESET_B"}
SPARE_TIES = {"CLK": "sg13g2_tielo", "SCE": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi",
              "D": "sg13g2_tie", "SCD": "sg13g2_tie"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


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


def plain_name(name):
    return name.strip().lstrip("\\").strip()


def read_ports(text):
    """Input, output and inout names of each module in Verilog text."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        ports = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?([^;()]*)", body):
            for port in names.split(","):
                if port.strip():
                    ports[plain_name(port)] = direction
        modules[name] = ports
    return modules


def read_netlist(netlist):
    """Instances as (master, name, {pin: [net, ...]}) and the top module's input ports."""
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"netlist: {error}")
    instances = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
            pins[pin] = [plain_name(n) for n in nets.strip().strip("{}").split(",") if n.strip()]
        instances.append((master, plain_name(name), pins))
    tops = read_ports(text)
    if len(tops) != 1:
        fail(f"netlist: {len(tops)} modules, expected one flat module")
    inputs = {port for port, direction in next(iter(tops.values())).items() if direction != "output"}
    return instances, inputs


def is_spare_flop(master, name):
    return name.startswith("spare_") and bool(re.match(r"sg13g2_(s?df|dl[hl])", master)
                                              or re.match(r"spare_c\d+_s?df", name))


def check_spare_flops(instances, inputs, models):
    """Spare flops must hold still: clock and scan enable tied low, reset tied high, Q unloaded."""
    drivers = {}
    loads = {}
    for master, name, pins in instances:
        ports = models.get(master, {})
        for pin, nets in pins.items():
            for net in nets:
                (loads if ports.get(pin) == "input" else drivers).setdefault(net, []).append(master)

    def tie_driver(net):
        found = drivers.get(net, []) + (["port"] if re.sub(r"\[\d+\]$", "", net) in inputs else [])
        return found[0] if len(found) == 1 and found[0] in ("sg13g2_tielo", "sg13g2_tiehi") else None

    misses = []
    spares = [(master, name, pins) for master, name, pins in instances if is_spare_flop(master, name)]
    for master, name, pins in spares:
        ports = models.get(master)
        if ports is None:
            fail(f"no model of {master}")
        if {p for p, d in ports.items() if d == "input"} != SPARE_FLOP_INPUTS:
            misses.append(f"spare flop {name} is a {master}, not a scan flop with reset")
            continue
        for pin, tie in SPARE_TIES.items():
            net = (pins.get(pin) or [None])[0]
            driver = tie_driver(net) if net else None
            if net is None:
                misses.append(f"spare flop {name} has {pin} unconnected")
            elif driver is None or not driver.startswith(tie):
                kind = {"sg13g2_tielo": "tie-low", "sg13g2_tiehi": "tie-high"}.get(tie, "tie")
                misses.append(f"spare flop {name} has {pin} on {net}, which is not driven by a {kind} cell")
        for pin in [p for p, d in ports.items() if d == "output"]:
            net = (pins.get(pin) or [None])[0]
            if net and loads.get(net):
                misses.append(f"spare flop {name} drives {len(loads[net])} loads from {pin}")
    for text in misses:
        print(f"scan shift: FAIL: {text}", file=sys.stderr)
    if misses:
        sys.exit(1)
    return len(spares)


def count_flops(instances):
    scan = 0
    plain = []
    for cell, name, _ in instances:
        if is_spare_flop(cell, name):
            continue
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
    models = {}
    for path in arguments.models:
        models.update(read_ports(open(path).read()))
    instances, inputs = read_netlist(arguments.netlist)
    spares = check_spare_flops(instances, inputs, models)
    print(f"scan shift: {spares} spare flops, tied off and outside the chains")
    scan, plain = count_flops(instances)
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
