#!/usr/bin/env python3
"""GDS of the routed block: the DEF merged with the kit's cell and SRAM layouts."""

import os
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    def_file, gds_file = sys.argv[1:]

    # Technology of the flow's platform, read where it is installed
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))

    # LEF and GDS views
    # The LEF files are given with full paths, because the technology's own list counts
    # from the DEF's folder and a miss there only drops the vias with a warning.
    sram_lefs = [os.path.abspath(path) for path in os.environ["SRAM_LEFS"].split()]
    lef_files = [os.path.abspath(os.environ["TECH_LEF"]), os.path.abspath(os.environ["CELL_LEF"])] + sram_lefs
    gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for lef in sram_lefs:
        name = os.path.splitext(os.path.basename(lef))[0]
        gds_files.append(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))
    for path in lef_files + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"gds.py: missing {path}")

    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lef_files
    config.macro_layout_files = gds_files
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Every placed master must come from a GDS, not from its LEF outline. The SRAM views
    # hold a few empty bit-cell placeholders, which are allowed.
    gds_cells = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        gds_cells.update(cell.name for cell in library.each_cell())
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in masters if name not in gds_cells and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"gds.py: {len(missing)} masters without a GDS, such as {', '.join(missing[:5])}")
    placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or placeholders.match(cell.name):
            continue
        if cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds.py: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

    # Layers that only the DEF reader names (outlines, blockages) have no GDS number
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            layout.delete_layer(index)

    # No timestamps, so that two builds of one DEF give the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"wrote {gds_file}: top {top.name}, {len(gds_files)} layout libraries")


if __name__ == "__main__":
    main()
