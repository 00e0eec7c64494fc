#!/usr/bin/env python3
# =============================================================================
# fill.py : metal and active fill in the routed GDS
# =============================================================================

import argparse
import os
import re
import sys
import time

import klayout.db as db

FILLER = 22
ANY = None            # every datatype of the layer but fill
OUTLINE = (189, 4)
EDGE_MARGIN = 1.0     # um inside the die edge, clear of the neighbours' shapes
GRID = 5              # nm, the kit's manufacturing grid

# -----------------------------------------------------------------------------
# Fill layers and the kit's fill rules (um)
# -----------------------------------------------------------------------------

# Each pass places squares or bars of one size, and the next pass fills what
# is left. Squares of 4.5 um stay below the maximum filler width of 5 um.
# Every pair of six sizes from 4.5 down to the minimum of 1 um: in release
# run release_1_8c the 800 um window at the keep-out, a third of it keep-out
# and a fifth banks, read 24.7% of Metal3 against the kit's 25%, with the
# gaps between the routes filled by three widths alone.
METAL_PASSES  = [(4.5, 4.5), (3.5, 4.5), (4.5, 3.5), (3.5, 3.5), (4.5, 2.5), (2.5, 4.5), (4.5, 2.0),
                 (2.0, 4.5), (3.5, 2.5), (2.5, 3.5), (3.5, 2.0), (2.0, 3.5), (4.5, 1.5), (1.5, 4.5),
                 (2.5, 2.5), (3.5, 1.5), (1.5, 3.5), (2.0, 2.5), (2.5, 2.0), (4.5, 1.0), (1.0, 4.5),
                 (2.0, 2.0), (1.5, 2.5), (2.5, 1.5), (1.0, 3.5), (3.5, 1.0), (1.5, 2.0), (2.0, 1.5),
                 (2.5, 1.0), (1.0, 2.5), (1.5, 1.5), (2.0, 1.0), (1.0, 2.0), (1.5, 1.0), (1.0, 1.5),
                 (1.0, 1.0)]
ACTIV_PASSES  = [(4.5, 4.5), (2.0, 2.0), (1.0, 1.0)]
TOP_PASSES    = [(10.0, 10.0), (5.0, 10.0), (10.0, 5.0), (5.0, 5.0)]


class FillLayer:
    def __init__(self, name, layer, space, passes, keep_away, outside_cells=False):
        self.name = name
        self.layer = layer
        self.space = space
        self.passes = passes
        self.keep_away = keep_away
        self.outside_cells = outside_cells


# Metal4 keeps 1 um from wires rather than 0.42 um, to lower the coupling of
# long routes to fill, since it has density to spare. Metal5 kept 1 um too
# until release 1.7, whose 800 um window at the keep-out read 23.4% of
# Metal5 against the kit's 25% (and Metal2 24.9%); bars of 2 by 4.5 um
# then fill more of the gaps on every metal.
FILL_LAYERS = [
    FillLayer("Activ", 1, 0.42, ACTIV_PASSES, outside_cells=True, keep_away=[
        ((1, ANY), 0.42),     # AFil.c1 Activ
        ((5, ANY), 1.1),      # AFil.c GatPoly
        ((6, ANY), 1.1),      # AFil.c Cont
        ((31, 0), 1.0),       # AFil.d NWell
        ((32, 0), 1.0),       # AFil.d nBuLay
        ((26, 0), 1.0),       # AFil.e TRANS
        ((46, 21), 1.5)]),    # AFil.i PWell:block
    FillLayer("Metal1", 8, 0.42, METAL_PASSES, [((8, ANY), 0.42), ((26, 0), 1.0)]),
    FillLayer("Metal2", 10, 0.42, METAL_PASSES, [((10, ANY), 0.42), ((26, 0), 1.0)]),
    FillLayer("Metal3", 30, 0.42, METAL_PASSES, [((30, ANY), 0.42), ((26, 0), 1.0)]),
    FillLayer("Metal4", 50, 0.42, METAL_PASSES, [((50, ANY), 1.0), ((26, 0), 1.0)]),
    FillLayer("Metal5", 67, 0.42, METAL_PASSES, [((67, ANY), 0.42), ((26, 0), 1.0)]),
    FillLayer("TopMetal1", 126, 3.0, TOP_PASSES, [((126, ANY), 3.0), ((26, 0), 4.9)]),
]


def um(value):
    return int(round(value * 1000))


# -----------------------------------------------------------------------------
# Die and keep-out from the DEF
# -----------------------------------------------------------------------------

def read_def_outline(path):
    die = None
    keepout = []
    in_blockages = False
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                corners = re.findall(point, line)
                die = db.Box(int(corners[0][0]), int(corners[0][1]), int(corners[1][0]), int(corners[1][1]))
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line:
                corners = re.findall(point, line)
                keepout.append(db.Box(int(corners[0][0]), int(corners[0][1]),
                                      int(corners[1][0]), int(corners[1][1])))
    return die, keepout


# -----------------------------------------------------------------------------
# Geometry of the layout
# -----------------------------------------------------------------------------

def layer_shapes(layout, top, layer, datatype, near=None):
    # Net names ride on the shapes as properties, and shapes of different nets
    # would not merge, so the region is built without them.
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        if datatype is ANY and info.datatype == FILLER:
            continue
        if datatype is not ANY and info.datatype != datatype:
            continue
        if near is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, near, False))
    region.merge()
    return region


def cell_outlines(layout, top, macros):
    """Outlines of the placed cells and the banks, from their boundary layer."""
    outline_index = layout.find_layer(*OUTLINE)
    boxes = {}
    cells = db.Region()
    banks = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name not in boxes:
            box = cell.bbox_per_layer(outline_index) if outline_index is not None else db.Box()
            boxes[cell.name] = box if not box.empty() else None
        if cell.name in macros:
            banks.insert(instance.bbox())
        elif boxes[cell.name] is not None:
            cells.insert(boxes[cell.name].transformed(instance.cplx_trans))
    cells.merge()
    banks.merge()
    return cells, banks


# -----------------------------------------------------------------------------
# Fill of one layer
# -----------------------------------------------------------------------------

def fill_layer(layout, top, rules, area):
    scratch = layout.create_cell(f"fill_scratch_{rules.name}")
    target = layout.layer(rules.layer, FILLER)
    space = um(rules.space)
    shapes = []

    # A first try on the die-wide grid, then one aligned to each leftover piece
    for width, height in rules.passes:
        if area.is_empty():
            break
        shape = layout.create_cell(f"fill_{rules.name}_{width}x{height}")
        box = db.Box(0, 0, um(width), um(height))
        shape.shapes(target).insert(box)
        shapes.append(shape)
        for origin in (db.Point(0, 0), None):
            partly_filled = db.Region()
            unfilled = db.Region()
            scratch.fill_region(area, shape.cell_index(), box,
                                db.Vector(box.width() + space, 0), db.Vector(0, box.height() + space),
                                origin, partly_filled, db.Vector(space, space), unfilled)
            area = partly_filled + unfilled

    pattern = db.Region()
    pattern.insert(scratch.begin_shapes_rec(target))
    for cell in [scratch] + shapes:
        layout.delete_cell(cell.cell_index())

    # Shapes aligned to different leftover pieces can come closer than the
    # fill space, so one shape of each such pair is dropped.
    pattern.merged_semantics = False
    crowded = pattern.interacting(pattern.space_check(space).second_edges())
    return pattern.not_interacting(crowded), crowded.count()


def crowded_pairs(pattern, space):
    pattern.merged_semantics = False
    return pattern.space_check(space).count()


def off_grid(pattern):
    count = 0
    for polygon in pattern.each():
        box = polygon.bbox()
        if any(value % GRID for value in (box.left, box.bottom, box.right, box.top)):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Add metal and active fill to the top cell of a GDS.")
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the die and keep-out")
    parser.add_argument("--top", default="sfdec")
    parser.add_argument("--macro", nargs="+", default=["RM_IHPSG13_1P_512x32_c2_bm_bist"])
    parser.add_argument("--layers", nargs="+", default=[layer.name for layer in FILL_LAYERS])
    args = parser.parse_args()

    for path in [args.gds_in, args.def_file]:
        if not os.path.isfile(path):
            print(f"fill: {path} is missing", file=sys.stderr)
            return 2
    unknown = set(args.layers) - {layer.name for layer in FILL_LAYERS}
    if unknown:
        print(f"fill: no fill rules for {' '.join(sorted(unknown))}", file=sys.stderr)
        return 2

    die, keepout = read_def_outline(args.def_file)
    if die is None or not keepout:
        print(f"fill: {args.def_file} has no die area or no placement blockage", file=sys.stderr)
        return 2

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill: {args.gds_in} has no cell {args.top}", file=sys.stderr)
        return 2
    if layout.dbu != 0.001:
        print(f"fill: database unit {layout.dbu} um, expected 0.001", file=sys.stderr)
        return 2
    missing = [name for name in args.macro if layout.cell(name) is None]
    if missing:
        print(f"fill: no bank cell {' '.join(missing)} in {args.gds_in}", file=sys.stderr)
        return 2

    # -------------------------------------------------------------------------
    # Areas closed to every layer
    # -------------------------------------------------------------------------

    cells, banks = cell_outlines(layout, top, set(args.macro))
    closed = banks.dup()
    for box in keepout:
        closed.insert(box)
    open_area = db.Region(die).sized(-um(EDGE_MARGIN)) - closed
    die_area = die.area() * layout.dbu ** 2

    print(f"fill: die {die_area:.0f} um2, keep-out {sum(box.area() for box in keepout) * layout.dbu ** 2:.0f} um2, "
          f"banks {banks.area() * layout.dbu ** 2:.0f} um2")
    print(f"{'layer':<10} {'before %':>9} {'fill um2':>11} {'shapes':>8} {'dropped':>8} {'after %':>8} {'time s':>7}")

    # -------------------------------------------------------------------------
    # Fill by layer
    # -------------------------------------------------------------------------

    failed = False
    for rules in FILL_LAYERS:
        if rules.name not in args.layers:
            continue
        start = time.time()
        before = layer_shapes(layout, top, rules.layer, 0).area() * layout.dbu ** 2

        # Active fill only reaches the gaps between cells, so only shapes near
        # them are read, which saves most of the run time.
        area = open_area.dup()
        near = None
        if rules.outside_cells:
            area -= cells.sized(um(rules.space))
            near = area.sized(um(max(distance for _, distance in rules.keep_away)))
        for (layer, datatype), distance in rules.keep_away:
            blocked = layer_shapes(layout, top, layer, datatype, near)
            if not blocked.is_empty():
                area -= blocked.sized(um(distance))

        pattern, dropped = fill_layer(layout, top, rules, area)
        filled = pattern.area() * layout.dbu ** 2
        print(f"{rules.name:<10} {100 * before / die_area:9.2f} {filled:11.0f} {pattern.count():8d} "
              f"{dropped:8d} {100 * (before + filled) / die_area:8.2f} {time.time() - start:7.0f}")

        stray = off_grid(pattern)
        if stray:
            print(f"fill: {stray} {rules.name} fill shapes are off the {GRID} nm grid", file=sys.stderr)
            failed = True
        close = crowded_pairs(pattern, um(rules.space))
        if close:
            print(f"fill: {close} pairs of {rules.name} fill shapes are closer than {rules.space} um",
                  file=sys.stderr)
            failed = True
        top.shapes(layout.layer(rules.layer, FILLER)).insert(pattern)

    if failed:
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.gds_out, save)
    print(f"fill: wrote {args.gds_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
