#!/usr/bin/env python3
"""Picture of the spare cells on a layout: SRAMs, logic cells, the clusters' spares, and
the spares that a fix has wired in.

usage: spare_picture.py DEF PNG [USED_SPARE ...]
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get('FLOW_HOME', '/opt/orfs/flow') + '/platforms/ihp-sg13g2'
SRAM_VIEWS = os.environ.get('PDK_ROOT', '/opt/pdk') + '/ihp-sg13g2/libs.ref/sg13g2_sram'
LEFS = [PLATFORM + '/lef/sg13g2_stdcell.lef'] + [f'{SRAM_VIEWS}/lef/{name}.lef' for name in
        ('RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist')]

# Layer, fill and frame colour, frame width
STYLES = {
    'sram': (0xececec, 0x202020, 2),
    'logic': (0xb0c4de, 0xb0c4de, 0),
    'spare': (0xd62728, 0xd62728, 0),
    'used': (0x00a000, 0x00a000, 0),
    'marker': (0x00a000, 0x00a000, 4),
    'outline': (0x202020, 0x202020, 0),
}


def main():
    def_path, png_path = sys.argv[1:3]
    used = set(sys.argv[3:])
    sizes = {}
    for path in LEFS:
        master = None
        for line in open(path):
            words = line.split()
            if words and words[0] == 'MACRO':
                master = words[1]
            elif words and words[0] == 'SIZE' and master:
                sizes[master] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    die = [int(value) for value in re.search(r'DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    components = re.findall(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', section)
    if not components:
        sys.exit(f'spare_picture: no placed component in {def_path}')

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('spares')
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(STYLES)}
    counts = {'spare': 0, 'used': 0}
    for name, master, x, y, orientation in components:
        if master.startswith('sg13g2_fill') or master not in sizes:
            if master not in sizes:
                sys.exit(f'spare_picture: no size for {master}')
            continue
        width, height = sizes[master]
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + int(width * 1000), int(y) + int(height * 1000))
        if master.startswith('RM_'):
            key = 'sram'
        elif name in used:
            key = 'used'
            top.shapes(layers['marker']).insert(db.Box(box.center().x - 60000, box.center().y - 60000,
                                                       box.center().x + 60000, box.center().y + 60000))
        elif name.startswith('spare_'):
            key = 'spare'
        else:
            key = 'logic'
        counts[key] = counts.get(key, 0) + 1
        # Spare cells are a few um wide, so each is drawn at 6 um to show at this scale
        if key in ('spare', 'used'):
            box = box.enlarged(3000, 3000)
        top.shapes(layers[key]).insert(box)
    if used - {name for name, *_ in components}:
        sys.exit(f'spare_picture: no cell {sorted(used)[0]} in {def_path}')
    die_box = db.Box(*die)
    top.shapes(layers['outline']).insert(db.Path([die_box.p1, db.Point(die_box.left, die_box.top), die_box.p2,
                                                  db.Point(die_box.right, die_box.bottom), die_box.p1], 2000))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (fill, frame, width) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[key]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if key == 'marker' else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = db.DBox(die[0] / 1000 - 20, die[1] / 1000 - 20, die[2] / 1000 + 20, die[3] / 1000 + 20)
    width = int(os.environ.get('PICTURE_WIDTH', '1800'))
    height = int(round(width * window.height() / window.width()))
    view.save_image_with_options(png_path, width, height, 1, 3, 0, window, False)
    print(f"spare_picture: {counts['logic']} logic cells, {counts['spare']} spares, {counts['used']} used, "
          f"wrote {png_path} ({width} x {height})")


if __name__ == '__main__':
    main()
