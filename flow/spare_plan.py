#!/usr/bin/env python3
"""Places clusters of spare cells on the routed 110 MHz layout.

The core is cut into squares of 320 um. A square whose worst cell slack at the raised
clock is below the cost of a patch across it is cut in four, down to 80 um, and every
square with logic gets one cluster at the centre of its logic. A cluster's cells go to
the free sites nearest that centre whose Metal1 is clear of routed wiring.

usage: spare_plan.py DEF SLACK_TSV TCL_OUT REPORT_OUT
"""
import bisect
import collections
import math
import os
import re
import sys

PLATFORM = os.environ.get('FLOW_HOME', '/opt/orfs/flow') + '/platforms/ihp-sg13g2'
CELL_LEF = PLATFORM + '/lef/sg13g2_stdcell.lef'
SRAM_VIEWS = os.environ.get('PDK_ROOT', '/opt/pdk') + '/ihp-sg13g2/libs.ref/sg13g2_sram'
SRAMS = ['RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist']

# Cluster contents: master suffix, and the tie of each input (0 or 1)
KINDS = ['sdfrbpq_1', 'mux2_1', 'a21oi_1', 'o21ai_1', 'xor2_1', 'xnor2_1', 'and2_1', 'or2_1',
         'nand2_1', 'nor2_1', 'buf_4', 'inv_4', 'inv_1']
TIED_HIGH = {('sdfrbpq_1', 'RESET_B')}
TIED_LOW = {('sdfrbpq_1', 'CLK'), ('sdfrbpq_1', 'SCE')}
TIE_FANOUT = 8

# Spacing rule, in um and ns. A patch on a path pays the gate and a wire out to the spare
# and back, up to a square's side each way.
LARGEST_SQUARE = 480.0
SMALLEST_SQUARE = 60.0
SLACK_QUANTILE = 0.1
PATCH_GATE_NS = 0.25
PATCH_WIRE_NS_PER_UM = 0.00125

# Metal1 clearance around a spare, beyond its outline, in um
CLEARANCE_X = 0.3
CLEARANCE_Y = -0.3
VIA1_HALF = 0.2

NOT_LOGIC = re.compile(r'sg13g2_(fill|decap|antenna|tiehi|tielo)')


def read_lef(paths):
    sizes = {}
    inputs = collections.defaultdict(list)
    master = pin = None
    for line in (line for path in paths for line in open(path)):
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            master = words[1]
        elif words[0] == 'SIZE' and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN' and master:
            pin = words[1]
        elif words[0] == 'DIRECTION' and pin and words[1] == 'INPUT':
            inputs[master].append(pin)
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
    return sizes, inputs


def read_def(path, sizes):
    dbu = None
    rows = []
    cells = {}
    shapes = []
    section = None
    statement = ''
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            dbu = int(words[3])
        elif words[0] == 'ROW':
            rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif words[0] in ('COMPONENTS', 'NETS') and section is None:
            section = words[0]
            statement = ''
        elif words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += ' ' + line.strip()
            if statement.rstrip().endswith(';'):
                if section == 'COMPONENTS':
                    match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
                    if not match:
                        sys.exit(f'spare_plan: cannot read the component "{statement[:100]}"')
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        sys.exit(f'spare_plan: no size for {master}')
                    cells[name] = (master, int(x), int(y), orient)
                else:
                    shapes.extend(metal1_shapes(statement, dbu))
                statement = ''
    if dbu is None or not rows or not cells:
        sys.exit(f'spare_plan: {path} lacks units, rows or components')
    return dbu, rows, cells, shapes


def metal1_shapes(statement, dbu):
    """Metal1 wires and Via1 landings of one net, as boxes in database units"""
    boxes = []
    for part in re.split(r'\b(?:ROUTED|NEW)\b', statement)[1:]:
        words = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not words:
            continue
        layer = words[0]
        points = []
        via = None
        index = 1
        while index < len(words):
            if words[index] == 'RECT':
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                x, y = points[-1]
                if layer == 'Metal1':
                    boxes.append((x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif words[index] == '(':
                end = words.index(')', index)
                values = words[index + 1:end]
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = end + 1
            elif words[index] in ('+', ';'):
                break
            else:
                via = words[index]
                index += 1
        half = round(0.09 * dbu)
        if layer == 'Metal1' and len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                boxes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        if via and via.startswith('Via1') and points:
            x, y = points[-1]
            reach = round(VIA1_HALF * dbu)
            boxes.append((x - reach, y - reach, x + reach, y + reach))
    return boxes


def merge(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return [(start, end) for start, end in merged]


def covers(spans, x1, x2):
    index = bisect.bisect_left(spans, (x2, -math.inf)) - 1
    return index >= 0 and spans[index][0] < x2 and spans[index][1] > x1


def main():
    def_path, slack_path, tcl_path, report_path = sys.argv[1:5]
    sizes, inputs = read_lef([CELL_LEF] + [f'{SRAM_VIEWS}/lef/{name}.lef' for name in SRAMS])
    dbu, rows, cells, shapes = read_def(def_path, sizes)
    site = round(0.48 * dbu)
    row_height = round(sizes['sg13g2_inv_1'][1] * dbu)

    slack = {}
    for line in open(slack_path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 2:
            sys.exit(f'spare_plan: cannot read the slack line "{line.strip()}"')
        if fields[1]:
            slack[fields[0]] = float(fields[1])

    # Free sites of each row, after fill is taken out
    row_at = {}
    for x, y, orient, count, step in rows:
        row_at.setdefault(y, []).append((x, x + count * step, orient))
    row_ys = sorted(row_at)

    def rows_over(y1, y2):
        """rows whose band meets y1 to y2"""
        return row_ys[bisect.bisect_right(row_ys, y1 - row_height):bisect.bisect_left(row_ys, y2)]

    occupied = collections.defaultdict(list)
    logic = []
    for name, (master, x, y, orient) in cells.items():
        if master.startswith('sg13g2_fill'):
            continue
        width, height = sizes[master]
        x2 = x + round(width * dbu)
        y2 = y + round(height * dbu)
        for row_y in rows_over(y, y2):
            occupied[row_y].append((x, x2))
        if not NOT_LOGIC.match(master) and master.startswith('sg13g2_'):
            logic.append((name, (x + x2) / 2 / dbu, (y + y2) / 2 / dbu, width * height))
    blocked = collections.defaultdict(list)
    for x1, y1, x2, y2 in shapes:
        for row_y in rows_over(y1 + CLEARANCE_Y * dbu, y2 - CLEARANCE_Y * dbu):
            blocked[row_y].append((x1 - CLEARANCE_X * dbu, x2 + CLEARANCE_X * dbu))
    clean = {}
    for row_y, spans in row_at.items():
        taken = merge(occupied[row_y])
        wired = merge(blocked[row_y])
        clean_sites = []
        for x1, x2, orient in spans:
            for x in range(x1, x2, site):
                if covers(taken, x, x + site):
                    continue
                if not covers(wired, x, x + site):
                    clean_sites.append(x)
        clean[row_y] = clean_sites

    # Squares, cut where slack is short
    core_x1 = min(x for x, _, _, _, _ in rows) / dbu
    core_y1 = min(y for _, y, _, _, _ in rows) / dbu
    core_x2 = max(x + count * step for x, _, _, count, step in rows) / dbu
    core_y2 = (max(y for _, y, _, _, _ in rows) + row_height) / dbu

    def cost(side):
        return PATCH_GATE_NS + PATCH_WIRE_NS_PER_UM * 2 * side

    leaves = []

    def visit(x, y, side, members):
        inside = [cell for cell in members if x <= cell[1] < x + side and y <= cell[2] < y + side]
        if not inside:
            return
        values = sorted(slack[cell[0]] for cell in inside if cell[0] in slack)
        worst = values[int(len(values) * SLACK_QUANTILE)] if values else math.inf
        if worst < cost(side) and side > SMALLEST_SQUARE:
            half = side / 2
            for dx in (0, half):
                for dy in (0, half):
                    visit(x + dx, y + dy, half, inside)
            return
        leaves.append((x, y, side, inside, worst))

    columns = math.ceil((core_x2 - core_x1) / LARGEST_SQUARE)
    lines = math.ceil((core_y2 - core_y1) / LARGEST_SQUARE)
    for column in range(columns):
        for line in range(lines):
            visit(core_x1 + column * LARGEST_SQUARE, core_y1 + line * LARGEST_SQUARE, LARGEST_SQUARE, logic)
    leaves.sort(key=lambda leaf: (leaf[0], leaf[1]))

    # Cells of each cluster into the clean free sites nearest the centre of its logic
    taken_sites = set()
    tcl = [f'# Written by flow/spare_plan.py from {def_path} and {slack_path}']
    clusters = []
    for number, (x, y, side, inside, worst) in enumerate(leaves, 1):
        weight = sum(cell[3] for cell in inside)
        centre_x = sum(cell[1] * cell[3] for cell in inside) / weight
        centre_y = sum(cell[2] * cell[3] for cell in inside) / weight
        prefix = f'spare_c{number:03d}'
        members = [(f'{prefix}_{kind}', f'sg13g2_{kind}') for kind in KINDS]
        tie_cells = math.ceil(sum(len(inputs[master]) for _, master in members) / TIE_FANOUT)
        members += [(f'{prefix}_tielo_{index}', 'sg13g2_tielo') for index in range(1, tie_cells)]
        members += [(f'{prefix}_tiehi', 'sg13g2_tiehi')]
        placed = []
        for name, master in members:
            width = math.ceil(sizes[master][0] * dbu / site)
            target_x = centre_x * dbu - width * site / 2
            best = None
            for row_y in sorted(row_at, key=lambda r: abs(r + row_height / 2 - centre_y * dbu)):
                distance_y = abs(row_y + row_height / 2 - centre_y * dbu)
                if best and distance_y >= best[0]:
                    break
                sites = clean[row_y]
                start = bisect.bisect_left(sites, target_x)
                left, right = start - 1, start
                while left >= 0 or right < len(sites):
                    if right < len(sites) and (left < 0 or sites[right] - target_x <= target_x - sites[left]):
                        index = right
                        right += 1
                    else:
                        index = left
                        left -= 1
                    x0 = sites[index]
                    distance = distance_y + abs(x0 - target_x)
                    if best and distance >= best[0]:
                        break
                    if index + width - 1 < len(sites) and sites[index + width - 1] == x0 + (width - 1) * site \
                            and not any((row_y, x0 + k * site) in taken_sites for k in range(width)):
                        best = (distance, row_y, x0)
                        break
            if best is None:
                sys.exit(f'spare_plan: no clean free site for {name}')
            _, row_y, x0 = best
            for k in range(width):
                taken_sites.add((row_y, x0 + k * site))
            orient = next(o for a, b, o in row_at[row_y] if a <= x0 < b)
            placed.append((name, master, x0, row_y, orient))
            tcl.append(f'spare_cell {name} {master} {x0} {row_y} {orient}')

        # Ties: the flop's clock and scan enable low, its reset high, the rest spread
        nets = {}
        loads = collections.defaultdict(list)
        lows = [f'{prefix}_lo_{index}' for index in range(1, tie_cells)]
        for index, net in enumerate(lows, 1):
            nets[net] = (f'{prefix}_tielo_{index}', 'L_LO')
        nets[f'{prefix}_hi'] = (f'{prefix}_tiehi', 'L_HI')
        pending = []
        for name, master in members:
            for pin in inputs[master]:
                kind = master[len('sg13g2_'):]
                if (kind, pin) in TIED_HIGH:
                    loads[f'{prefix}_hi'].append((name, pin))
                elif (kind, pin) in TIED_LOW:
                    loads[lows[0]].append((name, pin))
                else:
                    pending.append((name, pin))
        for name, pin in pending:
            net = min(lows + [f'{prefix}_hi'], key=lambda n: (len(loads[n]), n))
            loads[net].append((name, pin))
        for net, (driver, pin) in nets.items():
            if len(loads[net]) > TIE_FANOUT:
                sys.exit(f'spare_plan: {net} has {len(loads[net])} loads')
            tcl.append(f'spare_net {net} {driver} {pin}')
            for name, load_pin in loads[net]:
                tcl.append(f'spare_tie {name} {load_pin} {net}')
        xs = [p[2] / dbu for p in placed]
        ys = [p[3] / dbu for p in placed]
        clusters.append((prefix, x, y, side, len(inside), worst, centre_x, centre_y,
                         min(xs), min(ys), max(xs), max(ys) + row_height / dbu, placed))

    # Distance from each logic cell to its nearest cluster
    centres = [((c[8] + c[10]) / 2, (c[9] + c[11]) / 2) for c in clusters]
    bins = collections.Counter()
    farthest = 0.0
    for name, cx, cy, _ in logic:
        distance = min(abs(cx - x) + abs(cy - y) for x, y in centres)
        farthest = max(farthest, distance)
        bins[int(distance // 20)] += 1

    instances = sum(1 for master, *_ in cells.values() if not master.startswith('sg13g2_fill'))
    spares = sum(len(c[12]) for c in clusters)
    kinds = collections.Counter(master for c in clusters for _, master, *_ in c[12])
    report = [f'layout: {def_path}', f'slack: {slack_path}',
              f'squares: {LARGEST_SQUARE:.0f} um, cut in four down to {SMALLEST_SQUARE:.0f} um where the '
              f'{SLACK_QUANTILE:.0%} quantile of cell slack is below {PATCH_GATE_NS} ns + {PATCH_WIRE_NS_PER_UM * 1000:.2f} ps/um x 2 x side',
              f'instances before (no fill): {instances}',
              f'logic cells: {len(logic)}',
              f'clusters: {len(clusters)}',
              f'spare cells: {spares} ({100 * spares / instances:.2f} % of the instances), '
              f'of which tie cells {kinds["sg13g2_tielo"] + kinds["sg13g2_tiehi"]}',
              'kinds: ' + ', '.join(f'{master} {count}' for master, count in sorted(kinds.items())),
              '', 'cluster     square x y (um)     side  logic  slack q10  centre (um)      cells at (um)']
    for prefix, x, y, side, count, worst, cx, cy, x1, y1, x2, y2, _ in clusters:
        report.append(f'{prefix}  {x:8.1f} {y:6.1f}  {side:5.0f}  {count:5d}  {worst:9.3f}    '
                      f'{cx:7.1f} {cy:6.1f}   {x1:7.1f} {y1:6.1f} to {x2:7.1f} {y2:6.1f}')
    report += ['', 'distance from a logic cell to the nearest cluster centre (Manhattan, um)']
    for index in range(max(bins) + 1):
        report.append(f'{index * 20:4d} to {index * 20 + 20:4d}  {bins[index]:6d}')
    report.append(f'farthest: {farthest:.1f} um')

    with open(tcl_path, 'w') as handle:
        handle.write('\n'.join(tcl) + '\n')
    with open(report_path, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:8]))


if __name__ == '__main__':
    main()
