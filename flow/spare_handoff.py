#!/usr/bin/env python3
"""Where each spare flop of a layout can be clocked and scanned: the nearest clk leaf net
with room under the fanout limit, and the nearest link of a clk scan chain.

usage: spare_handoff.py DEF RST_OUT
"""
import collections
import os
import re
import sys

PLATFORM = os.environ.get('FLOW_HOME', '/opt/orfs/flow') + '/platforms/ihp-sg13g2'
CELL_LEF = PLATFORM + '/lef/sg13g2_stdcell.lef'
FANOUT_LIMIT = 8
CHAINS = 8


def read_lef(path):
    sizes = {}
    outputs = collections.defaultdict(set)
    master = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            master = words[1]
        elif words[0] == 'SIZE' and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN' and master:
            pin = words[1]
        elif words[0] == 'DIRECTION' and pin and words[1] == 'OUTPUT':
            outputs[master].add(pin)
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, outputs


def read_def(path):
    dbu = None
    cells = {}
    nets = {}
    section = None
    statement = ''
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            dbu = int(words[3])
        elif words[0] in ('COMPONENTS', 'NETS') and section is None:
            section = words[0]
        elif words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += ' ' + line.strip()
            if statement.rstrip().endswith(';'):
                if section == 'COMPONENTS':
                    match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
                    if not match:
                        sys.exit(f'spare_handoff: cannot read the component "{statement[:100]}"')
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                else:
                    match = re.match(r'\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)', statement)
                    if not match:
                        sys.exit(f'spare_handoff: cannot read the net "{statement[:100]}"')
                    nets[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
                statement = ''
    if dbu is None or not cells or not nets:
        sys.exit(f'spare_handoff: {path} lacks units, components or nets')
    return dbu, cells, nets


def plain(name):
    return name.replace('\\', '')


def main():
    def_path, out_path = sys.argv[1:3]
    revision, target = (sys.argv[3:5] + ['spare revision', 'spare-handoff'][len(sys.argv[3:5]):])
    title = 'Spare flop connection' + ('' if revision == 'spare revision' else f' of the {revision}')
    sizes, outputs = read_lef(CELL_LEF)
    dbu, cells, nets = read_def(def_path)

    def centre(name):
        master, x, y = cells[name]
        width, height = sizes.get(master, (0, 0))
        return x / dbu + width / 2, y / dbu + height / 2

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    # Free-running clk leaves and their loads
    leaves = {}
    for net, pins in nets.items():
        if re.fullmatch(r'clknet_leaf_\d+_clk', net):
            driver = [instance for instance, pin in pins if instance in cells and pin in outputs[cells[instance][0]]]
            loads = [instance for instance, pin in pins if instance != 'PIN' and (instance, pin) not in
                     [(d, p) for d in driver for p in outputs[cells[d][0]]]]
            if len(driver) != 1:
                sys.exit(f'spare_handoff: leaf {net} has {len(driver)} drivers')
            leaves[net] = (driver[0], loads)
    if not leaves:
        sys.exit('spare_handoff: no clk leaf net found')

    # Links of the clk chains, each from a flop's Q (or the scan input) to the next SCD,
    # through any buffers between them
    def next_scan(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current not in nets:
                continue
            seen.add(current)
            for instance, pin in nets[current]:
                if instance == 'PIN':
                    if pin.startswith('scan_out['):
                        found.append(('PIN', pin))
                elif pin == 'SCD':
                    found.append((instance, pin))
                elif re.match(r'sg13g2_(buf|inv|dlygate)', cells[instance][0]):
                    for output in outputs[cells[instance][0]]:
                        if (instance, output) in pin_net:
                            pending.append(pin_net[(instance, output)])
        return found

    links = []
    for chain in range(CHAINS):
        previous = f'scan_in[{chain}]'
        net = pin_net.get(('PIN', previous))
        for _ in range(100000):
            reached = next_scan(net) if net else []
            if len(reached) != 1:
                sys.exit(f'spare_handoff: chain {chain} forks or stops after {previous}')
            instance, pin = reached[0]
            if instance == 'PIN':
                break
            links.append((chain, previous, instance))
            previous = instance
            net = pin_net.get((instance, 'Q'))
        else:
            sys.exit(f'spare_handoff: chain {chain} does not end')

    # Each spare flop
    rows = []
    for name in sorted(cells):
        if not re.fullmatch(r'spare_c\d+_sdfrbpq_1', name):
            continue
        place = centre(name)
        roomy = [(min(distance(place, centre(instance)) for instance in [driver] + loads), net, driver, len(loads))
                 for net, (driver, loads) in leaves.items() if len(loads) < FANOUT_LIMIT]
        if not roomy:
            sys.exit('spare_handoff: no clk leaf has room')
        leaf = min(roomy)
        link = min((max(distance(place, centre(before)), distance(place, centre(after))), chain, before, after)
                   for chain, before, after in links
                   if before in cells and not re.search('sync', before + after))
        rows.append((name, place, leaf, link))
    if not rows:
        sys.exit(f'spare_handoff: {def_path} has no spare flop')

    with open(out_path, 'w') as handle:
        rule = '=' * len(title)
        handle.write(f'''.. Written by flow/spare_handoff.py from the {revision}'s DEF (make {target}).

{rule}
{title}
{rule}

Each spare flop of the {revision}, with the nearest leaf of the free-running ``clk``
tree that has room under the fanout limit of 8, and the nearest link of a ``clk`` scan
chain that touches no synchronizer. Distances are Manhattan, in um, from the flop's
centre to the nearest cell on the leaf net, and to the farther of the link's two flops.
To use a flop, move its clock from the tie
net to the leaf net, and cut the link: the link's first flop (or scan input) then drives
the spare's ``SCD`` and the spare's ``Q`` drives the second flop's ``SCD``, which leaves
that chain one flop longer than the others. The spare's
``SCE`` goes to the ``scan_en`` net of the flops beside it, and its reset to the reset net
of the registers it joins.

''')
        header = ('spare flop', 'x, y (um)', 'clk leaf net', 'loads', 'um', 'chain', 'link', 'um')
        table = [header] + [(name, f'{place[0]:.1f}, {place[1]:.1f}', leaf[1], str(leaf[3]), f'{leaf[0]:.0f}',
                            str(link[1]), f'{plain(link[2])} to {plain(link[3])}', f'{link[0]:.0f}')
                            for name, place, leaf, link in rows]
        widths = [max(len(row[index]) for row in table) for index in range(len(header))]
        rule = ' '.join('=' * width for width in widths)
        lines = [rule, ' '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += [' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
        lines.append(rule)
        handle.write('\n'.join(lines) + '\n')
    print(f'spare_handoff: {len(rows)} spare flops, {len(leaves)} clk leaves, {len(links)} chain links')


if __name__ == '__main__':
    main()
