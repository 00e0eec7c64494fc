#!/usr/bin/env python3
# =============================================================================
# enable_groups.py : load enable groups, widths and load shares
# =============================================================================

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = ["u_writer", "u_search", "u_sched", "u_lane[0]", "u_lane[1]", "u_reader",
         "u_ring", "u_regs", "u_bank", "u_clkrst"]
WIDTH_CLASSES = [("1", 1, 1), ("2", 2, 2), ("3", 3, 3), ("4-7", 4, 7), ("8-15", 8, 15), ("16+", 16, None)]

FLOP = re.compile(r"sg13g2_s?df\w*$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_buf_\d+$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(")
SEPARATOR = re.compile(r"\s*(,|$)")

# Enable suffixes that synthesis gives a register's instance name
WITH_ENABLE = re.compile(r"\$_S?DFFE_\w+_$")

GATE_HEADER = ["gate", "unit", "kind", "nested", "parent", "clock", "enable", "width", "macros",
               "gates_behind", "loads", "cycles", "workload_cycles", "load_share"]
ENABLE_HEADER = ["enable", "unit", "kind", "nested", "parent", "clock", "gates", "width", "macros",
                 "loads", "cycles", "workload_cycles", "load_share"]


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain(name):
    return name.strip().lstrip("\\")


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


def split_pins(body, where):
    pins = {}
    position = 0
    body = body.strip()
    while position < len(body):
        match = CONNECTION.match(body, position)
        if not match:
            raise InputError(f"{where}: cannot read the connection at '{body[position:position + 40]}'")
        depth = 1
        index = match.end()
        while depth and index < len(body):
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        if depth:
            raise InputError(f"{where}: unbalanced parentheses")
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
        position = SEPARATOR.match(body, position).end()
    return pins


def read_netlist(path, top):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"netlist {path} is missing")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise InputError(f"{path}: no module {top}")
    line_offset = text[:match.start(2)].count("\n") + 1

    inputs = set()
    cells = {}
    line = line_offset
    for statement in match.group(2).split(";"):
        start_line = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        if keyword == "input":
            declared = re.sub(r"^input\s+(\[[^\]]*\]\s*)?", "", statement)
            inputs.update(plain(name) for name in declared.split(","))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise InputError(f"{path}:{start_line}: cannot read the statement '{statement[:60]}'")
        kind, name, pins = instance.groups()
        name = plain(name)
        if name in cells:
            raise InputError(f"{path}:{start_line}: instance {name} appears twice")
        cells[name] = Cell(kind, name, split_pins(pins, f"{path}:{start_line}"))
    if not cells:
        raise InputError(f"{path}: module {top} holds no instance")
    return inputs, cells


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("u_lane["):
        return head
    base = head.split("[")[0]
    return base if base in UNITS else "other"


# -----------------------------------------------------------------------------
# Clock tree: the gate or port in front of every clock pin
# -----------------------------------------------------------------------------

class ClockTree:
    def __init__(self, inputs, cells):
        self.inputs = inputs
        self.driver = {}
        for cell in cells.values():
            if CLOCK_GATE.match(cell.kind) and "GCLK" in cell.pins:
                self.driver[plain(cell.pins["GCLK"])] = cell
            elif (CLOCK_BUFFER.match(cell.kind) or CLOCK_MUX.match(cell.kind)) and "X" in cell.pins:
                self.driver[plain(cell.pins["X"])] = cell

    def source(self, net, where):
        """Returns the clock gate or the clock port that drives net."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return "port", net
            cell = self.driver.get(net)
            if cell is None:
                raise InputError(f"the clock of {where} ({net}) has no gate, buffer or port in front")
            if CLOCK_GATE.match(cell.kind):
                return "gate", cell.name
            # In function mode test_mode is 0, so a clock mux passes A0
            pin = "A0" if CLOCK_MUX.match(cell.kind) else "A"
            if pin not in cell.pins:
                raise InputError(f"{cell.name} in the clock of {where} has no {pin} connection")
            net = plain(cell.pins[pin])
        raise InputError(f"the clock of {where} runs in a loop")


def build_groups(inputs, cells):
    tree = ClockTree(inputs, cells)
    gates = {name: cell for name, cell in cells.items() if CLOCK_GATE.match(cell.kind)}
    if not gates:
        raise InputError("the netlist holds no clock gate")

    groups = {}
    for name, cell in gates.items():
        for pin in ("CLK", "GATE", "GCLK"):
            if pin not in cell.pins:
                raise InputError(f"clock gate {name} has no {pin} connection")
        kind, source = tree.source(plain(cell.pins["CLK"]), name)
        groups[name] = {"gate": name, "kind": "inferred" if name.startswith("clockgate$") else "instantiated",
                        "parent": source if kind == "gate" else "", "enable": plain(cell.pins["GATE"]),
                        "flops": [], "macros": [], "gates": 0}
    for group in groups.values():
        if group["parent"]:
            groups[group["parent"]]["gates"] += 1

    flops = {}
    for name, cell in cells.items():
        if FLOP.match(cell.kind) or MACRO.match(cell.kind):
            pin = "CLK" if FLOP.match(cell.kind) else "A_CLK"
            if pin not in cell.pins:
                raise InputError(f"{name} has no {pin} connection")
            kind, source = tree.source(plain(cell.pins[pin]), name)
            if FLOP.match(cell.kind):
                flops[name] = (kind, source)
            if kind == "gate":
                groups[source]["flops" if FLOP.match(cell.kind) else "macros"].append(name)
    if not flops:
        raise InputError("the netlist holds no flip-flop")

    for group in groups.values():
        root = group
        while root["parent"]:
            root = groups[root["parent"]]
        group["clock"] = tree.source(plain(cells[root["gate"]].pins["CLK"]), root["gate"])[1]
        group["root"] = root["gate"]
        members = group["flops"] or group["macros"]
        if group["kind"] == "instantiated" or not members:
            members = [group["gate"]]
        units = sorted({unit_of(name) for name in members})
        if len(units) != 1:
            raise InputError(f"clock gate {group['gate']} drives registers of several units: {units}")
        group["unit"] = units[0]
    return groups, flops


# -----------------------------------------------------------------------------
# Load counts of the simulation
# -----------------------------------------------------------------------------

COUNT_LINE = re.compile(r"ENABLE_COUNT (\S+) loads (\d+) cycles (\d+) unknown (\d+) pulses (\d+)$")


def read_counts(path, scope, groups):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"simulation log {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines:
        raise InputError(f"{path}: the bench did not pass, so its counts are not used")
    window = [line for line in lines if line.startswith("ENABLE_WINDOW ")]
    if len(window) != 1 or not window[0].endswith(" open 1"):
        raise InputError(f"{path}: the counting window never opened")

    counts = {}
    prefix = scope + "."
    for number, line in enumerate(lines, 1):
        if not line.startswith("ENABLE_COUNT"):
            continue
        match = COUNT_LINE.match(line)
        if not match or not match.group(1).startswith(prefix) or not match.group(1).endswith(".count"):
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
        gate = match.group(1)[len(prefix):-len(".count")]
        loads, cycles, unknown, pulses = map(int, match.groups()[1:])
        if gate in counts:
            raise InputError(f"{path}:{number}: {gate} is counted twice")
        if gate not in groups:
            raise InputError(f"{path}:{number}: {gate} is no clock gate of the netlist")
        if unknown:
            raise InputError(f"{path}:{number}: {gate} had an unknown enable at {unknown} edges")
        if pulses != loads or loads > cycles:
            raise InputError(f"{path}:{number}: {gate} has {loads} loads, {pulses} clock pulses, {cycles} cycles")
        counts[gate] = (loads, cycles)

    missing = sorted(set(groups) - set(counts))
    if missing:
        raise InputError(f"{path}: no count for {len(missing)} of {len(groups)} clock gates, such as {missing[0]}")

    # A nested gate sees a clock edge exactly when its parent passes one
    for name, group in groups.items():
        group["loads"], group["cycles"] = counts[name]
        if group["parent"] and group["cycles"] != counts[group["parent"]][0]:
            raise InputError(f"{name}: {group['cycles']} clock edges, but its parent {group['parent']} "
                             f"passed {counts[group['parent']][0]}")
    for group in groups.values():
        group["workload_cycles"] = groups[group["root"]]["cycles"]
        if not group["workload_cycles"]:
            raise InputError(f"{group['gate']}: its clock {group['clock']} never rose in the window")
        group["share"] = group["loads"] / group["workload_cycles"]
    summary = [line for line in lines if line.startswith("SUMMARY ")]
    return (summary[-1] if summary else "no SUMMARY line"), window[0]


# -----------------------------------------------------------------------------
# Load enables: gates on one clock that share their enable net
# -----------------------------------------------------------------------------

def build_enables(groups):
    enables = {}
    for group in groups.values():
        key = (group["parent"] or group["clock"], group["enable"], group["kind"])
        entry = enables.setdefault(key, {"enable": group["enable"], "kind": group["kind"],
                                         "parent": group["parent"], "clock": group["clock"], "gates": [],
                                         "flops": [], "macros": [], "units": set(), "loads": group["loads"],
                                         "cycles": group["cycles"], "workload_cycles": group["workload_cycles"]})
        if entry["loads"] != group["loads"] or entry["cycles"] != group["cycles"]:
            raise InputError(f"gates {entry['gates'][0]} and {group['gate']} share the enable {group['enable']} "
                             f"but differ in their counts")
        entry["gates"].append(group["gate"])
        entry["flops"] += group["flops"]
        entry["macros"] += group["macros"]
        entry["units"].add(group["unit"])
    for entry in enables.values():
        if len(entry["units"]) != 1:
            raise InputError(f"the enable {entry['enable']} serves several units: {sorted(entry['units'])}")
        entry["unit"] = entry["units"].pop()
        entry["share"] = entry["loads"] / entry["workload_cycles"]
    return enables


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def bits_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(item) for item in expression.strip("{}").split(",") if item.strip()]
    return [plain(expression)]


def ungated_flops(cells, flops, main_clock):
    """Ungated flip-flops with the reason that the netlist shows."""
    driver = {}
    for cell in cells.values():
        for pin, expression in cell.pins.items():
            if pin in OUTPUT_PINS:
                for net in bits_of(expression):
                    driver[net] = cell

    rows = []
    for name, (kind, source) in sorted(flops.items()):
        if kind == "gate":
            continue
        if "D" not in cells[name].pins:
            raise InputError(f"flip-flop {name} has no D connection")
        if source != main_clock:
            reason = "other clock"
        elif WITH_ENABLE.search(name):
            reason = "enable in logic"
        else:
            reason = "loads every cycle"
            queue = [plain(cells[name].pins["D"])]
            seen = set(queue)
            while queue:
                cell = driver.get(queue.pop())
                if cell is None or cell.kind == "sg13g2_slgcp_1" or MACRO.match(cell.kind):
                    continue
                if FLOP.match(cell.kind):
                    if cell.name == name:
                        reason = "own feedback"
                        break
                    continue
                for pin, expression in cell.pins.items():
                    if pin not in OUTPUT_PINS:
                        for net in bits_of(expression):
                            if net not in seen:
                                seen.add(net)
                                queue.append(net)
        rows.append([name, unit_of(name), source, reason])
    return rows


UNGATED_REASONS = ["other clock", "enable in logic", "own feedback", "loads every cycle"]


def unit_rows(groups, flops, ungated):
    units = defaultdict(Counter)
    for name, (kind, source) in flops.items():
        unit = units[unit_of(name)]
        unit["flops"] += 1
        if kind == "gate":
            group = groups[source]
            unit[group["kind"]] += 1
            if group["kind"] == "inferred" and group["parent"]:
                unit["nested"] += 1
    for name, unit, source, reason in ungated:
        units[unit]["ungated"] += 1
        units[unit][reason] += 1
    order = [unit for unit in UNITS + ["other"] if unit in units]
    header = ["unit", "flops", "instantiated", "inferred", "inferred_nested", "ungated",
              "other_clock", "enable_in_logic", "own_feedback", "every_cycle"]
    keys = ["flops", "instantiated", "inferred", "nested", "ungated"] + UNGATED_REASONS
    rows = [[unit] + [units[unit][key] for key in keys] for unit in order]
    rows.append(["total"] + [sum(units[unit][key] for unit in order) for key in keys])
    return header, rows


def class_rows(groups, unit=None):
    rows = []
    for label, low, high in WIDTH_CLASSES:
        members = [group for group in groups.values()
                   if group["kind"] == "inferred" and (unit is None or group["unit"] == unit)
                   and low <= len(group["flops"]) and (high is None or len(group["flops"]) <= high)]
        if not members and unit is not None:
            continue
        shares = [group["share"] for group in members]
        bits = sum(len(group["flops"]) for group in members)
        weighted = sum(group["share"] * len(group["flops"]) for group in members) / bits if bits else 0.0
        rows.append(([unit] if unit else []) + [label, len(members), bits,
                     f"{100 * statistics.mean(shares):.3f}" if shares else "-",
                     f"{100 * statistics.median(shares):.3f}" if shares else "-",
                     f"{100 * weighted:.3f}" if bits else "-"])
    return rows


def format_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def gate_order(group):
    number = re.search(r"\$_(\d+)$", group["gate"])
    return (group["kind"] != "instantiated", UNITS.index(group["unit"]) if group["unit"] in UNITS else 99,
            int(number.group(1)) if number else 0, group["gate"])


def gate_rows(groups):
    rows = []
    for group in sorted(groups.values(), key=gate_order):
        rows.append([group["gate"], group["unit"], group["kind"], "yes" if group["parent"] else "no",
                     group["parent"], group["clock"], group["enable"], len(group["flops"]),
                     len(group["macros"]), group["gates"], group["loads"], group["cycles"],
                     group["workload_cycles"], f"{group['share']:.6f}"])
    return rows


def enable_rows(enables, groups):
    rows = []
    for entry in sorted(enables.values(), key=lambda entry: gate_order(groups[entry["gates"][0]])):
        rows.append([entry["enable"], entry["unit"], entry["kind"], "yes" if entry["parent"] else "no",
                     entry["parent"], entry["clock"], len(entry["gates"]), len(entry["flops"]),
                     len(entry["macros"]), entry["loads"], entry["cycles"], entry["workload_cycles"],
                     f"{entry['share']:.6f}"])
    return rows


def write_csv(path, source, header, rows):
    with open(path, "w", newline="") as handle:
        handle.write(f"# {source}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--counts", required=True, help="log of the workload run with the ENABLE_COUNT lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="sfdec")
    parser.add_argument("--clock", default="clk", help="clock port of the gated registers")
    parser.add_argument("--scope", default="sfdec_tb.dut", help="path of the design in the counts")
    args = parser.parse_args()

    try:
        inputs, cells = read_netlist(args.netlist, args.top)
        groups, flops = build_groups(inputs, cells)
        summary_line, window_line = read_counts(args.counts, args.scope, groups)
        enables = build_enables(groups)
        if args.clock not in inputs:
            raise InputError(f"{args.netlist}: no input port {args.clock}")
        ungated = ungated_flops(cells, flops, args.clock)
    except InputError as error:
        print(f"enable_groups: FAIL: {error}", file=sys.stderr)
        return 2

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"generated by scripts/enable_groups.py from {args.netlist} and {args.counts}"
    write_csv(out / "gates.csv", source, GATE_HEADER, gate_rows(groups))
    write_csv(out / "enables.csv", source, ENABLE_HEADER, enable_rows(enables, groups))
    write_csv(out / "ungated.csv", source, ["flop", "unit", "clock", "reason"], ungated)
    unit_header, units = unit_rows(groups, flops, ungated)
    class_header = ["width", "groups", "bits", "mean_share_%", "median_share_%", "bit_weighted_share_%"]
    kinds = Counter((group["kind"], bool(group["parent"])) for group in groups.values())
    inferred = [entry for entry in enables.values() if entry["kind"] == "inferred"]
    text = [f"# {source}", f"# {summary_line}", f"# {window_line}", "",
            f"Clock gates: {kinds[('instantiated', False)] + kinds[('instantiated', True)]} instantiated, "
            f"{kinds[('inferred', False)]} inferred on a clock port and {kinds[('inferred', True)]} inferred "
            f"behind another gate, for {len(inferred)} inferred load enables", "",
            "Flip-flops by unit and clock gate", "",
            format_table(unit_header, units), "",
            "Inferred load enables by width (load share = loads / rising edges of the root clock)", "",
            format_table(class_header, class_rows(enables)), "",
            "Inferred clock gates by width", "",
            format_table(class_header, class_rows(groups)), "",
            "Inferred load enables by unit and width", "",
            format_table(["unit"] + class_header,
                         [row for unit in UNITS + ["other"] for row in class_rows(enables, unit)]), ""]
    (out / "summary.txt").write_text("\n".join(text))
    print("\n".join(text))
    print(f"enable_groups: {len(groups)} clock gates, {len(enables)} load enables, {len(flops)} flip-flops, "
          f"written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
