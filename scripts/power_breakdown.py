#!/usr/bin/env python3
"""Workload power of a sign-off run by group, from its power/instances.tsv and report.json.

usage: power_breakdown.py NAME=SIGNOFF_FOLDER [NAME=SIGNOFF_FOLDER ...]
"""
import json
import re
import sys

# Groups in the order of the table. Leakage is taken out of every group into its own row.
SRAM_ROLES = [
    ("data SRAMs", re.compile(r"^g_way\[\d\]\.u_data_sram\.u_macro$")),
    ("predecode SRAMs", re.compile(r"^g_way\[\d\]\.u_predecode_sram\.u_macro$")),
    ("tag SRAMs", re.compile(r"^g_tag\[\d\]\.u_tag_sram\.u_macro$")),
    ("BTIC SRAMs", re.compile(r"^u_btic\.u_(target|instruction)_sram\.u_macro$")),
]
GROUPS = [name for name, _ in SRAM_ROLES] + ["clock network", "registers", "other logic", "leakage"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_COUNT = {"data SRAMs": 4, "predecode SRAMs": 4, "tag SRAMs": 2, "BTIC SRAMs": 2}


def group_of(instance, cell):
    for name, pattern in SRAM_ROLES:
        if pattern.match(instance):
            return name
    if cell.startswith("RM_IHPSG13"):
        raise ValueError(f"SRAM {instance} has no role")
    if instance.startswith("clkbuf") or instance.startswith("clkload") or "lgcp" in cell:
        return "clock network"
    if re.match(r"sg13g2_(s?dfr|dll|dfr|sdf)", cell):
        return "registers"
    return "other logic"


def breakdown(folder):
    totals = dict.fromkeys(GROUPS, 0.0)
    seen = dict.fromkeys(SRAM_COUNT, 0)
    with open(f"{folder}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{folder}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{folder}/power/instances.tsv:{number}: cannot read {line.strip()!r}")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ValueError(f"{folder}/power/instances.tsv:{number}: parts do not add up to the total")
            group = group_of(instance, cell)
            if group in seen:
                seen[group] += 1
            totals[group] += (internal + switching) * 1e3
            totals["leakage"] += leakage * 1e3
    for group, count in SRAM_COUNT.items():
        if seen[group] != count:
            raise ValueError(f"{folder}: {seen[group]} {group}, expected {count}")
    with open(f"{folder}/report.json") as handle:
        reported = json.load(handle)["figures"]["power_mw"]
    summed = sum(totals.values())
    if abs(summed - reported) > 0.01:
        raise ValueError(f"{folder}: groups add up to {summed:.3f} mW, sign-off reports {reported:.3f} mW")
    return totals, reported


def main(arguments):
    if not arguments or any("=" not in argument for argument in arguments):
        sys.exit(__doc__.strip())
    columns = []
    try:
        for argument in arguments:
            name, folder = argument.split("=", 1)
            columns.append((name, *breakdown(folder)))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"power_breakdown: {error}")
    width = max(len(group) for group in GROUPS + ["total"])
    print(f"{'group (mW)':<{width}}" + "".join(f"  {name:>12}" for name, _, _ in columns))
    for group in GROUPS:
        print(f"{group:<{width}}" + "".join(f"  {totals[group]:12.3f}" for _, totals, _ in columns))
    print(f"{'total':<{width}}" + "".join(f"  {reported:12.3f}" for _, _, reported in columns))


if __name__ == "__main__":
    main(sys.argv[1:])
