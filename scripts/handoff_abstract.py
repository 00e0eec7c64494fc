# =============================================================================
# handoff_abstract.py : abstract obstructions around the north-east keep-out
# =============================================================================

import argparse
import re
import sys

import klayout.db as kdb

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Gap between a pin and the obstruction around it, the layer's wide-metal
# spacing, so that a wire can end on the pin from outside the block
PIN_CLEARANCE = {"Metal1": 0.24, "Metal2": 0.24, "Metal3": 0.24, "Metal4": 0.24,
                 "Metal5": 0.24, "TopMetal1": 1.64}


def fail(message):
    print(f"handoff_abstract: {message}", file=sys.stderr)
    sys.exit(1)


def read_outline(def_path):
    units = die = keepout = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.strip().startswith("- PLACEMENT RECT"):
                keepout = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("END BLOCKAGES"):
                break
    if units is None or die is None:
        fail(f"no units or die area in {def_path}")
    if keepout is None:
        fail(f"no placement blockage (the keep-out) in {def_path}")
    return units, die, keepout


def read_pins(lef_lines, units):
    pins = {layer: kdb.Region() for layer in ROUTING_LAYERS}
    pin = layer = None
    for line in lef_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer not in pins:
                fail(f"pin {pin} has a shape on {layer}, which the abstract does not expect")
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
            pins[layer].insert(kdb.Box(x0, y0, x1, y1))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins_lef", help="abstract written by the layout tool")
    parser.add_argument("final_def", help="final DEF, for the die and the keep-out")
    parser.add_argument("output", help="abstract to write")
    args = parser.parse_args()

    units, die, keepout = read_outline(args.final_def)
    with open(args.pins_lef) as handle:
        lef_lines = handle.read().splitlines()

    # Outline less the keep-out
    outline = kdb.Region(kdb.Box(*die)) - kdb.Region(kdb.Box(*keepout))
    outline.merge()
    if outline.count() != 1:
        fail("the outline less the keep-out is not one polygon")

    pins = read_pins(lef_lines, units)
    if pins["TopMetal1"].is_empty():
        fail("no supply pins on TopMetal1 in the layout tool's abstract")

    def microns(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    obstruction = ["  OBS", "    LAYER OVERLAP ;"]
    points = " ".join(f"{microns(point.x)} {microns(point.y)}" for point in next(outline.each()).each_point_hull())
    obstruction.append(f"      POLYGON {points} ;")
    for layer in ROUTING_LAYERS:
        clearance = round(PIN_CLEARANCE[layer] * units)
        blocked = outline - pins[layer].sized(clearance)
        rectangles = blocked.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids)
        obstruction.append(f"    LAYER {layer} ;")
        for polygon in sorted(rectangles.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
            if not polygon.is_box():
                fail(f"obstruction on {layer} is not rectangular")
            box = polygon.bbox()
            obstruction.append(f"      RECT {microns(box.left)} {microns(box.bottom)} "
                               f"{microns(box.right)} {microns(box.top)} ;")
    obstruction.append("  END")

    # Replace the layout tool's obstructions
    output = []
    skipping = False
    replaced = False
    for line in lef_lines:
        if line.strip() == "OBS":
            skipping = True
            output.extend(obstruction)
            replaced = True
            continue
        if skipping:
            if line.strip() == "END":
                skipping = False
            continue
        if line.startswith("END sfdec") and not replaced:
            output.extend(obstruction)
            replaced = True
        output.append(line)

    with open(args.output, "w") as handle:
        handle.write(f"# Written by scripts/handoff_abstract.py from {args.pins_lef} and {args.final_def}\n")
        handle.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
