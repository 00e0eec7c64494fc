#!/usr/bin/env python3
# =============================================================================
# gds_compare.py : layer-by-layer GDS comparison for a metal-only change
# =============================================================================

import argparse
import os
import sys
import time
import traceback
from collections import Counter
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CUT_LAYERS = {"Via1", "Via2", "Via3", "Via4"}
ALLOWED_LAYERS = METAL_LAYERS | CUT_LAYERS

# The kit's SRAM and register-file cells draw their outline on 235/4, which its
# layer properties do not name. It is accepted by number and never allowed to change.
UNNAMED_LAYERS = {(235, 4)}

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class CompareError(Exception):
    pass


class LayerTable:
    def __init__(self, path):
        if not path.is_file():
            raise CompareError(f"the kit's layer properties {path} are missing")
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise CompareError(f"{path} can't be read: {error}")
        self.names = {}
        for properties in root.iter("properties"):
            name = properties.findtext("name")
            source = properties.findtext("source")
            if not name or not source:
                continue
            try:
                number, datatype = (int(part) for part in source.split("@")[0].split("/"))
            except ValueError:
                raise CompareError(f"{path} has a layer source {source} that is not a number and datatype")
            self.names.setdefault((number, datatype), name.strip())
        if not self.names:
            raise CompareError(f"{path} names no layer")
        self.families = {number: name.split(".")[0] for (number, _), name in self.names.items()}

    def name(self, key):
        if key in self.names:
            return self.names[key]
        if key in UNNAMED_LAYERS:
            return "unnamed"
        if key[0] in self.families:
            return f"{self.families[key[0]]}.{key[1]}"
        raise CompareError(f"layer {key[0]}/{key[1]} is not in the kit's layer table")

    def family(self, key):
        return self.name(key).split(".")[0]

    def allowed(self, key):
        return self.family(key) in ALLOWED_LAYERS


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def layer_label(key):
    return f"{key[0]}/{key[1]}"


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def read_layout(path, top_name, layers):
    path = Path(path)
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise CompareError(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path} can't be read: {error}")
    if layout.cells() == 0:
        raise CompareError(f"{path} holds no cell")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")

    for index in layout.layer_indexes():
        layers.name(layer_key(layout, index))
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            raise CompareError(f"{path} places cell {cell.name} but does not define it")
    return layout, top


# Boxes, paths and polygons compare as normalized polygons, texts by string and placement
def polygon_key(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return (box.left, box.bottom, box.right, box.top)
    return str(polygon)


def text_key(text):
    return ("text", text.string, str(text.trans))


def shape_key(shape, cell, key):
    if shape.is_box():
        box = shape.box
        return (box.left, box.bottom, box.right, box.top)
    if shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return polygon_key(shape.polygon)
    if shape.is_text():
        return text_key(shape.text)
    raise CompareError(f"cell {cell.name} holds a shape on {layer_label(key)} that can't be compared: {shape}")


def layer_shapes(layout, cell, index):
    key = layer_key(layout, index)
    return Counter(shape_key(shape, cell, key) for shape in cell.shapes(index).each())


def own_shapes(layout, cell):
    return {layer_key(layout, index): layer_shapes(layout, cell, index)
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def instance_key(layout, array):
    name = layout.cell(array.cell_index).name
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return (name, trans, str(array.a), str(array.b), array.na, array.nb)
    return (name, trans)


def instances(layout, cell):
    found = Counter()
    arrays = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = instance_key(layout, array)
        found[key] += 1
        arrays[key] = array
    return found, arrays


# A via is a leaf cell on Metal1..Metal5 and Via1..Via4 that holds a cut. Its
# instances in the top are routing, so they are compared as the shapes they place.
def via_cells(layout, layers):
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells():
            continue
        families = {layers.family(layer_key(layout, index))
                    for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if families and families <= ALLOWED_LAYERS and families & CUT_LAYERS:
            found.add(cell.name)
    return found


def via_shapes(layout, cell):
    placed = []
    for index in layout.layer_indexes():
        key = layer_key(layout, index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                placed.append((key, shape.text))
            elif shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
                placed.append((key, shape.polygon))
            else:
                raise CompareError(f"via cell {cell.name} holds a shape that can't be compared: {shape}")
    return placed


def expand_vias(layout, arrays, counts, content):
    templates = {}
    for key, count in counts.items():
        name = key[0]
        if name not in templates:
            templates[name] = via_shapes(layout, layout.cell(name))
        for trans in arrays[key].each_cplx_trans():
            for layer, template in templates[name]:
                moved = template.transformed(trans)
                item = text_key(moved) if isinstance(moved, db.Text) else polygon_key(moved)
                content.setdefault(layer, Counter())[item] += count


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def difference(before, after):
    changes = {}
    for key in sorted(set(before) | set(after)):
        old = before.get(key, Counter())
        new = after.get(key, Counter())
        if old == new:
            continue
        added = sum((new - old).values())
        removed = sum((old - new).values())
        changes[key] = (added, removed)
    return changes


def cell_definition(layout, cell):
    return own_shapes(layout, cell), instances(layout, cell)[0]


def descendants(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return set()
    return {layout.cell(index).name for index in cell.called_cells()}


def compare(before_path, after_path, top_name, layers, lines):
    before, before_top = read_layout(before_path, top_name, layers)
    after, after_top = read_layout(after_path, top_name, layers)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CompareError(f"database units differ, {before.dbu} um before and {after.dbu} um after")
    dbu = before.dbu

    lines.append(f"gds_compare: {before_path} against {after_path}, top cell {top_name}")
    for label, layout, top in (("before", before, before_top), ("after", after, after_top)):
        shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
        lines.append(f"  {label:<7} {layout.cells():>6} cells {layout.layers():>4} layers "
                     f"{shapes:>9} shapes and {top.child_instances():>8} instances in {top_name}")

    # Cell definitions
    before_vias = via_cells(before, layers)
    after_vias = via_cells(after, layers)
    before_names = {cell.name for cell in before.each_cell()} - {top_name}
    after_names = {cell.name for cell in after.each_cell()} - {top_name}
    vias = {name for name in before_names | after_names
            if (name in before_vias or name not in before_names) and (name in after_vias or name not in after_names)}

    changed = {}
    for name in sorted(before_names | after_names):
        if name not in before_names or name not in after_names:
            changed[name] = "only before" if name in before_names else "only after"
            continue
        old_shapes, old_instances = cell_definition(before, before.cell(name))
        new_shapes, new_instances = cell_definition(after, after.cell(name))
        layer_changes = difference(old_shapes, new_shapes)
        if layer_changes or old_instances != new_instances:
            changed[name] = (layer_changes, sum((new_instances - old_instances).values()),
                             sum((old_instances - new_instances).values()))

    # A library cell fails when it or any cell below it differs, vias included
    failed_cells = []
    for name in sorted((before_names | after_names) - vias):
        below = (descendants(before, name) | descendants(after, name)) & set(changed)
        if name in changed or below:
            failed_cells.append((name, changed.get(name), sorted(below)))
    changed_vias = sorted(set(changed) & vias)

    # Instances of the top
    before_instances, before_arrays = instances(before, before_top)
    after_instances, after_arrays = instances(after, after_top)

    before_placed = Counter({key: count for key, count in before_instances.items() if key[0] not in vias})
    after_placed = Counter({key: count for key, count in after_instances.items() if key[0] not in vias})
    before_routing = Counter({key: count for key, count in before_instances.items() if key[0] in vias})
    after_routing = Counter({key: count for key, count in after_instances.items() if key[0] in vias})

    # Vias of an unchanged definition place the same shapes, so only their surplus is expanded
    same = vias - set(changed)
    before_content = {}
    after_content = {}
    expand_vias(before, before_arrays,
                Counter({key: count for key, count in (before_routing - after_routing).items() if key[0] in same})
                + Counter({key: count for key, count in before_routing.items() if key[0] not in same}),
                before_content)
    expand_vias(after, after_arrays,
                Counter({key: count for key, count in (after_routing - before_routing).items() if key[0] in same})
                + Counter({key: count for key, count in after_routing.items() if key[0] not in same}),
                after_content)
    routing_added = sum((after_routing - before_routing).values())
    routing_removed = sum((before_routing - after_routing).values())

    # Own shapes of the top, one layer at a time to bound the memory
    before_indexes = {layer_key(before, index): index for index in before.layer_indexes()}
    after_indexes = {layer_key(after, index): index for index in after.layer_indexes()}
    layer_changes = {}
    for key in sorted(set(before_indexes) | set(after_indexes) | set(before_content) | set(after_content)):
        old = before_content.get(key, Counter())
        new = after_content.get(key, Counter())
        if key in before_indexes:
            old.update(layer_shapes(before, before_top, before_indexes[key]))
        if key in after_indexes:
            new.update(layer_shapes(after, after_top, after_indexes[key]))
        if old != new:
            layer_changes[key] = (sum((new - old).values()), sum((old - new).values()))

    # Layer table
    forbidden = []
    lines.append(f"Layers of {top_name} that changed, its own shapes and the shapes of its vias:")
    if layer_changes:
        lines.append(f"  {'layer':<8} {'name':<22} {'added':>8} {'removed':>8}  result")
        for key, (added, removed) in layer_changes.items():
            name = layers.name(key)
            allowed = layers.allowed(key)
            if not allowed:
                forbidden.append(name)
            lines.append(f"  {layer_label(key):<8} {name:<22} {added:>8} {removed:>8}  "
                         f"{'allowed' if allowed else 'forbidden'}")
    else:
        lines.append("  none")
    lines.append(f"Via instances of {top_name}: {sum(before_routing.values())} before, "
                 f"{sum(after_routing.values())} after, {routing_added} added and {routing_removed} removed")

    # Placements of the top
    placed_added = after_placed - before_placed
    placed_removed = before_placed - after_placed
    lines.append(f"Placements of {top_name} (cells other than vias): {sum(before_placed.values())} before, "
                 f"{sum(after_placed.values())} after")
    if placed_added or placed_removed:
        def where(key, array):
            origin = array.cplx_trans.disp
            return f"{origin.x * dbu:.3f}, {origin.y * dbu:.3f} um ({key[1].split()[0]})"

        removed_at = {key[1:]: key[0] for key in placed_removed}
        for key in sorted(placed_added):
            if key[1:] in removed_at:
                lines.append(f"  master changed {removed_at[key[1:]]} to {key[0]} at {where(key, after_arrays[key])}")
        for label, found in (("added", placed_added), ("removed", placed_removed)):
            masters = Counter()
            for key, count in found.items():
                masters[key[0]] += count
            for name, count in sorted(masters.items()):
                lines.append(f"  {label:<8} {count:>6} {name}")
        for key in sorted(placed_removed)[:5]:
            lines.append(f"  removed  {key[0]} at {where(key, before_arrays[key])}")
        for key in sorted(placed_added)[:5]:
            lines.append(f"  added    {key[0]} at {where(key, after_arrays[key])}")
    else:
        lines.append("  none added, removed, moved or changed")

    # Library cells
    library = sorted((before_names | after_names) - vias)
    lines.append(f"Library cells: {len(library)} compared, {len(failed_cells)} differ")
    library_layers = set()
    for name, own, below in failed_cells:
        if own is None:
            lines.append(f"  {name}: differs through {', '.join(below)}")
        elif isinstance(own, str):
            lines.append(f"  {name}: {own}")
        else:
            shapes, instances_added, instances_removed = own
            lines.append(f"  {name}: {len(shapes)} layers changed, {instances_added} instances added and "
                         f"{instances_removed} removed")
            for key, (added, removed) in shapes.items():
                library_layers.add(layers.name(key))
                lines.append(f"    {layer_label(key):<8} {layers.name(key):<22} {added:>8} {removed:>8}")
            if below:
                lines.append(f"    also differs through {', '.join(below)}")
    lines.append(f"Via cells: {len(vias)} compared, {len(changed_vias)} differ or are on one side only "
                 f"(their instances in {top_name} are compared as shapes)")

    # Verdict
    reasons = []
    if forbidden:
        reasons.append(f"changes on {', '.join(forbidden)} in {top_name}")
    if placed_added or placed_removed:
        reasons.append(f"{sum(placed_added.values())} placements added and {sum(placed_removed.values())} removed")
    if failed_cells:
        on_layers = f" on {', '.join(sorted(library_layers))}" if library_layers else ""
        reasons.append(f"{len(failed_cells)} library cells differ{on_layers} "
                       f"({', '.join(name for name, _, _ in failed_cells[:10])})")
    if reasons:
        lines.append(f"gds_compare: FAIL, {'; '.join(reasons)}")
        return 1
    if layer_changes:
        names = ", ".join(layers.name(key) for key in layer_changes)
        lines.append(f"gds_compare: PASS, changes only on {names}")
    else:
        lines.append("gds_compare: PASS, no layer changed")
    return 0


# -----------------------------------------------------------------------------
# Test edits
# -----------------------------------------------------------------------------

def bbox_order(shape):
    box = shape.bbox()
    return (box.left, box.bottom, box.right, box.top, str(shape))


# The first shape of the layer by position, in the top or else in the
# first cell below it by name, so the same input always gives the same edit
def edit_shape(args, layers):
    source = Path(args.input).resolve()
    target = Path(args.output).resolve()
    if source == target:
        raise CompareError("the output must not overwrite the input")
    layout, top = read_layout(source, args.top, layers)

    matching = sorted((layer_key(layout, index), index) for index in layout.layer_indexes()
                      if args.layer in (layers.name(layer_key(layout, index)),
                                        layers.family(layer_key(layout, index))))
    if not matching:
        raise CompareError(f"{source} has no layer {args.layer}")
    cells = [top] + sorted((layout.cell(index) for index in top.called_cells()), key=lambda cell: cell.name)

    for cell in cells:
        for key, index in matching:
            candidates = [shape for shape in cell.shapes(index).each() if not shape.is_text()]
            if not candidates:
                continue
            shape = min(candidates, key=bbox_order)
            where = shape.bbox().to_dtype(layout.dbu)
            shift = db.Trans(round(args.distance / layout.dbu), 0)
            shapes = cell.shapes(index)
            if args.command == "move-shape":
                shapes.transform(shape, shift)
                action = "moved"
            else:
                shapes.transform(shapes.insert(shape), shift)
                action = "copied"
            target.parent.mkdir(parents=True, exist_ok=True)
            layout.write(str(target))
            print(f"{args.command}: {action} one {layers.name(key)} ({layer_label(key)}) shape of {cell.name} "
                  f"at {where} by {args.distance} um in x, written to {args.output}")
            return 0
    raise CompareError(f"no cell of {source} holds a shape on {args.layer}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CompareError("PDK_ROOT is not set, so the kit's layer names can't be read")
    return LayerTable(Path(root) / LAYER_PROPERTIES)


def main_edit(argv):
    parser = argparse.ArgumentParser(prog="gds_compare.py")
    parser.add_argument("command", choices=["move-shape", "copy-shape"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer (Activ) or layer and purpose (Activ.filler)")
    parser.add_argument("--top", default="sfdec")
    parser.add_argument("--distance", type=float, default=0.5, help="shift in x, um")
    args = parser.parse_args(argv)
    try:
        return edit_shape(args, kit_layers())
    except CompareError as error:
        print(f"{args.command}: ERROR, {error}", file=sys.stderr)
        return 2


def main_compare(argv):
    parser = argparse.ArgumentParser(prog="gds_compare.py")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="sfdec")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args(argv)

    start = time.time()
    lines = []
    try:
        status = compare(args.before, args.after, args.top, kit_layers(), lines)
    except CompareError as error:
        lines.append(f"gds_compare: ERROR, {error}")
        status = 2
    except Exception as error:
        traceback.print_exc()
        lines.append(f"gds_compare: ERROR, the comparison crashed: {error}")
        status = 2
    lines.insert(-1, f"Compared in {time.time() - start:.1f} s")

    text = "\n".join(lines) + "\n"
    print(text, end="", file=sys.stderr if status == 2 else sys.stdout)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return status


# A crash exits 2 like any input that can't be read, never 1 or 0
def main():
    try:
        if len(sys.argv) > 1 and sys.argv[1] in ("move-shape", "copy-shape"):
            return main_edit(sys.argv[1:])
        return main_compare(sys.argv[1:])
    except Exception:
        traceback.print_exc()
        print("gds_compare: ERROR, the comparison crashed", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
