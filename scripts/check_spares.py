#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cells of a layout against the placement report
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import print_results

TIE_MASTERS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
ROW_HEIGHT = 3.78

# A metal change moves no cell. Half a database unit absorbs the rounding of
# the reports' three decimals.
UNMOVED = 0.0005


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    prefix = masters = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set\s+spare_prefix\s+(\S+)", text, re.M)
    if match:
        prefix = match.group(1)
    match = re.search(r"^set\s+spare_set\s+\{(.*?)\}", text, re.M | re.S)
    if match:
        words = match.group(1).split()
        masters = {words[index]: int(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    if not prefix or not masters:
        raise InputError(f"{path} sets no spare_prefix or spare_set")
    return prefix, masters


def read_lefs(paths):
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
    if not sizes:
        raise InputError("no cell sizes in the LEFs")
    return sizes, directions


def read_report(path):
    """Spare cells as the placement stage wrote them: name -> (master, x, y)."""
    cells = {}
    total = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("#"):
                section = None if not words else section
                continue
            if words[:2] == ["cell", "master"]:
                section = "cells"
                continue
            if words[:2] == ["master", "cells"]:
                section = "masters"
                continue
            if section == "masters" and words[0] == "total":
                if len(words) != 3:
                    raise InputError(f"{path}:{number}: unparsed total line")
                total = (int(words[1]), float(words[2]))
            elif section == "cells":
                if len(words) != 5:
                    raise InputError(f"{path}:{number}: unparsed cell line")
                try:
                    cells[words[0]] = (words[1], float(words[2]), float(words[3]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed position")
    if not cells or total is None:
        raise InputError(f"{path} lists no spare cells or no total")
    return cells, total


def read_taken(path):
    """Spare cells that a metal change took into use: name -> (master, x, y)."""
    cells = {}
    table = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["cell", "master", "x_um", "y_um"]:
                table = True
                continue
            if not table:
                continue
            if not words:
                break
            if len(words) != 4:
                raise InputError(f"{path}:{number}: unparsed cell line")
            if words[0] in cells:
                raise InputError(f"{path}:{number}: {words[0]} is listed twice")
            try:
                cells[words[0]] = (words[1], float(words[2]), float(words[3]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed position")
    if not table:
        raise InputError(f"{path} has no cell table")
    if not cells:
        raise InputError(f"{path} lists no cell taken into use")
    return cells


def def_section(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise InputError(f"no {section} section")
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path} has no units")
    scale = float(units.group(1))
    components = {}
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        components[plain(words[1])] = (words[2], int(placed.group(2)) / scale if placed else None,
                                       int(placed.group(3)) / scale if placed else None,
                                       placed.group(1) if placed else "UNPLACED")
    nets = {}
    for statement in def_section(text, "NETS"):
        name = plain(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not components or not nets:
        raise InputError(f"{path} has no components or nets")
    return components, nets


def read_netlist(path):
    """Instances of a flat netlist, name -> (master, {pin: net or ''}), and its output ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[plain(name.strip())] = (master, pins)
    if not instances:
        raise InputError(f"{path} has no cell instances")

    outputs = set()
    for left, right, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if left:
            low, high = sorted((int(left), int(right)))
            outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            outputs.add(name)
    return instances, outputs


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_layout(expected, total, components, nets, prefix, set_masters, sizes, directions, tolerance, taken):
    results = []

    def report(name, faults, figure):
        results.append((name, not faults, "; ".join(faults[:4]) or figure))

    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    allowed = set(set_masters) | set(TIE_MASTERS)

    # Presence, masters and prefix
    faults = []
    for name, (master, _, _) in expected.items():
        if not name.startswith(prefix):
            faults.append(f"{name} lacks the prefix {prefix}")
        if master not in allowed:
            faults.append(f"{name} is a {master}, not a spare or tie master")
        if name not in components:
            faults.append(f"{name} is removed")
        elif components[name][0] != master:
            faults.append(f"{name} is {components[name][0]}, placed as {master}")
    extra = sorted(name for name in components if name.startswith(prefix) and name not in expected)
    faults += [f"{name} is not in the placement report" for name in extra]
    present = [name for name in expected if name in components]
    report("every spare present, unresized", faults,
           f"{len(present)} cells of {len({expected[name][0] for name in present})} masters, prefix {prefix}")

    # Places
    faults = []
    moved = 0.0
    for name in present:
        master, x, y = expected[name]
        _, layout_x, layout_y, status = components[name]
        if layout_x is None:
            faults.append(f"{name} is unplaced")
            continue
        distance = abs(layout_x - x) + abs(layout_y - y)
        moved = max(moved, distance)
        if name in taken and distance > UNMOVED:
            faults.append(f"{name} moved {distance:.3f} um, taken into use")
        elif name not in taken and distance > tolerance:
            faults.append(f"{name} moved {distance:.2f} um")
    report("no spare moved by more than a step", faults,
           f"largest move {moved:.2f} um, allowed {tolerance:.2f} um"
           + (f", 0 um for the {len(taken)} cells taken" if taken else ""))

    # Inputs on tie nets, outputs open
    faults = []
    inputs = outputs = 0
    for name in present:
        master = components[name][0]
        if master not in directions:
            raise InputError(f"no LEF pins for {master}")
        if name in taken:
            continue
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and master not in TIE_MASTERS:
                outputs += 1
                loads = [term for term in nets.get(net, []) if term != (name, pin)]
                if loads:
                    faults.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
            elif direction == "INPUT":
                inputs += 1
                terms = nets.get(net, [])
                ties = [inst for inst, port in terms
                        if TIE_MASTERS.get(components.get(inst, ("",))[0]) == port and inst.startswith(prefix)]
                strangers = [inst for inst, _ in terms if not inst.startswith(prefix)]
                if net is None:
                    faults.append(f"{name}/{pin} is unconnected")
                elif len(ties) != 1 or strangers:
                    faults.append(f"{name}/{pin} is on net {net}, not on a spare tie cell's alone")
    report("inputs on tie nets, outputs open", faults, f"{inputs} inputs tied, {outputs} outputs open")

    # Count and area against the report
    counts = Counter(components[name][0] for name in present)
    area = sum(sizes[master] * number for master, number in counts.items())
    faults = []
    if sum(counts.values()) != total[0] or abs(area - total[1]) > 0.01 * max(1, len(present)):
        faults.append(f"{sum(counts.values())} cells of {area:.2f} um2, the report {total[0]} of {total[1]:.2f} um2")
    report("count and area as placed", faults,
           f"{sum(counts.values())} cells, {area:.2f} um2: " + ", ".join(f"{master} {number}"
                                                                    for master, number in sorted(counts.items())))
    if taken:
        results += check_taken(expected, taken, components, nets, pin_net, directions)
    return results


def tie_nets(expected, components, pin_net):
    """Nets driven by a spare tie cell of the layout: net -> tie cell."""
    nets = {}
    for name, (master, _, _) in expected.items():
        if master in TIE_MASTERS and components.get(name, ("",))[0] == master:
            net = pin_net.get((name, TIE_MASTERS[master]))
            if net:
                nets[net] = name
    return nets


def check_taken(expected, taken, components, nets, pin_net, directions):
    results = []

    def report(name, faults, figure):
        results.append((name, not faults, "; ".join(faults[:4]) or figure))

    # Listed cells against the placement report
    faults = []
    for name, (master, x, y) in taken.items():
        if name not in expected:
            faults.append(f"{name} is not a spare cell of the placement report")
            continue
        placed_master, placed_x, placed_y = expected[name]
        if placed_master in TIE_MASTERS:
            faults.append(f"{name} is a tie cell")
        if master != placed_master:
            faults.append(f"{name} is listed as {master}, placed as {placed_master}")
        if abs(x - placed_x) + abs(y - placed_y) > UNMOVED:
            faults.append(f"{name} is listed at ({x:.3f}, {y:.3f}), placed at ({placed_x:.3f}, {placed_y:.3f})")
    report("taken cells are spares as placed", faults, f"{len(taken)} cells of the placement report")

    # Inputs off the tie nets, outputs loaded
    ties = tie_nets(expected, components, pin_net)
    faults = []
    inputs = outputs = 0
    for name in taken:
        if name not in components or name not in expected or expected[name][0] in TIE_MASTERS:
            continue
        master = components[name][0]
        if master not in directions:
            raise InputError(f"no LEF pins for {master}")
        for pin, direction in directions[master].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                inputs += 1
                if net is None:
                    faults.append(f"{name}/{pin} is unconnected")
                elif net in ties:
                    faults.append(f"{name}/{pin} is still on tie net {net} of {ties[net]}")
            elif direction == "OUTPUT":
                outputs += 1
                others = [(inst, port) for inst, port in nets.get(net, []) if (inst, port) != (name, pin)]
                drivers = [(inst, port) for inst, port in others
                           if directions.get(components.get(inst, ("",))[0], {}).get(port) == "OUTPUT"]
                if net is None:
                    faults.append(f"{name}/{pin} is open")
                elif net in ties:
                    faults.append(f"{name}/{pin} drives tie net {net}")
                elif drivers:
                    faults.append(f"{name}/{pin} shares net {net} with {drivers[0][0]}/{drivers[0][1]}")
                elif not others:
                    faults.append(f"{name}/{pin} on net {net} drives no load")
    report("taken cells off tie nets, loaded", faults, f"{inputs} inputs connected, {outputs} outputs loaded")
    return results


def describe_taken(expected, taken, components, nets, prefix):
    """Lines on the cells taken into use, the sets left whole and the idle tie cells."""
    lines = []
    for name, (master, x, y) in taken.items():
        if name in components and components[name][1] is not None:
            master, x, y = components[name][:3]
        lines.append(f"taken  {name:<24} {master:<18} {x:10.3f} {y:10.3f}")

    # Sets whole and partly used
    logic = defaultdict(list)
    for name, (master, _, _) in expected.items():
        match = re.fullmatch(rf"({re.escape(prefix)}\d+)_(\w+?)_\d+", name)
        if not match:
            raise InputError(f"spare cell {name} names no set")
        if master not in TIE_MASTERS:
            logic[match.group(1)].append((match.group(2), name))
    used = []
    for set_name, cells in sorted(logic.items()):
        kinds = list(dict.fromkeys(kind for kind, _ in cells))
        taken_kinds = Counter(kind for kind, name in cells if name in taken)
        count = sum(taken_kinds.values())
        if not count:
            continue
        state = "wholly" if count == len(cells) else "partly"
        detail = ", ".join(f"{kind} {taken_kinds[kind]} of {sum(1 for other, _ in cells if other == kind)}"
                           for kind in kinds if taken_kinds[kind])
        used.append(f"{set_name} {state} used: {count} of {len(cells)} logic cells taken ({detail})")
    lines.append("; ".join([f"sets   left whole: {len(logic) - len(used)} of {len(logic)}"] + used))

    # Tie cells that lost every load
    pin_net = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    idle = sorted(tie for net, tie in tie_nets(expected, components, pin_net).items() if len(nets[net]) < 2)
    idle += sorted(name for name, (master, _, _) in expected.items()
                   if master in TIE_MASTERS and name in components and (name, TIE_MASTERS[master]) not in pin_net)
    lines.append(f"ties   driving no input: {', '.join(idle) if idle else 'none'}")
    return lines


def check_netlist(expected, instances, outputs, directions, prefix, taken):
    faults = []
    drivers = {}
    for name, (master, pins) in instances.items():
        if master in TIE_MASTERS and pins.get(TIE_MASTERS[master]):
            drivers[pins[TIE_MASTERS[master]]] = name
    for name, (master, _, _) in expected.items():
        if name not in instances:
            faults.append(f"{name} is not in the netlist")
            continue
        found, pins = instances[name]
        if found != master:
            faults.append(f"{name} is {found} in the netlist")
            continue
        if name in taken:
            continue
        for pin, direction in directions[master].items():
            net = pins.get(pin, "")
            if direction == "INPUT" and not drivers.get(net, "").startswith(prefix):
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not on a spare tie cell")
            elif direction == "OUTPUT" and master not in TIE_MASTERS and net:
                faults.append(f"{name}/{pin} is connected to {net}")
    extra = sorted(name for name in instances if name.startswith(prefix) and name not in expected)
    faults += [f"{name} is in the netlist, not in the placement report" for name in extra]
    figure = f"{len(expected)} cells" + (f", {len(taken)} of them taken" if taken else "")
    results = [("netlist: spares present, tied and open", not faults, "; ".join(faults[:4]) or figure)]
    if not taken:
        return results

    # Loads of every net, output ports included
    loads = Counter(outputs)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and directions.get(master, {}).get(pin) != "OUTPUT":
                loads[net] += 1

    # Taken cells off the tie nets and loaded
    faults = []
    for name in taken:
        if name not in instances or name not in expected or expected[name][0] in TIE_MASTERS:
            continue
        master, pins = instances[name]
        for pin, direction in directions.get(master, {}).items():
            net = pins.get(pin, "")
            if direction == "INPUT" and not net:
                faults.append(f"{name}/{pin} is unconnected in the netlist")
            elif direction == "INPUT" and drivers.get(net, "").startswith(prefix):
                faults.append(f"{name}/{pin} is still on {net} of {drivers[net]}")
            elif direction == "OUTPUT" and not net:
                faults.append(f"{name}/{pin} is open in the netlist")
            elif direction == "OUTPUT" and net in drivers:
                faults.append(f"{name}/{pin} drives tie net {net}")
            elif direction == "OUTPUT" and not loads[net]:
                faults.append(f"{name}/{pin} on net {net} drives no load in the netlist")
    results.append(("netlist: taken cells connected", not faults,
                    "; ".join(faults[:4]) or f"{len(taken)} cells, inputs off the tie nets, outputs loaded"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a layout to the placement stage's report.")
    parser.add_argument("def_file")
    parser.add_argument("--report", default="build/pnr/reports/6_place_spares.rpt")
    parser.add_argument("--netlist", help="the layout's Verilog netlist, checked as well")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--tolerance", type=float, default=ROW_HEIGHT,
                        help="largest move in um (Manhattan), one row of the legalization")
    parser.add_argument("--taken", metavar="FILE",
                        help="a metal change's report, whose cell table names the spare cells taken into use")
    args = parser.parse_args()
    try:
        lefs = args.lef
        if not lefs:
            kit = os.environ.get("PDK_ROOT")
            if not kit:
                raise InputError("PDK_ROOT is not set and no --lef is given")
            lefs = [f"{kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
        optional = [path for path in (args.netlist, args.taken) if path]
        for path in [args.def_file, args.report, args.settings] + lefs + optional:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        prefix, set_masters = read_settings(args.settings)
        sizes, directions = read_lefs(lefs)
        expected, total = read_report(args.report)
        taken = read_taken(args.taken) if args.taken else {}
        components, nets = read_def(args.def_file)
        missing = sorted({master for master, _, _ in expected.values() if master not in sizes})
        if missing:
            raise InputError(f"no LEF size for {', '.join(missing)}")
        results = check_layout(expected, total, components, nets, prefix, set_masters, sizes, directions,
                               args.tolerance, taken)
        if args.netlist:
            instances, outputs = read_netlist(args.netlist)
            results += check_netlist(expected, instances, outputs, directions, prefix, taken)
        if taken:
            print("\n".join(describe_taken(expected, taken, components, nets, prefix)))
    except (InputError, OSError, ValueError) as error:
        print(f"check_spares: ERROR {error}")
        return 2
    return print_results("check_spares", args.def_file, results)


if __name__ == "__main__":
    sys.exit(main())
