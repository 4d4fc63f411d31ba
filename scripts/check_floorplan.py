#!/usr/bin/env python3
"""Holds a placed DEF of the icache block and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def [FLOW_DIR]

Exits 1 with one line per miss, 2 when an input cannot be read.
"""

import math
import os
import re
import sys
from pathlib import Path

# Targets
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0  # the outline is sized from an estimate of 0.62 mm2 of cells
KEEP_OUT_UM = 10.0
MANUFACTURING_GRID_UM = 0.005
CLOCK_PIN_CENTRE_UM = 10.0
CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
CHAIN_SPREAD = 2  # a synchronizer pair moves as one, so clk chains may differ by two flops
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_EDGES = [
    (("fetch_", "redir_", "instr_"), "south", "Metal2"),
    (("axi_",), "north", "Metal2"),
    (("apb_", "scan_"), "west", "Metal3"),
]
PIN_NAMES = {"clk": ("south", "Metal2"), "pclk": ("west", "Metal3"), "rst_n": ("west", "Metal3"),
             "presetn": ("west", "Metal3"), "test_mode": ("west", "Metal3")}
DATA_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PREDECODE_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SMALL_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
SPARE_FLOP_INPUTS = {"D", "SCD", "SCE", "CLK", "RESET_B"}
SPARE_TIES = {"CLK": "sg13g2_tielo", "SCE": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi",
              "D": "sg13g2_tie", "SCD": "sg13g2_tie"}

misses = []


def miss(text):
    misses.append(text)


def kit_lefs():
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    return [kit / "sg13g2_tech.lef", kit / "sg13g2_stdcell.lef"] + [srams / f"{m}.lef" for m in (DATA_MASTER, PREDECODE_MASTER, SMALL_MASTER)]


def read_lef(paths):
    """Masters: name -> {'class', 'width', 'height', 'pins': {pin: direction}}."""
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                current = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["width"], current["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    body = re.sub(r"#[^\n]*", "", body)
    return [s.split() for s in re.split(r"\s;\s", body) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(x) + int(across) * int(step_x), int(up), int(step_y)))
    design["rows"] = rows

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = unescape(words[1]), words[2]
        placed = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[i + 1] == "(":
                placed = (word, int(words[i + 2]), int(words[i + 3]), words[i + 5])
        components[name] = {"master": master, "placed": placed}
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        name = unescape(words[1])
        pin = {"net": None, "layers": [], "placed": None, "use": "SIGNAL", "rects": [], "direction": "INPUT"}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[i + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "USE":
                pin["use"] = words[i + 1]
            elif word == "LAYER":
                pin["layers"].append(words[i + 1])
                if words[i + 2] == "(":
                    pin["rects"].append([int(words[i + 3]), int(words[i + 4]), int(words[i + 7]), int(words[i + 8])])
            elif word in ("PLACED", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1] == "(":
                pin["placed"] = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    routed_layers = {}
    for words in statements(section(text, "NETS")):
        name = unescape(words[1])
        connections = []
        i = 2
        while i + 3 < len(words) and words[i] == "(":
            connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
            i += 4
        nets[name] = connections
        layers = {words[j + 1] for j, word in enumerate(words[:-1]) if word in ("ROUTED", "FIXED", "COVER", "NEW")}
        if layers:
            routed_layers[name] = layers
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    for words in statements(section(text, "SPECIALNETS")):
        special_layers |= {words[j + 1] for j, word in enumerate(words[:-1]) if word in ("ROUTED", "FIXED", "COVER", "NEW")}
    design["special_layers"] = special_layers
    design["via_layers"] = set(re.findall(r"\b(?:Metal\d|TopMetal\d)\b", section(text, "VIAS")))

    blockages = []
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        blockages.append([int(v) for v in match.groups()])
    design["blockages"] = blockages
    return design


def oriented_size(master, orientation):
    width, height = master["width"], master["height"]
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def check_settings(flow_dir):
    floorplan = (flow_dir / "floorplan.tcl").read_text()
    halo = re.search(r"^set halo (\S+)", floorplan, re.M)
    if not halo or float(halo.group(1)) < KEEP_OUT_UM:
        miss(f"settings: the SRAM halo in floorplan.tcl is not at least {KEEP_OUT_UM} um")
    for script in sorted(flow_dir.glob("*.tcl")):
        for layers in re.findall(r"set_routing_layers\s+(?:-\w+\s+\S+\s+)*?-(?:signal|clock)\s+(\S+)-(\S+)", script.read_text()):
            if layers[1] not in SIGNAL_LAYERS:
                miss(f"settings: {script.name} routes signals up to {layers[1]}")
    grid = (flow_dir / "pdn.tcl").read_text()
    if "TopMetal2" in grid:
        miss("settings: pdn.tcl draws on TopMetal2")
    if not re.search(r"define_pdn_grid[^\n]*-pins\s+\{?TopMetal1\}?", grid):
        miss("settings: the core grid does not make TopMetal1 the supply pins")


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    def_path = Path(sys.argv[1])
    flow_dir = Path(sys.argv[2]) if len(sys.argv) == 3 else Path(__file__).resolve().parent.parent / "flow"
    try:
        masters = read_lef(kit_lefs())
        design = read_def(def_path)
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    check_settings(flow_dir)

    dbu = design["dbu"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            print(f"check_floorplan: {name} has master {component['master']}, which no LEF defines", file=sys.stderr)
            return 2
        if component["placed"] is None:
            miss(f"placement: {name} is not placed")
    if not design["rows"]:
        miss("placement: the DEF has no rows")
        core = design["die"]
    else:
        tops = [y + round(masters[site]["height"] * dbu) + (up - 1) * step for site, _, y, _, up, step in design["rows"]]
        core = [min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
                max(r[3] for r in design["rows"]), max(tops)]
    centre_x = (core[0] + core[2]) / 2

    # Boxes
    boxes = {}
    for name, component in components.items():
        if component["placed"] is None:
            continue
        _, x, y, orientation = component["placed"]
        width, height = oriented_size(masters[component["master"]], orientation)
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE" and not re.search(r"_(fill|decap)_", component["master"]):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100 * (cell_area + macro_area) / core_area
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        miss(f"utilization: {utilization:.1f} % of the core, the plan allows "
             f"{UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT:.0f} to {UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT:.0f} %")

    # SRAMs
    grid = round(MANUFACTURING_GRID_UM * dbu)
    ways = {}
    tags = []
    btics = []
    for name, component in components.items():
        master = component["master"]
        if masters[master]["class"] != "BLOCK":
            continue
        if component["placed"] is None:
            continue
        status, x, y, orientation = component["placed"]
        if status not in ("FIXED", "FIRM", "COVER"):
            miss(f"macros: {name} is {status}, not fixed")
        if x % grid or y % grid:
            miss(f"macros: {name} is off the manufacturing grid")
        x1, y1, x2, y2 = boxes[name]
        if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
            miss(f"macros: {name} leaves the core")
        if master in (DATA_MASTER, PREDECODE_MASTER):
            way = re.search(r"(?i)way[^0-9]*([0-3])", name)
            if not way:
                miss(f"macros: {name} has no way index")
                continue
            kind = "data" if master == DATA_MASTER else "predecode"
            ways.setdefault(int(way.group(1)), {})[kind] = name
        elif master == SMALL_MASTER:
            (btics if re.search(r"(?i)btic", name) else tags).append(name)
        else:
            miss(f"macros: {name} ({master}) is not one of the planned SRAMs")
    top_row = core[3] - round(3.78 * dbu)
    bottom_row = core[1] + round(3.78 * dbu)
    for way in range(4):
        pair = ways.get(way, {})
        north = way in (0, 2)
        west = way in (0, 1)
        for kind, name in pair.items():
            orientation = components[name]["placed"][3]
            x1, y1, x2, y2 = boxes[name]
            if north and (orientation != "N" or y2 < top_row):
                miss(f"macros: way {way} {kind} {name} must be R0 (N) at the top of the core, is {orientation}")
            if not north and (orientation != "FS" or y1 > bottom_row):
                miss(f"macros: way {way} {kind} {name} must be MX (FS) at the bottom of the core, is {orientation}")
            if west != (x2 < centre_x):
                miss(f"macros: way {way} {kind} {name} is on the wrong side of the centre")
        if set(pair) != {"data", "predecode"}:
            miss(f"macros: way {way} lacks a data or predecode SRAM")
            continue
        data_x = boxes[pair["data"]][0]
        predecode_x = boxes[pair["predecode"]][0]
        if west != (data_x < predecode_x):
            miss(f"macros: way {way} data SRAM is not at the outer end of its row")
    for label, pair, west in (("tag", tags, True), ("BTIC", btics, False)):
        if len(pair) != 2:
            miss(f"macros: {len(pair)} {label} SRAMs, two are planned")
            continue
        lower, upper = sorted(pair, key=lambda n: boxes[n][1])
        if components[lower]["placed"][3] != "N" or components[upper]["placed"][3] != "FS":
            miss(f"macros: the {label} pair is not back to back (lower R0, upper MX)")
        gap = boxes[upper][1] - boxes[lower][3]
        if boxes[upper][0] != boxes[lower][0] or gap < 0 or gap >= 2 * KEEP_OUT_UM * dbu:
            miss(f"macros: the {label} SRAMs do not abut back to back (gap {gap / dbu:.2f} um)")
        if west != (boxes[upper][2] < centre_x) or west == (boxes[upper][0] > centre_x):
            miss(f"macros: the {label} pair is not {'west' if west else 'east'} of the centre")

    # Keep-outs
    halo = round(KEEP_OUT_UM * dbu)
    macro_boxes = [boxes[n] for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK" and n in boxes]
    for macro in macro_boxes:
        wanted = (max(macro[0] - halo, core[0]), max(macro[1] - halo, core[1]),
                  min(macro[2] + halo, core[2]), min(macro[3] + halo, core[3]))
        if not any(b[0] <= wanted[0] + 1 and b[1] <= wanted[1] + 1 and b[2] >= wanted[2] - 1 and b[3] >= wanted[3] - 1
                   for b in design["blockages"]):
            miss(f"keep-outs: no placement blockage covers the halo of the SRAM at "
                 f"({macro[0] / dbu:.2f}, {macro[1] / dbu:.2f})")
    intruders = 0
    for name, component in components.items():
        if masters[component["master"]]["class"] != "CORE" or name not in boxes:
            continue
        x1, y1, x2, y2 = boxes[name]
        for m in macro_boxes:
            if x1 < m[2] + halo and x2 > m[0] - halo and y1 < m[3] + halo and y2 > m[1] - halo:
                intruders += 1
                if intruders <= 5:
                    miss(f"keep-outs: {name} lies within {KEEP_OUT_UM} um of an SRAM")
                break
    if intruders > 5:
        miss(f"keep-outs: {intruders} cells in all lie within {KEEP_OUT_UM} um of an SRAM")

    # Pins
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if set(pin["layers"]) != {"TopMetal1"}:
                miss(f"pins: supply pin {name} is on {sorted(set(pin['layers']))}, not TopMetal1")
            continue
        if pin["placed"] is None:
            miss(f"pins: {name} is not placed")
            continue
        x, y, _ = pin["placed"]
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(distances, key=distances.get)
        wanted = PIN_NAMES.get(name)
        if wanted is None:
            wanted = next(((side, layer) for prefixes, side, layer in PIN_EDGES if name.startswith(prefixes)), None)
        if wanted is None:
            miss(f"pins: {name} belongs to no edge")
            continue
        if edge != wanted[0] or pin["layers"] != [wanted[1]]:
            miss(f"pins: {name} is on the {edge} edge on {pin['layers']}, the plan has {wanted[0]} on {wanted[1]}")
        if name == "clk" and abs(x - (die_x1 + die_x2) / 2) > CLOCK_PIN_CENTRE_UM * dbu:
            miss(f"pins: clk is {abs(x - (die_x1 + die_x2) / 2) / dbu:.1f} um from the centre of the south edge")

    # Routing layers
    for net, layers in design["routed_layers"].items():
        if layers - SIGNAL_LAYERS:
            miss(f"layers: net {net} is routed on {sorted(layers - SIGNAL_LAYERS)}")
    if "TopMetal2" in design["special_layers"] or "TopMetal2" in design["via_layers"]:
        miss("layers: the supply grid has shapes on TopMetal2")

    # Scan chains
    spares = check_chains(design, masters)

    if misses:
        for text in misses:
            print(f"check_floorplan: {text}")
        print(f"check_floorplan: {len(misses)} misses in {def_path}")
        return 1
    print(f"check_floorplan: {def_path} meets the floorplan and scan targets "
          f"(utilization {utilization:.1f} %, {len(macro_boxes)} SRAMs, {len(design['pins'])} pins, nine chains, "
          f"{spares} spare flops)")
    return 0


def check_chains(design, masters):
    components = design["components"]
    pins_on = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_on[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    nets = design["nets"]

    def direction(instance, pin):
        return masters[components[instance]["master"]]["pins"].get(pin, "INOUT")

    def source_port(net):
        """Port at the root of a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net is None or net not in nets:
                return None
            for instance, pin in nets[net]:
                if instance == "PIN" and design["pins"][pin]["direction"] == "INPUT":
                    return pin
            drivers = [(i, p) for i, p in nets[net] if i != "PIN" and direction(i, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            instance = drivers[0][0]
            master = components[instance]["master"]
            if master.startswith(CLOCK_GATES):
                net = pins_on.get((instance, "CLK"))
                continue
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and (instance, p) in pins_on]
            if len(inputs) != 1:
                return None
            net = pins_on[(instance, inputs[0])]
        return None

    def next_in_chain(net):
        """Scan flops and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in nets:
                continue
            seen.add(current)
            for instance, pin in nets[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = masters[components[instance]["master"]]
                if pin == "SCD":
                    found.append((instance, pin))
                elif direction(instance, pin) == "INPUT" and not re.match(r"sg13g2_s?df", components[instance]["master"]):
                    inputs = [p for p, d in master["pins"].items() if d == "INPUT" and (instance, p) in pins_on]
                    outputs = [p for p, d in master["pins"].items() if d == "OUTPUT"]
                    if len(inputs) == 1 and len(outputs) == 1 and (instance, outputs[0]) in pins_on:
                        pending.append(pins_on[(instance, outputs[0])])
        return found

    spare_flops = check_spare_flops(design, masters, pins_on, direction)
    scan_flops = {name for name, c in components.items()
                  if "SCD" in masters[c["master"]]["pins"] and name not in spare_flops}
    plain_flops = [name for name, c in components.items()
                   if re.match(r"sg13g2_df", c["master"]) and name not in spare_flops]
    if plain_flops:
        miss(f"scan: {len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")
    for name in sorted(scan_flops) + [n for n, c in components.items() if c["master"].startswith(CLOCK_GATES)]:
        if source_port(pins_on.get((name, "SCE"))) != "scan_en":
            miss(f"scan: the scan enable of {name} does not come from scan_en")
            break

    chained = set()
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get(f"scan_in[{chain}]")
        flops = []
        while True:
            reached = next_in_chain(net) if net else []
            spare = [i for i, _ in reached if i in spare_flops]
            if spare:
                miss(f"scan: chain {chain} runs into the spare flop {spare[0]}")
                break
            if len(reached) != 1:
                miss(f"scan: chain {chain} forks or stops after {len(flops)} flops")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    miss(f"scan: chain {chain} ends on {pin}")
                break
            if instance in chained or len(flops) > len(scan_flops):
                miss(f"scan: chain {chain} runs into {instance} a second time")
                break
            flops.append(instance)
            chained.add(instance)
            net = pins_on.get((instance, "Q"))
        lengths.append(len(flops))
        wrong = [f for f in flops if source_port(pins_on.get((f, "CLK"))) != clock]
        if wrong:
            miss(f"scan: chain {chain} should be on {clock} but holds {len(wrong)} flops of other clocks, "
                 f"such as {wrong[0]}")
        if flops and re.search(r"(?i)sync.*first_stage", flops[-1]):
            miss(f"scan: chain {chain} ends on the synchronizer stage {flops[-1]}")
    if scan_flops - chained:
        miss(f"scan: {len(scan_flops - chained)} scan flops are in no chain, such as {sorted(scan_flops - chained)[0]}")
    core_lengths = lengths[:8]
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        miss(f"scan: clk chains are unbalanced, {min(core_lengths)} to {max(core_lengths)} flops")
    return len(spare_flops)


def check_spare_flops(design, masters, pins_on, direction):
    """Spare flops must hold still: clock and scan enable tied low, reset tied high, Q unloaded."""
    components = design["components"]
    nets = design["nets"]
    spare_flops = {name for name, c in components.items() if name.startswith("spare_")
                   and (re.match(r"sg13g2_(s?df|dl[hl])", c["master"]) or re.match(r"spare_c\d+_s?df", name))}

    def tie_driver(net):
        drivers = [(i, p) for i, p in nets.get(net, [])
                   if (i == "PIN" and design["pins"][p]["direction"] != "OUTPUT")
                   or (i != "PIN" and direction(i, p) != "INPUT")]
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return None
        master = components[drivers[0][0]]["master"]
        return master if master in ("sg13g2_tielo", "sg13g2_tiehi") else None

    for name in sorted(spare_flops):
        master = masters[components[name]["master"]]
        inputs = {p for p, d in master["pins"].items() if d == "INPUT"}
        if inputs != SPARE_FLOP_INPUTS:
            miss(f"scan: spare flop {name} is a {components[name]['master']}, not a scan flop with reset")
            continue
        for pin, tie in SPARE_TIES.items():
            net = pins_on.get((name, pin))
            driver = tie_driver(net) if net else None
            if net is None:
                miss(f"scan: spare flop {name} has {pin} unconnected")
            elif driver is None or not driver.startswith(tie):
                kind = {"sg13g2_tielo": "tie-low", "sg13g2_tiehi": "tie-high"}.get(tie, "tie")
                miss(f"scan: spare flop {name} has {pin} on {net}, which is not driven by a {kind} cell")
        for pin in [p for p, d in master["pins"].items() if d == "OUTPUT"]:
            loads = [(i, p) for i, p in nets.get(pins_on.get((name, pin)), [])
                     if (i == "PIN" and design["pins"][p]["direction"] == "OUTPUT") or (i != "PIN" and direction(i, p) == "INPUT")]
            if loads:
                miss(f"scan: spare flop {name} drives {len(loads)} loads from {pin}")
    return spare_flops


if __name__ == "__main__":
    sys.exit(main())
