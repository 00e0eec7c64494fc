#!/usr/bin/env python3
# =============================================================================
# topmetal2_keepout.py : TopMetal2 shapes, rule TM2.bR and the keep-out
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent

# GDS layers of the kit's layer map
TOPMETAL2 = 134
TOPMETAL2_DRAWING = (134, 0)
BOUNDARY = 189

# Rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


class InputError(Exception):
    pass


def keepout_from_def(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise InputError(f"{path} has no units, die area or blockages")
    scale = int(units.group(1))
    placement = re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1))
    if len(placement) != 1:
        raise InputError(f"{path} has {len(placement)} placement blockages, expected the keep-out alone")
    box = [int(value) / scale for value in placement[0]]
    die_box = [int(value) / scale for value in die.groups()]

    # The keep-out must be the north-east corner, a twelfth of the die
    if abs(box[2] - die_box[2]) > 1e-3 or abs(box[3] - die_box[3]) > 1e-3:
        raise InputError(f"the placement blockage {box} does not reach the north-east corner of {die_box}")
    share = (box[2] - box[0]) * (box[3] - box[1]) / ((die_box[2] - die_box[0]) * (die_box[3] - die_box[1]))
    if abs(share - 1 / 12) > 0.005:
        raise InputError(f"the placement blockage {box} covers {share:.4f} of the die, not a twelfth")
    return box


# Space of every run over 50 um, kept where one side is a line over 5 um wide
def tm2_spacing(region, dbu):
    wide = region.sized(-round(WIDE_UM / 2 / dbu)).sized(round(WIDE_UM / 2 / dbu))
    spaces = region.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                                round(RUN_UM / dbu) + 1, None)
    found = []
    for pair in spaces.each():
        sides = db.Edges([pair.first, pair.second])
        if not sides.interacting(wide).is_empty():
            found.append(pair)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", default=ROOT / "build/pnr/10_final.gds")
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/pnr/10_final.def",
                        help="routed DEF, for the keep-out")
    args = parser.parse_args()

    try:
        keepout = keepout_from_def(Path(args.def_file))
        if not Path(args.gds).is_file():
            raise InputError(f"{args.gds} is missing")
        layout = db.Layout()
        layout.read(str(args.gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
    except (InputError, RuntimeError) as error:
        print(f"topmetal2_keepout: {error}", file=sys.stderr)
        return 2

    dbu = layout.dbu
    failed = False
    print(f"GDS {args.gds}, top cell {top.name}, {layout.layers()} layers")

    # TopMetal2 shapes, every datatype
    tm2_all = db.Region()
    drawing = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        tm2_all += region
        if (info.layer, info.datatype) == TOPMETAL2_DRAWING:
            drawing = region
    print(f"TopMetal2 shapes: {tm2_all.count()}")
    if not tm2_all.is_empty():
        failed = True
        print(f"  FAIL TopMetal2 belongs to the SoC; shapes span {tm2_all.bbox().to_dtype(dbu)}")

    # TM2.bR on the drawing layer, measured even when it is empty
    spacing = tm2_spacing(drawing.merged(), dbu)
    print(f"TM2.bR (space {SPACE_UM} um beside lines over {WIDE_UM} um wide, run over {RUN_UM} um): "
          f"{len(spacing)} violations on {drawing.count()} drawn shapes")
    for pair in spacing[:10]:
        print(f"  FAIL {pair.first.to_dtype(dbu)} to {pair.second.to_dtype(dbu)}")
    failed |= len(spacing) > 0

    # Anything of the block in the keep-out, the die and cell boundaries aside
    area = db.Region(db.DBox(*keepout).to_itype(dbu))
    print(f"keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um")
    inside = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == BOUNDARY:
            continue
        found = db.Region(top.begin_shapes_rec_touching(index, area.bbox())) & area
        if not found.is_empty():
            inside += found.count()
            print(f"  FAIL {found.count()} shapes on {info.layer}/{info.datatype} inside, "
                  f"spanning {found.bbox().to_dtype(dbu)}")
    print(f"shapes inside the keep-out: {inside}")
    failed |= inside > 0

    print("topmetal2_keepout: FAIL" if failed else "topmetal2_keepout: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
