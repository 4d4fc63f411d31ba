#!/usr/bin/env python3
"""Sign-off's parasitics of the start database, with the rerouted nets of an ECO taken
from the layout tool's extraction.

usage: eco_parasitics.py START.spef ECO.spef NETS OUT.spef
"""

import re
import sys

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
NET_SECTIONS = {"*CONN", "*CAP", "*RES"}
UNITS = {"S": 1, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "F": 1, "PF": 1e-12, "FF": 1e-15,
         "OHM": 1, "KOHM": 1e3, "HENRY": 1, "MH": 1e-3, "UH": 1e-6}
DEFAULT_UNITS = {"T": "NS", "C": "PF", "R": "OHM", "L": "HENRY"}


class SpefError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Spef:
    """Header, name map, ports and nets of one file. Names are kept as written, with their
    plain form alongside."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.keys = {}
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = {}
        with open(path) as stream:
            lines = stream.read().splitlines()
        section = "header"
        at = 0
        while at < len(lines):
            line = lines[at]
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if not word or word.startswith("//"):
                at += 1
                continue
            if word == "*NAME_MAP":
                section = "names"
            elif word == "*PORTS":
                section = "ports"
            elif word == "*D_NET":
                at = self._net(lines, at)
                section = "nets"
                continue
            elif section == "header" and word in HEADER_KEYS:
                self.header.append(line)
                self.keys[word] = line.split()[1:]
                if word.endswith("_UNIT"):
                    number, unit = line.split()[1:3]
                    if unit.upper() not in UNITS:
                        raise SpefError(f"{path}:{at + 1}: unknown unit {unit}")
                    self.units[word[1]] = (float(number), unit.upper())
            elif section == "names" and re.fullmatch(r"\*\d+", word):
                self.names[word] = line.split(maxsplit=1)[1].strip()
            elif section == "ports" and (not word.startswith("*") or re.fullmatch(r"\*\d+", word)):
                self.ports.append(line)
            else:
                raise SpefError(f"{path}:{at + 1}: cannot read '{line.strip()[:60]}'")
            at += 1

    def _net(self, lines, start):
        fields = lines[start].split()
        name = self.name(fields[1])
        block = [lines[start]]
        section = None
        pins = set()
        at = start + 1
        while at < len(lines):
            line = lines[at]
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            block.append(line)
            at += 1
            if word == "*END":
                break
            if word in NET_SECTIONS:
                section = word
            elif word.startswith("*") and not re.fullmatch(r"\*[IP]|\*\d+(:\S+)?", word):
                raise SpefError(f"{self.path}:{at}: net {name} has a section {word} that is not read")
            elif section == "*CONN" and word in ("*I", "*P"):
                pins.add(self.node(line.split()[1]))
            elif word and section is None:
                raise SpefError(f"{self.path}:{at}: cannot read '{line.strip()[:60]}' in net {name}")
        else:
            raise SpefError(f"{self.path}: net {name} has no *END")
        self.nets[name] = {"block": block, "pins": pins, "cap": float(fields[2]) * self.scale("C")}
        return at

    def name(self, token):
        return plain(self.names.get(token, token))

    def node(self, token):
        """Plain name of a node: net, port, instance pin or inner node."""
        base, _, pin = token.partition(":")
        return self.name(base) + (":" + pin if pin else "")

    def unit(self, kind):
        return self.units.get(kind, (1.0, DEFAULT_UNITS[kind]))

    def scale(self, kind):
        number, unit = self.unit(kind)
        return number * UNITS[unit]


def main(start_path, eco_path, nets_path, out_path):
    start = Spef(start_path)
    eco = Spef(eco_path)
    with open(nets_path) as stream:
        rerouted = {plain(line.strip()) for line in stream if line.strip()}
    if not rerouted:
        raise SpefError(f"{nets_path} names no net")

    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if start.keys.get(key) != eco.keys.get(key):
            raise SpefError(f"{key} is {start.keys.get(key)} in {start_path} and {eco.keys.get(key)} in {eco_path}")

    missing = sorted(rerouted - eco.nets.keys())
    if missing:
        raise SpefError(f"{eco_path} has no net {', '.join(missing)}, which {nets_path} names")

    # A net of the start whose pins changed must have been rerouted
    kept = [name for name in start.nets if name in eco.nets and name not in rerouted]
    changed = [name for name in kept if start.nets[name]["pins"] != eco.nets[name]["pins"]]
    if changed:
        raise SpefError(f"{len(changed)} nets changed their pins but are not in {nets_path}: {', '.join(changed[:5])}")
    dropped = sorted(start.nets.keys() - eco.nets.keys())
    neither = sorted(eco.nets.keys() - start.nets.keys() - rerouted)

    # The start's units hold. Sign-off writes its corner's factor on the nominal rules into
    # the capacitance unit (1.12 PF at the slow corner), and the layout tool extracts at
    # nominal, so the rerouted nets take that factor too: their numbers are converted
    # between unit names only.
    factors = {kind: eco.scale(kind) / UNITS[start.unit(kind)[1]] for kind in "CR"}

    # Rerouted nets refer to the start's name map where it has the name, to new entries otherwise
    index = {plain(name): token for token, name in start.names.items()}
    written = {plain(name): name for name in eco.names.values()}
    added = {}
    next_token = max((int(token[1:]) for token in start.names), default=0) + 1

    def token(name):
        nonlocal next_token
        if name in index:
            return index[name]
        if name not in added:
            added[name] = f"*{next_token}"
            next_token += 1
        return added[name]

    def rename(field):
        if not re.fullmatch(r"\*\d+(:\S+)?", field):
            return field
        base, colon, pin = field.partition(":")
        return token(eco.name(base)) + colon + pin

    def convert(line, section):
        fields = line.split()
        if not fields or fields[0].startswith("*") and fields[0] not in ("*I", "*P"):
            return line
        if fields[0] in ("*I", "*P"):
            fields[1] = rename(fields[1])
            return " ".join(fields)
        fields = [rename(field) for field in fields]
        if section in ("*CAP", "*RES"):
            fields[-1] = f"{float(fields[-1]) * factors[section[1]]:.6g}"
        return " ".join(fields)

    blocks = []
    extracted = {}
    for name in sorted(rerouted):
        section = None
        block = []
        for line in eco.nets[name]["block"]:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in NET_SECTIONS:
                section = word
            if word == "*D_NET":
                fields = line.split()
                extracted[name] = float(fields[2]) * factors["C"]
                line = f"*D_NET {token(name)} {extracted[name]:.6g}"
            else:
                line = convert(line, section)
            block.append(line)
        blocks.append(block)

    with open(out_path, "w") as out:
        out.write("\n".join(start.header) + "\n\n*NAME_MAP\n")
        for token_name, name in start.names.items():
            out.write(f"{token_name} {name}\n")
        for name, token_name in added.items():
            out.write(f"{token_name} {written.get(name, name)}\n")
        out.write("\n*PORTS\n" + "\n".join(start.ports) + "\n\n")
        for name in kept:
            out.write("\n".join(start.nets[name]["block"]) + "\n\n")
        for block in blocks:
            out.write("\n".join(block) + "\n\n")

    print(f"eco_parasitics: {len(kept)} nets from {start_path}, {len(rerouted)} from {eco_path}")
    print(f"eco_parasitics: dropped, in the start only: {len(dropped)} {' '.join(dropped)}")
    print(f"eco_parasitics: in neither, left without parasitics: {len(neither)} {' '.join(neither)}")
    for name in sorted(rerouted):
        before = start.nets[name]["cap"] * 1e15 if name in start.nets else None
        after = extracted[name] * start.scale("C") * 1e15
        print(f"eco_parasitics: {name}: " + (f"{before:.2f} fF" if before is not None else "new") + f", now {after:.2f} fF")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    try:
        main(*sys.argv[1:])
    except (SpefError, OSError, ValueError) as error:
        sys.exit(f"eco_parasitics: {error}")
