#!/usr/bin/env python3
"""Hand-off views against the routed block: LEF pins and Liberty port slack."""

import argparse
import hashlib
import os
import re
import sys

# Liberty port slack may lie at most OPTIMISTIC ns above flat timing and PESSIMISTIC ns
# below it. More slack than the block has would hide a miss at the top level, so that
# side is held tight. The view gives each port one table of margins over the clock and
# data slews for all its registers and lumps the port's wire into one pin capacitance,
# which moves slack by a few picoseconds either way. The hold margins of redir_valid and
# redir_branch_valid come out higher than flat timing's, by up to 0.043 ns at the slow
# corner in make check-views on the 48-entry layout, so the other side is looser.
OPTIMISTIC = 0.01
PESSIMISTIC = 0.05

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def supply(self):
        return self.use in ("POWER", "GROUND")


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_text(path):
    with open(path) as handle:
        return handle.read()


# DEF pins, in database units from the die's lower left corner
def def_pins(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no units, die area or pins")
    corners = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    left, bottom, right, top = box(corners)

    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unparsed pin statement: {statement.strip()[:80]}")
        pin = Pin(words[1])
        ports = [[]]
        places = [None]
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"{path}: pin {pin.name}: unparsed at {words[index]}")
            key = words[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                if key == "DIRECTION":
                    pin.direction = words[index]
                if key == "USE":
                    pin.use = words[index]
                index += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                if ports[-1] or places[-1]:
                    ports.append([])
                    places.append(None)
            elif key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                    raise ValueError(f"{path}: pin {pin.name}: unparsed layer shape")
                first = (int(words[index + 1]), int(words[index + 2]))
                second = (int(words[index + 5]), int(words[index + 6]))
                ports[-1].append((layer, [first, second]))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if words[index] != "(" or words[index + 3] != ")":
                    raise ValueError(f"{path}: pin {pin.name}: unparsed placement")
                places[-1] = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
                index += 5
            else:
                raise ValueError(f"{path}: pin {pin.name}: no support for + {key}")
        for shapes, place in zip(ports, places):
            if shapes and place is None:
                raise ValueError(f"{path}: pin {pin.name} is not placed")
            for layer, points in shapes:
                x, y, orientation = place
                if orientation not in ORIENTATIONS:
                    raise ValueError(f"{path}: pin {pin.name}: unknown orientation {orientation}")
                turned = [ORIENTATIONS[orientation](*point) for point in points]
                moved = [(px + x - left, py + y - bottom) for px, py in turned]
                pin.shapes.append((layer, box(moved)))
        pins[pin.name] = pin
    return int(units.group(1)), (right - left, top - bottom), pins


# LEF pins of the one macro, in the DEF's database units
def lef_pins(path, units):
    text = re.sub(r"#.*", "", read_text(path))
    words = text.replace(";", " ; ").split()
    if "MACRO" not in words:
        raise ValueError(f"{path}: no macro")
    index = words.index("MACRO") + 2
    size = None
    origin = (0.0, 0.0)
    pins = {}

    def statement(at):
        end = words.index(";", at)
        return words[at:end], end + 1

    def scaled(values):
        return [round(float(value) * units) for value in values]

    while words[index] != "END":
        key = words[index]
        if key == "SIZE":
            values, index = statement(index + 1)
            if len(values) != 3 or values[1] != "BY":
                raise ValueError(f"{path}: unparsed SIZE")
            size = tuple(scaled([values[0], values[2]]))
        elif key == "ORIGIN":
            values, index = statement(index + 1)
            origin = tuple(float(value) for value in values)
        elif key == "PIN":
            pin = Pin(words[index + 1])
            index += 2
            while words[index] != "END":
                if words[index] == "PORT":
                    index += 1
                    layer = None
                    while words[index] != "END":
                        kind = words[index]
                        values, index = statement(index + 1)
                        if kind == "LAYER":
                            layer = values[0]
                        elif kind in ("RECT", "POLYGON"):
                            if values[0] == "MASK":
                                values = values[2:]
                            numbers = [float(value) for value in values]
                            points = [(numbers[at] + origin[0], numbers[at + 1] + origin[1]) for at in range(0, len(numbers), 2)]
                            if layer is None or len(points) < 2:
                                raise ValueError(f"{path}: pin {pin.name}: shape without layer")
                            pin.shapes.append((layer, tuple(scaled(box(points)))))
                        elif kind != "CLASS":
                            raise ValueError(f"{path}: pin {pin.name}: no support for {kind} in a port")
                    index += 1
                else:
                    kind = words[index]
                    values, index = statement(index + 1)
                    if kind == "DIRECTION":
                        pin.direction = values[0]
                    elif kind == "USE":
                        pin.use = values[0]
            if words[index + 1] != pin.name:
                raise ValueError(f"{path}: pin {pin.name} ends as {words[index + 1]}")
            index += 2
            pins[pin.name] = pin
        elif key == "OBS":
            index = words.index("END", index) + 1
        else:
            _, index = statement(index + 1)
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def sides(pin, width, height):
    touched = set()
    for _, (left, bottom, right, top) in pin.shapes:
        if left <= 0:
            touched.add("west")
        if right >= width:
            touched.add("east")
        if bottom <= 0:
            touched.add("south")
        if top >= height:
            touched.add("north")
    return " and ".join(sorted(touched)) or "no"


def check_pins(revision, def_path, lef_path):
    units, outline, placed = def_pins(def_path)
    size, abstract = lef_pins(lef_path, units)
    failures = []
    if size != outline:
        failures.append(f"outline {size} in the LEF, {outline} in the DEF (database units)")
    for name in sorted(set(placed) - set(abstract)):
        failures.append(f"pin {name} is in the DEF only")
    for name in sorted(set(abstract) - set(placed)):
        failures.append(f"pin {name} is in the LEF only")
    for name in sorted(set(placed) & set(abstract)):
        block, view = placed[name], abstract[name]
        if (block.direction, block.use) != (view.direction, view.use):
            failures.append(f"pin {name} is {view.direction} {view.use} in the LEF, {block.direction} {block.use} in the DEF")
        if block.layers() != view.layers():
            failures.append(f"pin {name} is on {' '.join(view.layers())} in the LEF, {' '.join(block.layers())} in the DEF")
        if not block.supply():
            block_side, view_side = sides(block, *outline), sides(view, *outline)
            if block_side != view_side:
                failures.append(f"pin {name} is on the {view_side} side in the LEF, the {block_side} side in the DEF")
                continue
        if sorted(block.shapes) != sorted(view.shapes):
            failures.append(f"pin {name} has other shapes in the LEF than in the DEF")
    signals = sum(not pin.supply() for pin in placed.values())
    if not signals:
        failures.append("no signal pin in the DEF")
    summary = f"{len(placed)} pins ({signals} signals) compared by name, direction, layers, side and shapes"
    return summary, [f"{revision}: {failure}" for failure in failures]


def read_slack(path):
    references = {}
    ports = {}
    parasitics = None
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or ended:
            raise ValueError(f"{path}:{number}: unparsed line")
        if words[0] == "session" and len(words) == 3:
            continue
        if words[0] == "parasitics" and len(words) == 2:
            parasitics = words[1]
        elif words[0] == "reference" and len(words) == 5:
            references[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "port" and len(words) == 6 and words[3] in ("0", "1"):
            slacks = [None if value == "-" else float(value) for value in words[4:]]
            ports[words[1]] = (words[2], words[3] == "1", slacks)
        elif words[0] == "end" and len(words) == 2 and int(words[1]) == len(ports):
            ended = True
        else:
            raise ValueError(f"{path}:{number}: unparsed line")
    if not ended:
        raise ValueError(f"{path}: no end line, the session stopped early")
    return references, ports, parasitics


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The SPEF of the flat session against the one that the Liberty view was written from,
# whose md5sum line the views folder holds
def check_parasitics(revision, corner, views, expected, flat_path):
    label = f"{revision} {corner}"
    _, _, parasitics = read_slack(flat_path)
    if parasitics != expected:
        return [f"{label}: the flat session read {parasitics}, not {expected}"]
    record = os.path.join(views, f"parasitics_{corner}.md5")
    words = read_text(record).split()
    if len(words) != 2:
        raise ValueError(f"{record}: not one md5sum line")
    built_digest, built_path = words
    if built_digest == md5(expected):
        return []
    if built_path == expected:
        return [f"{label}: the view was built from an older {expected}"]
    return [f"{label}: the view was built from {built_path}, not from {expected}"]


def check_slack(revision, corner, flat_path, liberty_path, table):
    references, flat, _ = read_slack(flat_path)
    _, liberty, _ = read_slack(liberty_path)
    label = f"{revision} {corner}"
    failures = []
    if not references:
        failures.append("no reference arrival in the flat session")
    if set(flat) != set(liberty):
        failures.append(f"the sessions time different ports: {sorted(set(flat) ^ set(liberty))[:5]}")
    budgeted = sorted(name for name in flat if flat[name][1])
    if any(not liberty[name][1] for name in budgeted if name in liberty):
        failures.append("the sessions give different ports a budget")
    worst = {}
    timed = 0
    for name in budgeted:
        if name not in liberty:
            continue
        for side, flat_slack, liberty_slack in zip(("setup", "hold"), flat[name][2], liberty[name][2]):
            if flat_slack is None and liberty_slack is None:
                continue
            if flat_slack is None or liberty_slack is None:
                where = "flat timing" if liberty_slack is None else "the Liberty view"
                failures.append(f"{name} {side}: a path only in {where}")
                continue
            timed += 1
            difference = liberty_slack - flat_slack
            table.append(f"{revision}\t{corner}\t{name}\t{side}\t{flat_slack:.6f}\t{liberty_slack:.6f}\t{difference:+.6f}")
            key = (side, difference > 0)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name)
            if difference > OPTIMISTIC or -difference > PESSIMISTIC:
                failures.append(f"{name} {side}: {liberty_slack:.3f} ns in the Liberty view, {flat_slack:.3f} ns flat")
    if not timed:
        failures.append("no port with a budget has a timed path")
    spans = []
    for side in ("setup", "hold"):
        low = worst.get((side, False), (0.0, "-"))
        high = worst.get((side, True), (0.0, "-"))
        spans.append(f"{side} {low[0]:+.3f} ({low[1]}) to {high[0]:+.3f} ({high[1]})")
    others = len(flat) - len(budgeted)
    summary = f"{len(budgeted)} ports with a budget, {timed} slacks; Liberty minus flat: {', '.join(spans)}; {others} ports without a budget left out"
    return summary, [f"{label}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="folder of the sessions' slack files")
    parser.add_argument("revisions", nargs="+",
                        help="NAME:STEM:VIEWS[:SLOW_SPEF:FAST_SPEF] of each revision, STEM.def being its final DEF "
                        "and STEM.spef the parasitics of both corners unless others are given")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", default="slow fast")
    arguments = parser.parse_args()

    failures = []
    table = ["revision\tcorner\tport\tcheck\tflat\tliberty\tdifference"]
    for revision in arguments.revisions:
        fields = revision.split(":")
        if len(fields) not in (3, 5):
            sys.exit(f"revision not given as NAME:STEM:VIEWS[:SLOW_SPEF:FAST_SPEF]: {revision}")
        name, stem, views = fields[:3]
        parasitics = dict(zip(("slow", "fast"), fields[3:] or [f"{stem}.spef"] * 2))
        try:
            summary, misses = check_pins(name, f"{stem}.def", os.path.join(views, f"{arguments.design}.lef"))
            print(f"{name} pins: {summary}")
            failures += misses
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"{name} pins: cannot check: {error}")
        for corner in arguments.corners.split():
            if corner not in parasitics:
                sys.exit(f"no corner {corner}")
            results = os.path.join(arguments.results, f"{name}_{corner}")
            try:
                failures += check_parasitics(name, corner, views, parasitics[corner], f"{results}_flat.tsv")
                summary, misses = check_slack(name, corner, f"{results}_flat.tsv", f"{results}_liberty.tsv", table)
                print(f"{name} {corner} on {parasitics[corner]}: {summary}")
                failures += misses
            except (OSError, ValueError) as error:
                failures.append(f"{name} {corner}: cannot check: {error}")

    with open(os.path.join(arguments.results, "slack.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views check: FAIL ({len(failures)})")
        return 1
    print(f"views check: PASS (Liberty at most {OPTIMISTIC} ns above and {PESSIMISTIC} ns below flat slack)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
