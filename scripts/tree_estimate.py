#!/usr/bin/env python3
# =============================================================================
# tree_estimate.py : clock tree estimate against the routed tree, per net
# =============================================================================

import argparse
import heapq
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rc_correlation import InputError, plain, read_unannotated  # noqa: E402
from relative_paths import relative  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
SPAN_BANDS = [0.0, 50.0, 100.0, 200.0, 400.0, 800.0]
MISS = 0.10
LISTED = 25
TCL_COLUMNS = ["net", "use", "clocks", "driver", "driver_cell", "loads", "diodes", "register_loads", "span_um",
               "worst_load", "input_slew_ps", "slew_ps", "cell_delay_ps", "wire_delay_ps", "load_instances"]


def ratio(numerator, denominator):
    if numerator is None or denominator is None or denominator == 0:
        return None
    return numerator / denominator


def number(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, int):
        return str(value)
    return f"{value:.{digits}f}"


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

def run_session(name, def_file, spef_file, sdc_file, out_dir, threads, swaps=None):
    out_file = out_dir / f"{name}.tsv"
    log = out_dir / f"{name}.log"
    out_file.unlink(missing_ok=True)
    env = dict(os.environ, TREE_DEF=str(def_file), TREE_SPEF=str(spef_file), TREE_SDC=str(sdc_file),
               TREE_OUT=str(out_file), TREE_THREADS=str(threads))
    env.pop("TREE_SWAPS", None)
    if swaps:
        swap_file = out_dir / f"{name}_resized.txt"
        swap_file.write_text("".join(f"{instance} {cell}\n" for instance, cell in sorted(swaps.items())))
        env["TREE_SWAPS"] = str(swap_file)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(
                ["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/tree_estimate.tcl")],
                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise InputError(f"the {name} session timed out, see {log}")
    if result.returncode != 0 or "clock tree nets written" not in log.read_text():
        raise InputError(f"the {name} session failed, see {log}")
    return read_table(out_file), read_unannotated(Path(f"{out_file}.annotation"))


def read_table(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# tree_estimate.tcl "):
        raise InputError(f"{path} has no header or no net")
    if lines[1].split("\t") != TCL_COLUMNS:
        raise InputError(f"{path} has no column line")
    nets = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(TCL_COLUMNS):
            raise InputError(f"{path}: unparsed line '{line}'")
        row = dict(zip(TCL_COLUMNS, fields))
        try:
            for key in ("loads", "diodes", "register_loads"):
                row[key] = int(row[key])
            for key in ("span_um", "input_slew_ps", "slew_ps", "cell_delay_ps", "wire_delay_ps"):
                row[key] = None if row[key] == "-" else float(row[key])
        except ValueError:
            raise InputError(f"{path}: unparsed line '{line}'")
        if row["slew_ps"] is None:
            raise InputError(f"{path}: no slew on {row['net']}")
        row["net"] = plain(row["net"])
        row["driver"] = plain(row["driver"])
        row["worst_load"] = plain(row["worst_load"])
        row["driver_instance"] = None if row["driver"].startswith("port:") else row["driver"].rsplit("/", 1)[0]
        row["load_instances"] = [plain(name) for name in row["load_instances"].split(",")]
        nets[row["net"]] = row
    return nets


# -----------------------------------------------------------------------------
# Technology LEF: routing and cut layers, vias
# -----------------------------------------------------------------------------

def read_tech(path):
    layers = {}
    order = []
    vias = {}
    cut_resistance = {}
    current_layer = None
    current_via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and current_via is None and len(words) == 2:
            current_layer = words[1]
        elif keyword == "TYPE" and current_layer is not None:
            layers[current_layer] = words[1].rstrip(";")
            order.append(current_layer)
        elif keyword == "RESISTANCE" and current_layer is not None and layers.get(current_layer) == "CUT":
            cut_resistance[current_layer] = float(words[1].rstrip(";"))
        elif keyword == "END" and len(words) == 2 and words[1] == current_layer:
            current_layer = None
        elif keyword == "VIA" and len(words) >= 2 and current_layer is None:
            current_via = words[1]
            vias[current_via] = []
        elif current_via is not None and keyword == "LAYER":
            vias[current_via].append(words[1].rstrip(";"))
        elif current_via is not None and keyword == "END" and len(words) == 2 and words[1] == current_via:
            current_via = None
    routing = [name for name in order if layers[name] == "ROUTING"]
    cuts = [name for name in order if layers[name] == "CUT"]
    via_layers = {}
    for name, names in vias.items():
        names = list(dict.fromkeys(names))
        cut = [layer for layer in names if layers.get(layer) == "CUT"]
        metals = [layer for layer in names if layers.get(layer) == "ROUTING"]
        if len(cut) != 1 or len(metals) != 2:
            raise InputError(f"{path}: via {name} has layers {names}")
        via_layers[name] = (cut[0], metals[0], metals[1])
    if not routing or not via_layers:
        raise InputError(f"{path} has no routing layer or via")
    missing = [cut for cut in cuts if cut != "Cont" and cut not in cut_resistance]
    if missing:
        raise InputError(f"{path} gives no resistance for {', '.join(missing)}")
    return routing, cuts, via_layers, cut_resistance


# -----------------------------------------------------------------------------
# DEF: nets, their rules and routed wires
# -----------------------------------------------------------------------------

NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ROUTED", "FIXED", "COVER"}


def def_sections(path):
    units = None
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "NETS"):
                    current = words[0]
                    sections[current] = []
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current:
                current = None
                continue
            sections[current].append(line)
    if units is None:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    if "NETS" not in sections:
        raise InputError(f"{path} has no NETS section")
    if current is not None:
        raise InputError(f"{path} ends inside its {current} section")
    return units, sections


def statements(lines, path, section):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise InputError(f"{path}: {section} ends without ';' after {' '.join(words[:6])}")


def read_def(path, tech):
    routing, cuts, via_layers, _ = tech
    units, sections = def_sections(path)
    via_layers = dict(via_layers)
    for words in statements(sections.get("VIAS", []), path, "VIAS"):
        if words[0] != "-" or "LAYERS" not in words:
            raise InputError(f"{path}: unparsed via '{' '.join(words)}'")
        index = words.index("LAYERS")
        bottom, cut, top = words[index + 1:index + 4]
        via_layers[words[1]] = (cut, bottom, top)
    rules = {words[1] for words in statements(sections.get("NONDEFAULTRULES", []), path, "NONDEFAULTRULES")
             if words[0] == "-"}

    nets = {}
    for words in statements(sections["NETS"], path, "NETS"):
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"{path}: unparsed net '{' '.join(words[:8])}'")
        name = plain(words[1])
        net = {"rule": None, "use": None, "pins": 0, "length": Counter(), "vias": Counter(), "taper": 0.0,
               "patches": 0}
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise InputError(f"{path}: {name}: unparsed connection {words[index:index + 4]}")
            net["pins"] += 1
            index += 4
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in NET_OPTIONS:
                raise InputError(f"{path}: {name}: unparsed '{' '.join(words[index:index + 4])}'")
            option = words[index + 1]
            if option in ("ROUTED", "FIXED", "COVER"):
                index = read_wiring(words, index + 2, net, name, path, units, routing, via_layers)
                continue
            value = words[index + 2]
            if option == "NONDEFAULTRULE":
                if value not in rules:
                    raise InputError(f"{path}: {name} names the unknown rule {value}")
                net["rule"] = value
            elif option == "USE":
                net["use"] = value
            index += 3
        nets[name] = net
    return nets


def read_wiring(words, index, net, name, path, units, routing, via_layers):
    def coordinates(values, last):
        if "*" in values[:2] and last is None:
            raise InputError(f"{path}: {name}: '*' without a point before it")
        return tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))

    def point(at):
        if words[at] != "(":
            raise InputError(f"{path}: {name}: expected a point at '{' '.join(words[at:at + 5])}'")
        close = words.index(")", at)
        values = words[at + 1:close]
        if len(values) not in (2, 3):
            raise InputError(f"{path}: {name}: unparsed point {values}")
        return values, close + 1

    while True:
        layer = words[index]
        if layer not in routing:
            raise InputError(f"{path}: {name}: unknown routing layer {layer}")
        index += 1
        taper = False
        if words[index] == "TAPER":
            taper = True
            index += 1
        elif words[index] == "TAPERRULE":
            taper = True
            index += 2
        if words[index] == "STYLE":
            index += 2
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                values, index = point(index)
                x, y = coordinates(values, last)
                if last is not None:
                    length = (abs(x - last[0]) + abs(y - last[1])) / units
                    net["length"][layer] += length
                    if taper:
                        net["taper"] += length
                last = (x, y)
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise InputError(f"{path}: {name}: unparsed RECT {words[index:index + 7]}")
                net["patches"] += 1
                index += 7
            elif word == "VIRTUAL":
                values, index = point(index + 1)
                last = coordinates(values, last)
            elif word == "MASK":
                index += 2
            elif word in via_layers:
                cut, bottom, top = via_layers[word]
                if layer not in (bottom, top):
                    raise InputError(f"{path}: {name}: via {word} does not land on {layer}")
                net["vias"][cut] += 1
                layer = top if layer == bottom else bottom
                index += 1
            else:
                raise InputError(f"{path}: {name}: unparsed '{' '.join(words[index:index + 4])}'")
        if index >= len(words) or words[index] == "+":
            return index
        index += 1


# -----------------------------------------------------------------------------
# SPEF: total capacitance, resistors
# -----------------------------------------------------------------------------

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"FF": 1.0, "PF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = "header"
    net = None

    def resolve(token):
        if token.startswith("*"):
            key, _, rest = token.partition(":")
            if key not in names:
                raise InputError(f"{path}: {token} is not in the name map")
            token = names[key] + (":" + rest if rest else "")
        return plain(token)

    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if section == "header" and keyword in HEADER_KEYS:
                    if keyword == "*C_UNIT":
                        cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                    elif keyword == "*R_UNIT":
                        res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif keyword == "*NAME_MAP" and section == "header":
                    section = "names"
                elif keyword == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                elif section == "names" and keyword.startswith("*") and len(words) == 2 and keyword[1:].isdigit():
                    names[keyword] = words[1]
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif keyword == "*D_NET" and section in ("header", "names", "ports", "between"):
                    if len(words) != 3:
                        raise ValueError
                    net = {"name": resolve(words[1]), "total": float(words[2]), "ground": 0.0, "coupling": 0.0,
                           "resistors": [], "resistance": 0.0, "nodes": {}}
                    section = "net"
                elif section in ("net", "conn", "cap", "res") and keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword[1:].lower()
                elif section == "conn" and keyword in ("*P", "*I") and len(words) >= 3:
                    net["nodes"][resolve(words[1])] = words[2]
                elif section == "cap" and len(words) in (3, 4):
                    value = float(words[-1])
                    if len(words) == 3:
                        net["ground"] += value
                    else:
                        net["coupling"] += value
                elif section == "res" and len(words) == 4:
                    value = float(words[3])
                    net["resistance"] += value
                    net["resistors"].append((resolve(words[1]), resolve(words[2]), value))
                elif keyword == "*END" and section in ("net", "conn", "cap", "res"):
                    nets[net["name"]] = finish_net(net, cap_scale, res_scale, path)
                    net = None
                    section = "between"
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError):
                raise InputError(f"{path}:{number_of_line}: unparsed line '{line.rstrip()}'")
    if net is not None or section not in ("between",):
        raise InputError(f"{path} ends inside a net or before its first net (truncated)")
    return nets, cap_scale


# The header's total is the sum of the net's capacitors, coupling included
def finish_net(net, cap_scale, res_scale, path):
    if cap_scale is None or res_scale is None:
        raise InputError(f"{path} has no *C_UNIT or *R_UNIT before its nets")
    counted = net["ground"] + net["coupling"]
    if abs(counted - net["total"]) > 1e-3 * net["total"] + 1e-9:
        raise InputError(f"{path}: {net['name']} totals {net['total']} but its capacitors add to {counted}")
    return {"cap_ff": net["total"] * cap_scale, "coupling_ff": net["coupling"] * cap_scale,
            "res_ohm": net["resistance"] * res_scale, "nodes": net["nodes"],
            "resistors": [(a, b, value * res_scale) for a, b, value in net["resistors"]]}


# Resistance of the cheapest way between two nodes of a net
def path_resistance(spef_net, source, target):
    graph = defaultdict(list)
    for a, b, value in spef_net["resistors"]:
        graph[a].append((b, value))
        graph[b].append((a, value))
    if source not in graph or target not in graph:
        return None
    best = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        cost, node = heapq.heappop(queue)
        if node == target:
            return cost
        if cost > best.get(node, float("inf")):
            continue
        for other, value in graph[node]:
            if cost + value < best.get(other, float("inf")):
                best[other] = cost + value
                heapq.heappush(queue, (cost + value, other))
    return None


def spef_pin(pin):
    if pin.startswith("port:"):
        return pin[5:]
    instance, _, name = pin.rpartition("/")
    return f"{instance}:{name}"


# -----------------------------------------------------------------------------
# Nets side by side
# -----------------------------------------------------------------------------

def span_band(span):
    lower = [bound for bound in SPAN_BANDS if span >= bound][-1]
    index = SPAN_BANDS.index(lower)
    if index + 1 < len(SPAN_BANDS):
        return f"{lower:.0f}-{SPAN_BANDS[index + 1]:.0f}"
    return f">={lower:.0f}"


# Cell levels from the clock source, the port's net being level 0
def tree_depths(table):
    driven = defaultdict(list)
    for name, row in table.items():
        if row["driver_instance"] is not None:
            driven[row["driver_instance"]].append(name)
    depths = {}
    pending = [(name, 0) for name, row in table.items() if row["driver_instance"] is None]
    while pending:
        name, depth = pending.pop()
        if name in depths and depths[name] <= depth:
            continue
        depths[name] = depth
        for instance in table[name]["load_instances"]:
            pending += [(child, depth + 1) for child in driven.get(instance, [])]
    return depths


def check_spef_against_def(label, spef_nets, def_nets, table, unannotated, spef_path, def_path):
    strays = sorted(set(spef_nets) - set(def_nets))
    if strays:
        raise InputError(f"{label}: {len(strays)} nets of {spef_path} are not in {def_path}, such as {strays[0]}")
    unextracted = sorted(name for name, net in def_nets.items() if net["length"] and name not in spef_nets)
    if unextracted:
        raise InputError(f"{label}: {len(unextracted)} routed nets of {def_path} are not in {spef_path}, "
                         f"such as {unextracted[0]}")
    for name, row in table.items():
        if name not in def_nets:
            raise InputError(f"{label}: clock tree net {name} is not in the NETS section of {def_path}")
        if name not in spef_nets:
            raise InputError(f"{label}: clock tree net {name} has no parasitics in {spef_path}")
        if len(spef_nets[name]["nodes"]) != def_nets[name]["pins"]:
            raise InputError(f"{label}: clock tree net {name} has {def_nets[name]['pins']} pins in {def_path} "
                             f"and {len(spef_nets[name]['nodes'])} in {spef_path}")
        if row["driver"].removeprefix("port:") in unannotated:
            raise InputError(f"{label}: the timer left {name} without parasitics from {spef_path}")


def miss_reasons(row):
    reasons = []
    if row["driver_cell_stage"] != row["driver_cell_routed"]:
        reasons.append(f"driver {row['driver_cell_stage']} -> {row['driver_cell_routed']}")
    input_ratio = ratio(row["input_slew_same_ps"], row["input_slew_stage_ps"])
    if input_ratio is not None and abs(input_ratio - 1) > MISS:
        reasons.append(f"input slew x{input_ratio:.2f}")
    for key, label in (("c_ratio", "C"), ("r_ratio", "R"), ("r_path_ratio", "path R")):
        if row[key] is not None and abs(row[key] - 1) > MISS:
            reasons.append(f"{label} x{row[key]:.2f}")
    if row["fanout_stage"] != row["fanout_routed"]:
        reasons.append(f"fanout {row['fanout_stage']} -> {row['fanout_routed']}")
    if row["detour"] is not None:
        reasons.append(f"length {row['detour']:.2f}x span")
    if row["length_um"]:
        shares = sorted(row["length"].items(), key=lambda item: -item[1])
        reasons.append(" ".join(f"{layer} {length / row['length_um']:.0%}" for layer, length in shares
                                if length / row["length_um"] >= 0.05))
    reasons.append(f"{sum(row['vias'].values())} vias")
    return ", ".join(reasons)


def build_rows(stage, routed, same_cells, stage_spef, routed_spef, routed_def, stage_def, cut_resistance):
    depths = tree_depths(stage)
    rows = []
    for name in sorted(set(stage) & set(routed)):
        estimate = stage[name]
        final = routed[name]
        timed = same_cells[name] if same_cells else final
        wires = routed_def[name]
        length = sum(wires["length"].values())
        span = final["span_um"]
        row = {
            "net": name, "level": "leaf" if estimate["register_loads"] else "trunk", "depth": depths.get(name),
            "clocks": estimate["clocks"], "driver_cell_stage": estimate["driver_cell"],
            "driver_cell_routed": final["driver_cell"], "fanout_stage": estimate["loads"],
            "fanout_routed": final["loads"], "register_loads": estimate["register_loads"],
            "diodes": final["diodes"], "span_stage_um": estimate["span_um"], "span_routed_um": span,
            "band": span_band(estimate["span_um"]), "length_um": length, "length": wires["length"],
            "taper_um": wires["taper"], "vias": wires["vias"], "detour": ratio(length, span),
            "rule": wires["rule"] or "-", "rule_stage": stage_def[name]["rule"] or "-",
            "c_stage_ff": stage_spef[name]["cap_ff"], "c_routed_ff": routed_spef[name]["cap_ff"],
            "coupling_routed_ff": routed_spef[name]["coupling_ff"],
            "r_stage_ohm": stage_spef[name]["res_ohm"], "r_routed_ohm": routed_spef[name]["res_ohm"],
        }
        row["r_wire_routed_ohm"] = row["r_routed_ohm"] - sum(count * cut_resistance.get(cut, 0.0)
                                                             for cut, count in wires["vias"].items())
        row["c_ratio"] = ratio(row["c_routed_ff"], row["c_stage_ff"])
        row["r_ratio"] = ratio(row["r_routed_ohm"], row["r_stage_ohm"])
        driver_node = spef_pin(estimate["driver"])
        row["r_path_stage_ohm"] = path_resistance(stage_spef[name], driver_node, spef_pin(estimate["worst_load"]))
        row["r_path_routed_ohm"] = path_resistance(routed_spef[name], driver_node, spef_pin(timed["worst_load"]))
        row["r_path_ratio"] = ratio(row["r_path_routed_ohm"], row["r_path_stage_ohm"])
        for side, source in (("stage", estimate), ("routed", final), ("same", timed)):
            row[f"worst_load_{side}"] = source["worst_load"]
            row[f"input_slew_{side}_ps"] = source["input_slew_ps"]
            row[f"slew_{side}_ps"] = source["slew_ps"]
            row[f"cell_delay_{side}_ps"] = source["cell_delay_ps"]
            row[f"wire_delay_{side}_ps"] = source["wire_delay_ps"]
            cell = source["cell_delay_ps"] or 0.0
            row[f"delay_{side}_ps"] = None if source["wire_delay_ps"] is None else cell + source["wire_delay_ps"]
        row["slew_ratio"] = ratio(row["slew_same_ps"], row["slew_stage_ps"])
        row["delay_ratio"] = ratio(row["delay_same_ps"], row["delay_stage_ps"])
        row["miss"] = row["slew_ratio"] is not None and abs(row["slew_ratio"] - 1) > MISS
        row["reason"] = miss_reasons(row) if row["miss"] else "-"
        rows.append(row)
    return rows


# -----------------------------------------------------------------------------
# Net table
# -----------------------------------------------------------------------------

def write_table(path, rows, routing, cuts, inputs, only_stage, only_routed):
    fixed = ["net", "level", "depth", "clocks", "driver_cell_stage", "driver_cell_routed", "fanout_stage",
             "fanout_routed", "register_loads", "diodes", "span_stage_um", "span_routed_um", "band", "length_um",
             "detour"]
    layers = [f"{layer}_um" for layer in routing]
    vias = [f"{cut}_vias" for cut in cuts]
    rest = ["taper_um", "rule", "rule_stage", "c_stage_ff", "c_routed_ff", "coupling_routed_ff", "c_ratio",
            "r_stage_ohm", "r_routed_ohm", "r_wire_routed_ohm", "r_ratio", "r_path_stage_ohm", "r_path_routed_ohm",
            "r_path_ratio"]
    timing = []
    for side in ("stage", "routed", "same"):
        timing += [f"worst_load_{side}", f"input_slew_{side}_ps", f"slew_{side}_ps", f"cell_delay_{side}_ps",
                   f"wire_delay_{side}_ps", f"delay_{side}_ps"]
    tail = ["slew_ratio", "delay_ratio", "miss", "reason"]
    columns = fixed + layers + vias + rest + timing + tail
    with open(path, "w") as handle:
        handle.write(f"# written by scripts/tree_estimate.py from {inputs}\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            values = [row[key] for key in fixed]
            values += [row["length"].get(layer, 0.0) for layer in routing]
            values += [row["vias"].get(cut, 0) for cut in cuts]
            values += [row[key] for key in rest + timing + tail]
            cells = []
            for value in values:
                if isinstance(value, bool):
                    cells.append("yes" if value else "no")
                elif isinstance(value, float):
                    cells.append(number(value, 4 if abs(value) < 10 else 2))
                else:
                    cells.append("-" if value is None else str(value))
            handle.write("\t".join(cells) + "\n")

        # Nets of one layout only, with that layout in the level column
        for names, where in ((only_stage, "stage_only"), (only_routed, "routed_only")):
            for name in names:
                handle.write(f"{name}\t{where}" + "\t-" * (len(columns) - 2) + "\n")


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def spread(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "-"
    low = values[round(0.1 * (len(values) - 1))]
    high = values[round(0.9 * (len(values) - 1))]
    return f"{statistics.median(values):.3f} ({low:.2f}-{high:.2f})"


def ratio_table(lines, title, groups, nominal):
    lines.append(f"{title:<12s} {'nets':>5s}  {'C':<18s} {'C nominal':<18s} {'R':<18s} {'path R':<18s} "
                 f"{'slew':<18s} {'delay':<18s}")
    for label, members in groups:
        if not members:
            continue
        lines.append(f"{label:<12s} {len(members):5d}  "
                     f"{spread(row['c_ratio'] for row in members):<18s} "
                     f"{spread(row['c_ratio'] / nominal for row in members if row['c_ratio']):<18s} "
                     f"{spread(row['r_ratio'] for row in members):<18s} "
                     f"{spread(row['r_path_ratio'] for row in members):<18s} "
                     f"{spread(row['slew_ratio'] for row in members):<18s} "
                     f"{spread(row['delay_ratio'] for row in members):<18s}")


def per_micron(rows, key, length_key):
    total = sum(row[length_key] for row in rows)
    if not total:
        return None, None
    pooled = sum(row[key] for row in rows) / total
    single = statistics.median(row[key] / row[length_key] for row in rows if row[length_key])
    return pooled, single


def slew_limit(sdc_file):
    found = re.findall(r"^\s*set_max_transition\s+([0-9.]+)\s+-clock_path", Path(sdc_file).read_text(), re.M)
    return float(found[0]) if found else None


def write_summary(path, rows, inputs, scales, only_stage, only_routed, resized, limit, tech):
    routing, cuts = tech[:2]
    nominal = scales[1] / scales[0]
    trunk = [row for row in rows if row["level"] == "trunk"]
    leaf = [row for row in rows if row["level"] == "leaf"]
    lines = [f"# written by scripts/tree_estimate.py from {inputs}", ""]

    lines.append("Nets")
    lines.append(f"  {len(rows)} clock tree nets in both layouts ({len(trunk)} trunk, {len(leaf)} leaf), "
                 f"{len(only_stage)} in the stage's only, {len(only_routed)} in the routed layout's only.")
    for name in only_stage[:LISTED]:
        lines.append(f"  stage only: {name}")
    for name in only_routed[:LISTED]:
        lines.append(f"  routed only: {name}")
    for instance, (before, after) in sorted(resized.items()):
        lines.append(f"  {instance} is {before} at the stage and {after} in the routed layout; the routed wires are "
                     f"timed again behind {before} for the ratios.")
    lines.append(f"  Capacitance unit of the stage SPEF {scales[0]:g} fF, of the routed SPEF {scales[1]:g} fF; "
                 f"'C nominal' takes the ratio {nominal:.3f} out.")
    lines.append("")

    lines.append("Ratios routed over estimated, median (10th-90th percentile), by level")
    ratio_table(lines, "level", [("trunk", trunk), ("leaf", leaf), ("all", rows)], nominal)
    lines.append("")
    lines.append("Ratios by span band (um, half perimeter at the stage)")
    bands = sorted({row["band"] for row in rows}, key=lambda band: float(band.lstrip(">=").split("-")[0]))
    ratio_table(lines, "band", [(band, [row for row in rows if row["band"] == band]) for band in bands], nominal)
    lines.append("")

    lines.append("Worst slew at a load pin, ps")
    if limit is not None:
        lines.append(f"  clock path limit of the SDC {limit * 1e3:.0f} ps")
    for label, members in (("trunk", trunk), ("leaf", leaf), ("all", rows)):
        if not members:
            continue
        for side, text in (("stage", "stage estimate"), ("routed", "routed"), ("same", "routed, stage cells")):
            worst = max(members, key=lambda row: row[f"slew_{side}_ps"])
            lines.append(f"  {label:<6s} {text:<20s} {worst[f'slew_{side}_ps']:7.1f}  {worst[f'worst_load_{side}']} "
                         f"({worst['net']})")
    if limit is not None:
        over = {side: sum(row[f"slew_{side}_ps"] > limit * 1e3 for row in rows) for side in ("stage", "routed", "same")}
        lines.append(f"  nets over the limit: stage {over['stage']}, routed {over['routed']}, "
                     f"routed with stage cells {over['same']}")
    lines.append("")

    missed = sorted((row for row in rows if row["miss"]), key=lambda row: -abs(row["slew_ratio"] - 1))
    lines.append(f"Nets whose routed slew misses the estimate by more than {MISS:.0%}")
    counts = Counter((row["level"], "higher" if row["slew_ratio"] > 1 else "lower") for row in missed)
    lines.append(f"  {len(missed)} nets: " + ", ".join(f"{count} {level} {way}"
                                                     for (level, way), count in sorted(counts.items())))
    lines.append(f"  {'net':<28s} {'level':<5s} {'span':>6s} {'length':>7s} {'stage':>6s} {'routed':>6s}  why")
    for row in missed[:LISTED]:
        lines.append(f"  {row['net']:<28s} {row['level']:<5s} {row['span_routed_um']:6.0f} {row['length_um']:7.0f} "
                     f"{row['slew_stage_ps']:6.1f} {row['slew_same_ps']:6.1f}  {row['reason']}")
    if len(missed) > LISTED:
        lines.append(f"  {len(missed) - LISTED} more in the net table (column miss)")
    lines.append("")

    lines.append("Trunk wires per um, pooled over the trunk nets (median of the nets)")
    for label, members in (("every trunk net", trunk),
                           ("trunk nets over 200 um span", [row for row in trunk if row["span_stage_um"] >= 200]),
                           ("trunk nets over 800 um span", [row for row in trunk if row["span_stage_um"] >= 800])):
        if not members:
            continue
        lines.append(f"  {label} ({len(members)} nets, {sum(row['length_um'] for row in members):.0f} um routed, "
                     f"{sum(row['span_routed_um'] for row in members):.0f} um span)")
        for row in members:
            row["c_nominal_ff"] = row["c_routed_ff"] / nominal
        for key, text, unit in (("c_stage_ff", "C estimate", "fF"), ("c_routed_ff", "C extracted", "fF"),
                                ("c_nominal_ff", "C nominal", "fF"), ("r_stage_ohm", "R estimate", "ohm"),
                                ("r_routed_ohm", "R extracted", "ohm"), ("r_wire_routed_ohm", "R wires", "ohm")):
            by_length = per_micron(members, key, "length_um")
            by_span = per_micron(members, key, "span_routed_um")
            lines.append(f"    {text:<12s} {number(by_length[0], 4)} ({number(by_length[1], 4)}) {unit}/um routed   "
                         f"{number(by_span[0], 4)} ({number(by_span[1], 4)}) {unit}/um span")
        pooled = ratio(sum(row["length_um"] for row in members), sum(row["span_routed_um"] for row in members))
        detours = [row["detour"] for row in members if row["detour"]]
        lines.append(f"    routed length over span {number(pooled)} pooled, "
                     f"{number(statistics.median(detours) if detours else None)} median")
    lines.append("")

    lines.append("Layers of the routed nets, share of length, and vias per 100 um")
    groups = [("trunk", trunk), ("trunk >= 200 um", [row for row in trunk if row["span_stage_um"] >= 200]),
              ("trunk >= 800 um", [row for row in trunk if row["span_stage_um"] >= 800]),
              ("with a rule", [row for row in rows if row["rule"] != "-"]), ("leaf", leaf)]
    for label, members in groups:
        total = sum(row["length_um"] for row in members)
        if not total:
            continue
        shares = ", ".join(f"{layer} {sum(row['length'].get(layer, 0) for row in members) / total:.1%}"
                           for layer in routing if any(row["length"].get(layer) for row in members))
        vias = ", ".join(f"{cut} {sum(row['vias'].get(cut, 0) for row in members) / total * 100:.1f}"
                         for cut in cuts if any(row["vias"].get(cut) for row in members))
        ruled = [row for row in members if row["rule"] != "-"]
        lines.append(f"  {label:<16s} {len(members):4d} nets {total:7.0f} um: {shares}")
        lines.append(f"  {'':<16s} vias {vias}; {len(ruled)} nets with a non-default rule, "
                     f"{sum(row['taper_um'] for row in members):.0f} um written as taper")
    lines.append("")

    longest = sorted((row for row in trunk if row["span_stage_um"] >= 800), key=lambda row: -row["span_stage_um"])
    if longest:
        lines.append("Trunk nets over 800 um span")
        lines.append(f"  {'net':<24s} {'driver':<14s} {'span':>5s} {'length':>6s} {'C est':>6s} {'C ext':>6s} "
                     f"{'R est':>6s} {'R ext':>6s} {'slew est':>8s} {'slew ext':>8s}  layers")
        for row in longest:
            layers = " ".join(f"{layer.replace('Metal', 'M')}:{row['length'][layer]:.0f}"
                              for layer in routing if row["length"].get(layer, 0) >= 1)
            lines.append(f"  {row['net']:<24s} {row['driver_cell_stage'].removeprefix('sg13g2_'):<14s} "
                         f"{row['span_stage_um']:5.0f} {row['length_um']:6.0f} {row['c_stage_ff']:6.1f} "
                         f"{row['c_routed_ff']:6.1f} {row['r_stage_ohm']:6.0f} {row['r_routed_ohm']:6.0f} "
                         f"{row['slew_stage_ps']:8.1f} {row['slew_same_ps']:8.1f}  {layers}")
        lines.append("")
    lines.append("C is the net's total capacitance in its SPEF, coupling included. R is the sum of every resistor of "
                 "the net, vias included, a sum over its branches; path R runs from the driver to the worst load. "
                 "Slew is the larger of rise and fall at the load with the largest slew. Delay is the driving cell's "
                 "late arc delay from its clocked input plus the wire's to that load, before the SDC's derates; behind "
                 "a port it is the SDC's driving cell and the wire together. Ratios take the routed wires timed behind "
                 "the stage's cells. Lengths are centrelines between the routed DEF's points. 'R wires' is the "
                 "extracted R less the vias at the cut resistance of the technology LEF. 'C nominal' is the "
                 "extracted C without the routed SPEF's capacitance unit scale.")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_def", help="DEF of the clock tree stage, 7_cts.def")
    parser.add_argument("stage_spef", help="its estimate at the slow corner, 7_cts_func_slow.spef")
    parser.add_argument("routed_def", help="routed DEF, 10_final.def")
    parser.add_argument("routed_spef", help="sign-off extraction at the slow corner")
    parser.add_argument("sdc", help="constraints of the mode, func.sdc")
    parser.add_argument("out", help="folder of the net table and summary")
    parser.add_argument("--threads", type=int, default=4, choices=[2, 3, 4])
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in ("table.tsv", "summary.txt"):
        (out_dir / name).unlink(missing_ok=True)

    try:
        paths = [Path(path).resolve() for path in (args.stage_def, args.stage_spef, args.routed_def,
                                                    args.routed_spef, args.sdc)]
        if "PDK_ROOT" not in os.environ:
            raise InputError("PDK_ROOT is not set")
        tech_lef = Path(os.environ["PDK_ROOT"]) / TECH_LEF
        for path in paths + [tech_lef]:
            if not path.is_file():
                raise InputError(f"{path} is missing")
        stage_def, stage_spef, routed_def, routed_spef, sdc = paths
        named = [relative(path) for path in (args.stage_def, args.stage_spef, args.routed_def, args.routed_spef,
                                             args.sdc)]
        inputs = f"{', '.join(named[:-1])} and {named[-1]}"

        # Timing sessions beside the file parsing
        with ThreadPoolExecutor(max_workers=args.threads - 1) as pool:
            stage_job = pool.submit(run_session, "stage", stage_def, stage_spef, sdc, out_dir, 1)
            routed_job = pool.submit(run_session, "routed", routed_def, routed_spef, sdc, out_dir, 1)
            tech = read_tech(tech_lef)
            stage_nets = read_def(stage_def, tech)
            routed_nets = read_def(routed_def, tech)
            stage_parasitics, stage_scale = read_spef(stage_spef)
            routed_parasitics, routed_scale = read_spef(routed_spef)
            stage, stage_unannotated = stage_job.result()
            routed, routed_unannotated = routed_job.result()

        check_spef_against_def("stage", stage_parasitics, stage_nets, stage, stage_unannotated, stage_spef, stage_def)
        check_spef_against_def("routed", routed_parasitics, routed_nets, routed, routed_unannotated, routed_spef,
                               routed_def)

        # Drivers resized after the stage
        resized = {}
        for name in set(stage) & set(routed):
            before, after = stage[name]["driver_cell"], routed[name]["driver_cell"]
            if before != after and stage[name]["driver_instance"] == routed[name]["driver_instance"]:
                resized[stage[name]["driver_instance"]] = (before, after)
        same_cells = None
        if resized:
            same_cells, _ = run_session("routed_stage_cells", routed_def, routed_spef, sdc, out_dir, 2,
                                        swaps={instance: cells[0] for instance, cells in resized.items()})

        only_stage = sorted(set(stage) - set(routed))
        only_routed = sorted(set(routed) - set(stage))
        rows = build_rows(stage, routed, same_cells, stage_parasitics, routed_parasitics, routed_nets, stage_nets,
                          tech[3])
        if not rows:
            raise InputError("no clock tree net is in both layouts")
        write_table(out_dir / "table.tsv", rows, tech[0], tech[1], inputs, only_stage, only_routed)
        lines = write_summary(out_dir / "summary.txt", rows, inputs, (stage_scale, routed_scale), only_stage,
                              only_routed, resized, slew_limit(sdc), tech)
    except InputError as error:
        print(f"tree_estimate: FAIL, {error}")
        return 2

    print("\n".join(lines[2:]))
    print(f"tree_estimate: {len(rows)} nets compared, see {out_dir / 'table.tsv'} and {out_dir / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
