#!/usr/bin/env python3
"""Nothing on TopMetal2 in the GDS, and signal wires on Metal1 to Metal5 alone in the DEF.

Usage: check_topmetal2.py GDS DEF [TECH_LEF]
Seen to fail on a copy of a routed GDS with one box added on layer 134/0, and on a DEF
whose only net has a wire on TopMetal1.
"""

import os
import re
import sys

import klayout.db as db

# GDS numbers of TopVia2 and TopMetal2 in the kit's layer map
TOP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}


def gds_faults(path):
    layout = db.Layout()
    layout.read(path)
    if not layout.cells():
        return [f"{path}: no cells"]
    faults = []
    for top in layout.top_cells():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in TOP_LAYERS:
                continue
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                faults.append(f"{count} shapes on {TOP_LAYERS[info.layer]} ({info.layer}/{info.datatype}) under {top.name}")
    return faults


def via_layers(lef_text, def_text):
    """Layers of each via, from the technology LEF and the DEF's VIAS section."""
    vias = {}
    for match in re.finditer(r"^\s*(?i:VIA)\s+(\S+).*?^\s*(?i:END)\s+\1\b", lef_text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*(?i:LAYER)\s+(\S+)\s*;", match.group(0), re.M))
    section = re.search(r"^VIAS\b.*?^END VIAS", def_text, re.M | re.S)
    if section:
        for statement in section.group(0).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            rects = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement)
            if name and (layers or rects):
                vias[name.group(1)] = set(layers.groups()) if layers else set(rects)
    return vias


def def_faults(path, lef_path):
    with open(path) as handle:
        text = handle.read()
    with open(lef_path) as handle:
        lef_text = handle.read()
    vias = via_layers(lef_text, text)
    faults = []

    nets = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        return [f"{path}: no NETS section"]
    statements = [s for s in nets.group(2).split(";") if s.strip().startswith("-")]
    if len(statements) != int(nets.group(1)):
        faults.append(f"{path}: NETS counts {nets.group(1)} nets, {len(statements)} read")
    for statement in statements:
        name = statement.split()[1]
        for kind, layer, rest in re.findall(r"(ROUTED|NEW|FIXED|COVER)\s+(\S+)([^\n]*)", statement):
            if layer not in SIGNAL_LAYERS:
                faults.append(f"net {name}: wire on {layer}")
            # A via name follows the last point of a wire
            tail = rest.rsplit(")", 1)[-1].split() if ")" in rest else []
            if tail and tail[0] not in ("RECT", "VIRTUAL", "MASK"):
                via = tail[0]
                layers = vias.get(via)
                if layers is None:
                    faults.append(f"net {name}: via {via} of unknown layers")
                elif not layers <= SIGNAL_LAYERS:
                    faults.append(f"net {name}: via {via} on {', '.join(sorted(layers - SIGNAL_LAYERS))}")

    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if pins:
        for statement in pins.group(1).split(";"):
            if not statement.strip().startswith("-") or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            name = statement.split()[1]
            for layer in re.findall(r"\+\s+LAYER\s+(\S+)", statement):
                if layer not in SIGNAL_LAYERS:
                    faults.append(f"pin {name}: on {layer}")
    return faults


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds_file, def_file = sys.argv[1:3]
    lef_file = sys.argv[3] if len(sys.argv) == 4 else os.environ.get("TECH_LEF", "")
    for path in (gds_file, def_file, lef_file):
        if not os.path.isfile(path):
            print(f"FAIL: missing {path or 'technology LEF (TECH_LEF)'}")
            sys.exit(1)
    faults = gds_faults(gds_file) + def_faults(def_file, lef_file)
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"top metal check: FAIL ({len(faults)})")
        sys.exit(1)
    print("top metal check: PASS")


if __name__ == "__main__":
    main()
