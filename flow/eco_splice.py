#!/usr/bin/env python3
"""Wiring of a metal-only ECO: splices the nets routed in a scratch design into the
patched DEF, and compares a DEF with the one it was patched from.

usage: eco_splice.py splice PATCHED_DEF ROUTED_DEF NETS OUT_DEF
       eco_splice.py compare START_DEF DEF NETS TECH_LEF SUMMARY_OUT
NETS holds the changed nets, one a line, with the name first.
"""
import collections
import re
import sys


STACK = {layer: index for index, layer in enumerate(
    ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
     'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2'])}


def stacked(layers):
    return sorted(set(layers), key=lambda layer: (STACK.get(layer, len(STACK)), layer))


def fail(message):
    sys.exit(f'eco_splice: {message}')


def read_sections(path):
    """the DEF as lines, with the start and end line of each section"""
    lines = open(path).read().split('\n')
    sections = {}
    for index, line in enumerate(lines):
        match = re.match(r'(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|GROUPS) \d+ ;', line)
        if match:
            sections[match.group(1)] = [index, None]
        match = re.match(r'END (COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|GROUPS)$', line)
        if match:
            sections[match.group(1)][1] = index
    for name, (start, end) in sections.items():
        if end is None:
            fail(f'{path}: section {name} has no end')
    return lines, sections


def entries(lines, sections, section):
    """the entries of a section by name, each as its text"""
    found = collections.OrderedDict()
    if section not in sections:
        return found
    start, end = sections[section]
    name = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- '):
            name = line.split()[1]
            if name in found:
                fail(f'{section} entry {name} appears twice')
            found[name] = []
        if name is None:
            fail(f'{section}: line outside an entry: {line[:80]}')
        found[name].append(line)
    return collections.OrderedDict((key, '\n'.join(value)) for key, value in found.items())


def outside_nets(lines, sections):
    """the lines outside the NETS, VIAS and GROUPS sections"""
    skipped = set()
    for name in ('NETS', 'VIAS', 'GROUPS'):
        if name in sections:
            skipped.update(range(sections[name][0], sections[name][1] + 1))
    return [line for index, line in enumerate(lines) if index not in skipped]


def read_nets(path):
    names = [line.split()[0] for line in open(path) if line.strip()]
    if not names:
        fail(f'{path} names no net')
    return names


def connections(text):
    head = text.split('+')[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


# Route shapes of a regular net, as (kind, layer or via, coordinates)
def shapes(text):
    found = collections.Counter()
    if '+ ROUTED' not in text:
        return found
    body = text[text.index('+ ROUTED') + len('+ ROUTED'):].rstrip().rstrip(';')
    for part in re.split(r'\bNEW\b', body):
        tokens = re.findall(r'\([^)]*\)|[^\s()]+', part)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ('TAPER', 'VIRTUAL'):
                pass
            elif token in ('TAPERRULE', 'STYLE', 'MASK'):
                index += 1
            elif token == 'RECT':
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip('()').split())
                found[('rect', layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)] += 1
                index += 1
            elif token.startswith('('):
                values = token.strip('()').split()
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                extension = values[2] if len(values) > 2 else ''
                if point is not None and (x, y) != point[:2]:
                    ends = sorted([point[:2], (x, y)])
                    found[('wire', layer, *ends[0], *ends[1], point[2], extension)] += 1
                point = (x, y, extension)
            else:
                found[('via', token, point[0], point[1])] += 1
            index += 1
    return found


def via_layers(tech_lef, lines, sections):
    layers = {}
    name = None
    for line in open(tech_lef):
        match = re.match(r'\s*VIA\s+(\S+)', line, re.I)
        if match:
            name = match.group(1)
            layers[name] = []
        match = re.match(r'\s*LAYER\s+(\S+)\s*;', line, re.I)
        if match and name:
            layers[name].append(match.group(1))
        if re.match(r'\s*END\s+(\S+)', line, re.I) and name and line.split()[1] == name:
            name = None
    for via, text in entries(lines, sections, 'VIAS').items():
        match = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
        if match:
            layers[via] = list(match.groups())
    return layers


def shape_layers(shape, vias):
    if shape[0] == 'via':
        if shape[1] not in vias:
            fail(f'via {shape[1]} has no layers')
        return vias[shape[1]]
    return [shape[1]]


def splice(patched_path, routed_path, nets_path, out_path):
    names = read_nets(nets_path)
    lines, sections = read_sections(patched_path)
    routed_lines, routed_sections = read_sections(routed_path)
    patched = entries(lines, sections, 'NETS')
    routed = entries(routed_lines, routed_sections, 'NETS')
    for name in names:
        if name not in patched or name not in routed:
            fail(f'net {name} is missing from the patched or the routed DEF')
        if connections(patched[name]) != connections(routed[name]):
            fail(f'net {name} has other pins in the routed DEF')
        if '+ ROUTED' not in routed[name]:
            fail(f'net {name} is not routed')
        patched[name] = routed[name]

    # Vias that the router made and the patched DEF lacks
    vias = entries(lines, sections, 'VIAS')
    new_vias = collections.OrderedDict()
    for via, text in entries(routed_lines, routed_sections, 'VIAS').items():
        if via not in vias:
            used = any(('via', via) == shape[:2] for name in names for shape in shapes(routed[name]))
            if used:
                new_vias[via] = text
        elif vias[via] != text:
            fail(f'via {via} differs between the patched and the routed DEF')

    start, end = sections['NETS']
    out = lines[:start] + [f'NETS {len(patched)} ;'] + list(patched.values()) + lines[end:]
    if new_vias:
        if 'VIAS' not in sections:
            fail('the patched DEF has no VIAS section for the new vias')
        via_start, via_end = sections['VIAS']
        out = (out[:via_start] + [f'VIAS {len(vias) + len(new_vias)} ;'] + list(vias.values())
               + list(new_vias.values()) + out[via_end:])
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'eco_splice: {len(names)} nets spliced, {len(new_vias)} vias added')


def compare(start_path, path, nets_path, tech_lef, summary_path):
    names = read_nets(nets_path)
    start_lines, start_sections = read_sections(start_path)
    lines, sections = read_sections(path)
    vias = via_layers(tech_lef, lines, sections)
    summary = []
    faults = []

    # Cells, pins, supplies and the frame stay as they were
    before = entries(start_lines, start_sections, 'COMPONENTS')
    after = entries(lines, sections, 'COMPONENTS')
    added = [key for key in after if key not in before]
    removed = [key for key in before if key not in after]
    differ = [key for key in after if key in before and after[key] != before[key]]
    summary.append(f'components added/removed/changed: {len(added)}/{len(removed)}/{len(differ)}')
    if added or removed or differ:
        faults.append(f'components differ, first {(added + removed + differ)[0]}')
    kept_before = outside_nets(start_lines, start_sections)
    kept_after = outside_nets(lines, sections)
    if kept_before != kept_after:
        faults.append('the DEF differs outside its nets, vias and groups')
    summary.append(f'lines outside nets, vias and groups that differ: {0 if kept_before == kept_after else "some"}')

    # A group's members may come in another order once the DEF has been read back
    groups_before = {key: sorted(text.split()) for key, text in entries(start_lines, start_sections, 'GROUPS').items()}
    groups_after = {key: sorted(text.split()) for key, text in entries(lines, sections, 'GROUPS').items()}
    summary.append(f'groups that differ: {sum(groups_before.get(key) != groups_after.get(key) for key in set(groups_before) | set(groups_after))}')
    if groups_before != groups_after:
        faults.append('the groups differ')

    before = entries(start_lines, start_sections, 'NETS')
    after = entries(lines, sections, 'NETS')
    others = [key for key in set(before) | set(after) if key not in names and before.get(key) != after.get(key)]
    summary.append(f'other nets that differ: {len(others)}')
    if others:
        faults.append(f'{len(others)} nets outside the changed ones differ, first {sorted(others)[0]}')

    new_layers = set()
    changed_layers = set()
    for name in names:
        old = shapes(before.get(name, ''))
        new = shapes(after.get(name, ''))
        if name not in after:
            faults.append(f'changed net {name} is missing')
            continue
        gone = old - new
        came = new - old
        layers_new = stacked(layer for shape in new for layer in shape_layers(shape, vias))
        layers_changed = stacked(layer for shape in gone + came for layer in shape_layers(shape, vias))
        new_layers.update(layer for shape in came for layer in shape_layers(shape, vias))
        changed_layers.update(layers_changed)
        summary.append(f'  {name}: {sum(came.values())} shapes added, {sum(gone.values())} removed, '
                       f'on {" ".join(layers_changed) or "none"}; wiring on {" ".join(layers_new) or "none"}')
    summary.insert(0, f'layers of the new wiring: {" ".join(stacked(new_layers)) or "none"}')
    summary.insert(1, f'layers whose wiring changed: {" ".join(stacked(changed_layers)) or "none"}')
    with open(summary_path, 'w') as handle:
        handle.write('\n'.join(summary) + '\n')
        for fault in faults:
            handle.write(f'fault: {fault}\n')
    print('\n'.join(summary))
    if faults:
        fail('; '.join(faults))


def main():
    if len(sys.argv) == 6 and sys.argv[1] == 'splice':
        splice(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == 'compare':
        compare(*sys.argv[2:])
    else:
        fail(__doc__.split('usage: ')[1])


if __name__ == '__main__':
    main()
