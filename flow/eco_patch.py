#!/usr/bin/env python3
"""Functional ECO patch: the smallest change to a routed netlist that gives it the function of
a new synthesized netlist, written as edits for the layout tool.

Synthesis of the changed RTL restructures logic far from the change, so gate and net names
of the two netlists have nothing in common. Only the registers, macros and ports keep their
names. We therefore compare the two by function. Every register output, macro output and
input port gets the same random words in both netlists, and every net gets the word of its
function. An endpoint (register input, macro input or output port) whose word differs in the
routed netlist needs the change.

We then look for one net of the routed netlist that feeds every changed endpoint and whose
replacement by a new function makes all of them right. For each such net the words that the
new function must give follow from simulating its fan-out with the net held at 0 and at 1.
The new function is taken from an existing net, alone or in one two-input gate with the old
one. The result is proved afterwards with the equivalence checker, since random words only
suggest it.

usage: eco_patch.py NEW_NETLIST LAYOUT_NETLIST PREFIX TCL_OUT REPORT_OUT
"""
import collections
import os
import random
import re
import sys

PLATFORM = os.environ.get('FLOW_HOME', '/opt/orfs/flow') + '/platforms/ihp-sg13g2'
SRAM_VIEWS = os.environ.get('PDK_ROOT', '/opt/pdk') + '/ihp-sg13g2/libs.ref/sg13g2_sram'
SRAMS = ['RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist']
CELL_LIBRARY = PLATFORM + '/lib/sg13g2_stdcell_slow_1p08V_125C.lib'
LIBRARIES = [CELL_LIBRARY] + [f'{SRAM_VIEWS}/lib/{name}_slow_1p08V_125C.lib' for name in SRAMS]

# Test ports are held in functional mode, and the scan outputs exist only in the layout
HELD = {'scan_en': 0, 'test_mode': 0}
INSERTED_OUTPUTS = re.compile(r'scan_out\[\d+\]$')
WIDTH = 8192
MASK = (1 << WIDTH) - 1


# Liberty
def read_liberty(paths):
    directions = {}
    functions = {}
    token = re.compile(r'(\bcell\s*\(\s*"?(\w+)"?\s*\))|(\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\))'
                       r'|(\bdirection\s*:\s*"?(\w+)"?)|(\bfunction\s*:\s*"([^"]*)")|(\{)|(\})')
    for path in paths:
        text = open(path).read()
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = None
        for match in token.finditer(text):
            if match.group(1):
                cell = match.group(2)
                cell_depth = depth
                directions[cell] = {}
            elif match.group(3):
                pin = match.group(4)
                pin_depth = depth
            elif match.group(5) and cell and pin:
                directions[cell][pin] = match.group(6)
            elif match.group(7) and cell and pin:
                functions.setdefault(cell, {})[pin] = compile_function(match.group(8))
            elif match.group(9):
                depth += 1
            elif match.group(10):
                depth -= 1
                if pin_depth is not None and depth == pin_depth:
                    pin = pin_depth = None
                if cell_depth is not None and depth == cell_depth:
                    cell = cell_depth = None
    return directions, functions


def compile_function(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b0\b', 'ZERO', text)
    text = re.sub(r'\b1\b', 'ONE', text)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)) - {'ZERO', 'ONE'})
    return names, eval('lambda ONE, ZERO, ' + ', '.join(names) + ': (' + text + ')') if names else eval('lambda ONE, ZERO: (' + text + ')')


DIRECTIONS, FUNCTIONS = read_liberty(LIBRARIES)


def is_state(master):
    return master.startswith('RM_') or '_dfrbp' in master or '_sdfrbp' in master or 'gcp_' in master or '_dl' in master and 'dly' not in master


def direction(master, pin):
    pins = DIRECTIONS[master]
    found = pins.get(pin) or pins.get(pin.split('[')[0])
    if found is None:
        sys.exit(f'eco_patch: {master} has no pin {pin}')
    return found


# Structural Verilog as the synthesis and the layout tool write it
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.ports = {}
        self.instances = {}
        for statement in text[text.index(';') + 1:].split(';'):
            statement = statement.strip()
            if not statement or statement.startswith(('endmodule', 'wire', 'module')):
                continue
            declaration = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
            if declaration:
                for name in declaration.group(5).split(','):
                    name = plain(name)
                    if declaration.group(2):
                        low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                        for bit in range(low, high + 1):
                            self.ports[f'{name}[{bit}]'] = declaration.group(1)
                    else:
                        self.ports[name] = declaration.group(1)
                continue
            instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not instance:
                sys.exit(f'eco_patch: {path}: cannot read "{statement[:120]}"')
            pins = {}
            for connection in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)', instance.group(3)):
                pin, net = connection.groups()
                if net is None:
                    continue
                if net.startswith('{'):
                    parts = [plain(part) for part in re.findall(r'\\\S+\s|[^{},\s]+', net[1:-1])]
                    for bit, part in enumerate(reversed(parts)):
                        pins[f'{pin}[{bit}]'] = part
                else:
                    pins[pin] = plain(net)
            self.instances[plain(instance.group(2))] = (instance.group(1), pins)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, kind in self.ports.items():
            if kind == 'input':
                self.driver[name] = ('PORT', name)
        for name, (master, pins) in self.instances.items():
            if master not in DIRECTIONS:
                sys.exit(f'eco_patch: no library view of {master}')
            for pin, net in pins.items():
                if direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.sort()
        self.position = {name: index for index, name in enumerate(self.order)}

    def combinational(self, name):
        return not is_state(self.instances[name][0])

    def outputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if direction(master, pin) == 'output']

    def sort(self):
        cells = [name for name in self.instances if self.combinational(name)]
        waiting = {}
        users = collections.defaultdict(list)
        for name in cells:
            master, pins = self.instances[name]
            waiting[name] = 0
            for pin, net in pins.items():
                source = self.driver.get(net)
                if direction(master, pin) != 'output' and source and source[0] != 'PORT' and self.combinational(source[0]):
                    waiting[name] += 1
                    users[source[0]].append(name)
        ready = collections.deque(name for name in cells if waiting[name] == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(cells):
            sys.exit('eco_patch: combinational loop')
        return order

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            if not is_state(master):
                continue
            for pin, net in pins.items():
                if direction(master, pin) == 'output' or pin in ('CLK', 'A_CLK', 'SCD', 'SCE'):
                    continue
                found[(name, pin)] = net
        for name, kind in self.ports.items():
            if kind == 'output' and not INSERTED_OUTPUTS.match(name):
                found[('PORT', name)] = name
        return found


# Random words
# Each source word has chunks with a one in 1/2, 1/4, 3/4, 1/8, 7/8, 1/64 and 63/64 of
# the bits, so that wide compares (a tag hit, say) are true in some of them.
def source_word(name):
    generator = random.Random(name)
    size = WIDTH // 8

    def chunk(any_one, count):
        value = generator.getrandbits(size)
        for _ in range(count - 1):
            value = value | generator.getrandbits(size) if any_one else value & generator.getrandbits(size)
        return value

    word = 0
    for index, value in enumerate([chunk(0, 1), chunk(0, 1), chunk(0, 2), chunk(1, 2), chunk(0, 3), chunk(1, 3), chunk(0, 6), chunk(1, 6)]):
        word |= value << (index * size)
    return word


def evaluate(netlist, cells, words, held=()):
    for name in cells:
        master, pins = netlist.instances[name]
        for pin, (names, function) in FUNCTIONS.get(master, {}).items():
            net = pins.get(pin)
            if net is not None and net not in held:
                words[net] = function(MASK, 0, *[words[pins[input_pin]] for input_pin in names]) & MASK


def simulate(netlist):
    words = {}
    for name, kind in netlist.ports.items():
        if kind == 'input':
            words[name] = HELD[name] * MASK if name in HELD else source_word('port ' + name)
    for name, (master, pins) in netlist.instances.items():
        if is_state(master):
            for pin, net in pins.items():
                if direction(master, pin) == 'output':
                    word = source_word(f'state {name} {"Q" if pin == "Q_N" else pin}')
                    words[net] = ~word & MASK if pin == 'Q_N' else word
    evaluate(netlist, netlist.order, words)
    return words


def fan_out(netlist, net):
    cells = set()
    stack = [net]
    while stack:
        for name, _ in netlist.loads.get(stack.pop(), []):
            if name not in cells and netlist.combinational(name):
                cells.add(name)
                stack.extend(netlist.outputs(name))
    return sorted(cells, key=netlist.position.get)


def reach(netlist, sinks):
    """for every net, the bit set of the listed endpoints that it feeds"""
    bits = collections.defaultdict(int)
    for index, (name, pin) in enumerate(sinks):
        if name == 'PORT':
            bits[pin] |= 1 << index
        else:
            bits[netlist.instances[name][1][pin]] |= 1 << index
    for name in reversed(netlist.order):
        master, pins = netlist.instances[name]
        fed = 0
        for net in netlist.outputs(name):
            fed |= bits.get(net, 0)
        if fed:
            for pin, net in pins.items():
                if direction(master, pin) != 'output':
                    bits[net] |= fed
    return bits


# Gates that give the new function from the old net P and another net X, with the
# pins that P and X take
FORMS = [
    ('X', None, None, None),
    ('not X', 'sg13g2_inv_1', None, 'A'),
    ('P and X', 'sg13g2_and2_1', 'A', 'B'),
    ('P or X', 'sg13g2_or2_1', 'A', 'B'),
    ('P and not X', 'sg13g2_nor2b_1', 'B_N', 'A'),
    ('P or not X', 'sg13g2_nand2b_1', 'A_N', 'B'),
]


def fits(form, old, other, must_one, must_zero):
    if form == 'X':
        value = other
    elif form == 'not X':
        value = ~other & MASK
    elif form == 'P and X':
        value = old & other
    elif form == 'P or X':
        value = old | other
    elif form == 'P and not X':
        value = old & ~other & MASK
    else:
        value = old | (~other & MASK)
    return must_one & ~value == 0 and must_zero & value == 0


def main():
    new_path, layout_path, prefix, tcl_path, report_path = sys.argv[1:6]
    new = Netlist(new_path)
    layout = Netlist(layout_path)
    new_words = simulate(new)
    layout_words = simulate(layout)
    new_ends = new.endpoints()
    layout_ends = layout.endpoints()

    missing = sorted(set(new_ends) - set(layout_ends))
    if missing:
        sys.exit(f'eco_patch: {len(missing)} endpoints of the new netlist are not in the layout, first {missing[0]}; '
                 'a new register needs its own cell in the patch, which this script does not build')
    target = {key: new_words[net] for key, net in new_ends.items()}
    changed = [key for key in new_ends if layout_words[layout_ends[key]] != target[key]]

    report = [f'new netlist: {new_path}', f'layout netlist: {layout_path}',
              f'random words: {WIDTH} bits', f'endpoints compared: {len(new_ends)}',
              f'endpoints changed: {len(changed)}']
    for key in changed:
        report.append(f'  changed {key[0]} {key[1]}')
    edits = []
    if changed:
        # Nets that feed every changed endpoint, with the fewest other endpoints first
        covering = reach(layout, changed)
        everything = reach(layout, list(layout_ends))
        complete = (1 << len(changed)) - 1
        candidates = sorted((net for net, fed in covering.items() if fed == complete and net in layout.driver),
                            key=lambda net: (bin(everything[net]).count('1'), net))
        choice = None
        for old in candidates[:200]:
            cells = fan_out(layout, old)
            reached = set(net for name in cells for net in layout.outputs(name)) | {old}
            checked = [key for key, net in layout_ends.items() if net in reached]
            allowed = {}
            for value in (0, 1):
                words = dict(layout_words)
                words[old] = value * MASK
                evaluate(layout, cells, words, held={old})
                good = MASK
                for key in checked:
                    good &= ~(words[layout_ends[key]] ^ target[key])
                allowed[value] = good & MASK
            if allowed[0] | allowed[1] != MASK:
                continue
            must_one = allowed[1] & ~allowed[0]
            must_zero = allowed[0] & ~allowed[1]

            # The other input: a register output first, then any net outside the fan-out
            others = sorted((net for net in layout_words if net not in reached and net in layout.driver),
                            key=lambda net: (layout.driver[net][0] == 'PORT' or layout.combinational(layout.driver[net][0]), net))
            for form, master, old_pin, other_pin in FORMS:
                for other in others:
                    if fits(form, layout_words[old], layout_words[other], must_one, must_zero):
                        choice = (old, form, master, old_pin, other_pin, other, checked)
                        break
                if choice:
                    break
            if choice:
                break
        if not choice:
            sys.exit('eco_patch: no single net of the layout can take the change; the patch needs a copied cone')

        old, form, master, old_pin, other_pin, other, checked = choice
        loads = list(layout.loads[old])
        report += [f'net replaced: {old} (driven by {layout.driver[old][0]}, {len(loads)} loads, '
                   f'{len(checked)} endpoints in its fan-out)',
                   f'new function: {form}, with X = {other}']
        if master is None:
            new_net = other
            report.append('patch cells: 0')
        else:
            cell = f'{prefix}_cell_1'
            new_net = f'{prefix}_net_1'
            edits.append(f'patch_cell {cell} {master}')
            edits.append(f'patch_net {new_net}')
            if old_pin:
                edits.append(f'patch_connect {cell} {old_pin} {{{old}}}')
            edits.append(f'patch_connect {cell} {other_pin} {{{other}}}')
            edits.append(f'patch_connect {cell} {"Y" if "X" not in DIRECTIONS[master] else "X"} {new_net}')
            report.append(f'patch cells: 1 ({cell}, {master})')
        for name, pin in loads:
            edits.append(f'patch_connect {{{name}}} {pin} {{{new_net}}}')
        report.append(f'loads moved: {len(loads)}')

        # The patched netlist against the new one, on every endpoint
        layout.instances.update({f'{prefix}_cell_1': (master, {})} if master else {})
        words = dict(layout_words)
        if master:
            names, function = FUNCTIONS[master][[pin for pin in DIRECTIONS[master] if direction(master, pin) == 'output'][0]]
            inputs = {old_pin: layout_words[old], other_pin: layout_words[other]}
            words[new_net] = function(MASK, 0, *[inputs[pin] for pin in names]) & MASK
        words[old] = words[new_net]
        evaluate(layout, fan_out(layout, old), words, held={old})
        wrong = [key for key in new_ends if words[layout_ends[key]] != target[key]]
        report.append(f'endpoints that differ after the patch: {len(wrong)}')
        if wrong:
            sys.exit(f'eco_patch: the patch leaves {len(wrong)} endpoints wrong, first {wrong[0]}')

    with open(tcl_path, 'w') as handle:
        handle.write(f'# Written by flow/eco_patch.py from {new_path} and {layout_path}\n')
        handle.write('\n'.join(edits) + '\n')
    with open(report_path, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))


if __name__ == '__main__':
    main()
