#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : routed DEF streamed with the cell and bank layouts
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# The bank's layout holds placeholder cells of its bit-cell kit, which are
# empty on purpose.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
VIA_PREFIX = "VIA_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--top", default="sfdec")
    args = parser.parse_args()

    for path in [args.def_file, args.map] + args.lef + args.cells:
        if not os.path.isfile(path):
            print(f"merge_gds: {path} is missing", file=sys.stderr)
            return 2

    # LEF paths are given whole, so the DEF may lie in any folder
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_fills = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: {args.def_file} has no cell {args.top}", file=sys.stderr)
        return 2

    # Abstract views from the LEF make way for the drawn cells
    abstract = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
            abstract.add(cell.name)

    for path in args.cells:
        layout.read(path)

    missing = []
    for cell in layout.each_cell():
        if cell.name in abstract and cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.gds_file, save)
    print(f"merge_gds: wrote {args.gds_file} with {len(abstract)} cell layouts merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
