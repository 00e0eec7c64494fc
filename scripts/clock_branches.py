#!/usr/bin/env python3
# =============================================================================
# clock_branches.py : clock network power by branch and gate size
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_margins import file_digest  # noqa: E402
from power_units import (CLOCK_PORTS, ROUNDING_MW, ClockNetwork, Layout, PowerError,  # noqa: E402
                         format_table, read_cell_kinds, read_instances, spare_prefix, split, write_csv)
from relative_paths import relative  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

CLK_PERIOD_NS = 8.70
GATE_CELL = "sg13g2_slgcp_1"
RING_MUX = "u_clkrst.u_ring_clk_mux.u_cell"

# Functional mode sets test_mode low, so the mux passes ring_clk on A0
RING_MUX_INPUT = "A0"

# The clock gate wrapper's cell; inferred gates are named clockgate$_N
RTL_GATE = re.compile(r"clkgate\.u_cell$")
UNIT_GATE = re.compile(r"^(.*)\.u_unit_clkgate\.u_cell$")
FREE_BUFFER = "clkbuf_top_free"
SIZE_BINS = [(1, 2), (3, 4), (5, 6), (7, 8), (9, 16), (17, 32), (33, None)]
BUFFER_CELLS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]

TRUNK = "trunk"
UNGATED = "ungated registers on the trunk"
RING = "ring domain"
OFF_NETWORK = "registers off the clock network"
TOP = "top of the tree"
FREE = "free registers and their tree"
OUTSIDE = "gates outside the unit gates"


def bin_label(bits):
    for low, high in SIZE_BINS:
        if bits >= low and (high is None or bits <= high):
            return f">{low - 1}" if high is None else f"{low}-{high}"
    return "0"


def rtl_gate_title(name):
    return "RTL gate " + re.sub(r"\[\d+\]", "[*]", name).removesuffix(".u_cell")


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

class ClockTree:
    """Parent of every clock network cell and clock pin, and the branch it belongs to."""

    def __init__(self, layout, kinds, network):
        self.layout = layout
        self.network = network
        cells = layout.cells

        driver = {}
        for instance in network.cells:
            for output in kinds[cells[instance]].outputs:
                net = layout.pin_net.get((instance, output))
                if net is not None:
                    driver[net] = instance
        for port in CLOCK_PORTS:
            for net, pins in layout.nets.items():
                if ("PIN", port) in pins:
                    driver[net] = port

        # Parent through the clock input pin
        self.parent = {}
        for instance in list(network.cells) + list(network.sinks):
            cell = cells[instance]
            kind = kinds[cell]
            if instance in network.sinks:
                pins = sorted(kind.clock_pins)
            elif kind.clock_gate:
                pins = sorted(kind.clock_pins)
            elif cell.startswith("sg13g2_mux2"):
                pins = [RING_MUX_INPUT]
            elif cell.startswith(("sg13g2_buf", "sg13g2_inv")):
                pins = ["A"]
            else:
                raise PowerError(f"clock network cell {instance} is a {cell}, neither buffer, gate nor mux")
            parents = [driver[layout.pin_net[(instance, pin)]] for pin in pins
                       if layout.pin_net.get((instance, pin)) in driver]
            if len(parents) != 1:
                raise PowerError(f"{instance} ({cell}) has {len(parents)} clock inputs on the network, not one")
            self.parent[instance] = parents[0]

        if RING_MUX not in network.cells:
            raise PowerError(f"the test clock mux {RING_MUX} is not on the clock network")
        if self.root(RING_MUX) != "ring_clk":
            raise PowerError(f"the test clock mux's input {RING_MUX_INPUT} does not come from ring_clk")

        self.gates = {name for name, cell in cells.items() if cell == GATE_CELL}
        off = sorted(name for name in self.gates if name not in network.cells and not name.startswith(spare_prefix()))
        if off:
            raise PowerError(f"{len(off)} clock gates are off the clock network (first {off[:3]})")
        self.gates &= network.cells
        self.rtl_gates = {name for name in self.gates if RTL_GATE.search(name)}

        # Register clock pins below each gate
        self.bits = Counter()
        for sink in network.sinks:
            if kinds[cells[sink]].macro:
                continue
            for ancestor in self.ancestors(sink):
                if ancestor in self.gates:
                    self.bits[ancestor] += 1

        self.branch = {}
        for instance in self.parent:
            self.branch[instance] = self._branch_of(instance)

    def ancestors(self, instance):
        chain = []
        while instance in self.parent:
            instance = self.parent[instance]
            chain.append(instance)
            if len(chain) > len(self.parent):
                raise PowerError(f"the clock network has a loop through {instance}")
        return chain

    def root(self, instance):
        chain = self.ancestors(instance)
        return chain[-1] if chain else instance

    def _branch_of(self, instance):
        chain = self.ancestors(instance)
        if chain[-1] == "ring_clk":
            return RING
        above = [name for name in chain if name in self.gates]
        gate = instance if instance in self.gates else (above[0] if above else None)
        if gate is None:
            return UNGATED if instance in self.network.sinks else TRUNK
        if gate in self.rtl_gates:
            inferred_above = [name for name in chain if name in self.gates and name not in self.rtl_gates]
            if inferred_above:
                raise PowerError(f"the RTL gate {gate} sits below the inferred gate {inferred_above[0]}")
            return rtl_gate_title(gate)
        if any(name in self.gates and name not in self.rtl_gates for name in self.ancestors(gate)):
            raise PowerError(f"the inferred gate {gate} sits below another inferred gate")
        place = "behind an RTL gate" if any(name in self.rtl_gates for name in chain) else "on the trunk"
        return f"inferred gates, {bin_label(self.bits[gate])} bits, {place}"

    def unit_of(self, instance):
        """The unit gate's unit above a cell, the top of the tree, the free
        registers or the ring domain."""
        if self.branch[instance] == RING:
            return RING
        for name in [instance] + self.ancestors(instance):
            match = UNIT_GATE.match(name)
            if match and name in self.gates:
                return "unit " + re.sub(r"\[\d+\]", "[*]", match.group(1))
            if name == FREE_BUFFER:
                return FREE
        if any(name in self.gates for name in [instance] + self.ancestors(instance)):
            return OUTSIDE
        return UNGATED if instance in self.network.sinks else TOP

    def buffer_position(self, instance):
        """Place of a buffer: always-on trunk, ring domain, gated subtree root or deeper."""
        branch = self.branch[instance]
        if branch in (TRUNK, RING):
            return "always-on trunk" if branch == TRUNK else RING
        if self.parent[instance] in self.gates:
            return "root of a gated subtree"
        return "deeper in a gated subtree"


# -----------------------------------------------------------------------------
# Gate activity
# -----------------------------------------------------------------------------

def read_gate_activity(path, gates, design="sfdec"):
    """Share of clk edges that reach GCLK of every clock gate, from the per-pin SAIF."""
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"pin activity {path} is missing")
    entry = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(TC (\d+)\))?(?: \(IG \d+\))?\)$")
    toggles = {}
    clock_toggles = None
    instance = None
    in_net = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            instance = re.sub(r"\\(.)", r"\1", text.split()[1])
            continue
        if text == "(NET":
            in_net = True
            continue
        if in_net and text == ")":
            in_net = False
            continue
        if in_net:
            match = entry.match(text)
            if not match:
                raise PowerError(f"{path}:{number}: unparsed line '{text[:80]}'")
            if instance == design and match.group(1) == "clk":
                clock_toggles = int(match.group(2) or 0)
            elif instance in gates and match.group(1) == "GCLK":
                toggles[instance] = int(match.group(2) or 0)
    if not clock_toggles:
        raise PowerError(f"{path}: the port clk has no toggles")
    missing = sorted(name for name in gates if name not in toggles)
    if missing:
        raise PowerError(f"{path}: no GCLK activity for {len(missing)} gates (first {missing[:3]})")
    return {name: count / clock_toggles for name, count in toggles.items()}


# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

COLUMNS = ["gates", "registers", "macros", "buffers", "gate_activity", "gate_internal_mw", "gate_switching_mw",
           "buffers_mw", "register_internal_mw", "register_switching_mw", "leakage_mw", "total_mw"]


def branch_order(titles):
    def key(title):
        fixed = [TRUNK, TOP, FREE, UNGATED, OUTSIDE, RING]
        if title in fixed:
            return (fixed.index(title), 0, "")
        if title.startswith("RTL gate"):
            return (3, 0, title)
        if title.startswith("inferred"):
            label = title.split(", ")[1].split()[0]
            labels = [bin_label(low) for low, _ in SIZE_BINS]
            place = 0 if title.endswith("on the trunk") else 1
            return (4 + place, labels.index(label) if label in labels else -1, "")
        return (6, 0, title)
    return sorted(titles, key=key)


def branch_rows(tree, kinds, instances, activity, title_of=None):
    title_of = title_of or (lambda name: tree.branch[name])
    rows = defaultdict(lambda: defaultdict(float))
    activities = defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = kinds[cell]
        if kind.macro:
            if name in tree.network.sinks:
                rows[title_of(name)]["macros"] += 1
            continue
        if name in tree.branch:
            title = title_of(name)
        elif kind.sequential and not kind.clock_gate:
            title = OFF_NETWORK
        else:
            continue
        row = rows[title]
        row["leakage_mw"] += leakage * 1e3
        row["total_mw"] += total * 1e3
        if name in tree.gates:
            row["gates"] += 1
            row["gate_internal_mw"] += internal * 1e3
            row["gate_switching_mw"] += switching * 1e3
            activities[title].append(activity[name])
        elif name in tree.network.cells:
            row["buffers"] += 1
            row["buffers_mw"] += (internal + switching) * 1e3
        else:
            row["registers"] += 1
            row["register_internal_mw"] += internal * 1e3
            row["register_switching_mw"] += switching * 1e3
    for title, values in activities.items():
        rows[title]["gate_activity"] = sum(values) / len(values)
    return rows


def table_rows(rows):
    out = []
    totals = Counter()
    for title in branch_order(rows):
        values = rows[title]
        line = [title]
        for column in COLUMNS:
            value = values.get(column, 0.0)
            if column in ("gates", "registers", "macros", "buffers"):
                line.append(int(value))
            elif column == "gate_activity":
                line.append(f"{value:.3f}" if values.get("gates") else "")
            else:
                line.append(value)
            if column != "gate_activity":
                totals[column] += value
        out.append(line)
    out.append(["total"] + [int(totals[c]) if c in ("gates", "registers", "macros", "buffers") else
                            ("" if c == "gate_activity" else totals[c]) for c in COLUMNS])
    return out


def size_bin_rows(tree, instances, activity):
    """Mean cost per inferred gate of its branch: gate, gate output net and buffers below."""
    per_gate = defaultdict(float)
    for name, (cell, internal, switching, _, _) in instances.items():
        if name not in tree.network.cells:
            continue
        owner = name if name in tree.gates else next((a for a in tree.ancestors(name) if a in tree.gates), None)
        if owner is not None and owner not in tree.rtl_gates:
            per_gate[owner] += (internal + switching) * 1e3
    groups = defaultdict(list)
    for gate in tree.gates - tree.rtl_gates:
        if tree.branch[gate] != RING:
            groups[bin_label(tree.bits[gate])].append(gate)
    rows = []
    for label in [bin_label(low) for low, _ in SIZE_BINS] + ["0"]:
        gates = groups.get(label)
        if not gates:
            if label != "0":
                rows.append([label, 0, 0] + [""] * 5)
            continue
        bits = sum(tree.bits[gate] for gate in gates)
        mean_mw = sum(per_gate[gate] for gate in gates) / len(gates)
        rows.append([label, len(gates), sum(1 for gate in gates if tree.branch[gate].endswith("on the trunk")),
                     f"{bits / len(gates):.2f}", f"{sum(activity[gate] for gate in gates) / len(gates):.3f}",
                     mean_mw, mean_mw * CLK_PERIOD_NS, mean_mw * CLK_PERIOD_NS * len(gates) / bits])
    return rows


def trunk_sinks(tree):
    counts = Counter()
    for instance, parent in tree.parent.items():
        if parent in CLOCK_PORTS:
            parent_branch = TRUNK if parent == "clk" else RING
        else:
            parent_branch = tree.branch[parent]
        if parent_branch != TRUNK or tree.branch[instance] == TRUNK:
            continue
        if instance in tree.rtl_gates:
            counts["RTL gate clock pins"] += 1
        elif instance in tree.gates:
            counts["inferred gate clock pins"] += 1
        elif instance in tree.network.sinks and tree.branch[instance] == UNGATED:
            counts["ungated register clock pins"] += 1
        elif instance in tree.network.sinks:
            counts["macro clock pins"] += 1
    return counts


def buffer_rows(tree, instances):
    counts = defaultdict(Counter)
    power = defaultdict(float)
    for instance in tree.network.cells - tree.gates:
        cell = tree.layout.cells[instance]
        position = tree.buffer_position(instance)
        counts[position][cell if cell in BUFFER_CELLS else "other"] += 1
        _, internal, switching, _, _ = instances[instance]
        power[position] += (internal + switching) * 1e3
    rows = []
    for position in ["always-on trunk", "root of a gated subtree", "deeper in a gated subtree", RING]:
        rows.append([position] + [counts[position][cell] for cell in BUFFER_CELLS + ["other"]] + [power[position]])
    return rows


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def format_values(rows):
    return [[f"{value:.4f}" if isinstance(value, float) else value for value in row] for row in rows]


def measure_window(window, def_file, power_dir, out, kinds, layout, network, tree):
    table = power_dir / window / "instances.tsv"
    saif = power_dir / window / "pins.saif"
    instances = read_instances(table)
    groups, _ = split(instances, layout, kinds, network)
    activity = read_gate_activity(saif, tree.gates)

    rows = branch_rows(tree, kinds, instances, activity)
    table_lines = table_rows(rows)
    unit_lines = table_rows(branch_rows(tree, kinds, instances, activity, tree.unit_of))
    if abs(unit_lines[-1][-1] - table_lines[-1][-1]) > ROUNDING_MW:
        failures_units = [f"the unit rows add up to {unit_lines[-1][-1]:.4f} mW, the branch rows to "
                          f"{table_lines[-1][-1]:.4f} mW"]
    else:
        failures_units = []
    row_sum = table_lines[-1][-1]
    reference = (groups["clock"][3] + groups["sequential"][3]) * 1e3
    failures = failures_units
    if abs(row_sum - reference) > ROUNDING_MW:
        failures.append(f"the rows add up to {row_sum:.4f} mW, the clock network and registers of the split "
                        f"to {reference:.4f} mW")

    sinks = trunk_sinks(tree)
    trunk_mw = rows[TRUNK]["buffers_mw"]
    sink_count = sum(sinks.values())
    bins = size_bin_rows(tree, instances, activity)
    buffers = buffer_rows(tree, instances)

    digest = file_digest(def_file)[:16]
    source = f"{relative(def_file)} (SHA-256 {digest}), {relative(table)} and {relative(saif)}"
    header = ["branch"] + COLUMNS
    text = [f"# clock_branches.py from {source}", "",
            f"Clock network and register power of the {window} window by branch, typical corner, in mW", "",
            format_table(header, format_values(table_lines)), "",
            "Register internal power includes the power of data and scan inputs, not the clock pin alone.",
            "Gate activity is the mean share of clk edges that reach a gate's output (GCLK toggles over clk toggles).",
            "Leakage holds every cell of the row. Macro clock pins are counted, their power is in the macro group.",
            f"The rows add up to {row_sum:.4f} mW. The split gives clock network {groups['clock'][3] * 1e3:.4f} mW "
            f"and registers {groups['sequential'][3] * 1e3:.4f} mW, {reference:.4f} mW together.", "",
            f"Clock network and register power of the {window} window by unit gate, typical corner, in mW", "",
            format_table(["unit"] + COLUMNS, format_values(unit_lines)), "",
            "A unit row holds its unit gate and all below it; the top of the tree runs from the clock pin to "
            "the unit gates.", "",
            "Clock buffers by position (count and internal plus switching mW)", "",
            format_table(["position"] + BUFFER_CELLS + ["other", "mw"], format_values(buffers)), "",
            "Inferred gates by size, mean branch cost per gate (gate, its output net and buffers below)", "",
            format_table(["bits", "gates", "on_trunk", "mean_bits", "gate_activity", "gate_branch_mw",
                          "gate_branch_pj_per_cycle", "pj_per_cycle_per_bit"], format_values(bins)), "",
            f"Trunk: {trunk_mw:.4f} mW internal plus switching over {sink_count} sinks ("
            + ", ".join(f"{count} {what}" for what, count in sorted(sinks.items())) + "), "
            f"{trunk_mw / sink_count * CLK_PERIOD_NS:.4f} pJ per sink per clk cycle "
            f"({CLK_PERIOD_NS:.2f} ns)."]
    text += [f"FAIL {failure}" for failure in failures]

    out.mkdir(parents=True, exist_ok=True)
    (out / f"branches_{window}.txt").write_text("\n".join(text) + "\n")
    note = f"clock_branches.py from {source}"
    write_csv(out / f"branches_{window}.csv", header, table_lines, note)
    write_csv(out / f"units_{window}.csv", ["unit"] + COLUMNS, unit_lines, note)
    write_csv(out / f"sizes_{window}.csv", ["bits", "gates", "on_trunk", "mean_bits", "gate_activity",
                                            "gate_branch_mw", "gate_branch_pj_per_cycle", "pj_per_cycle_per_bit"],
              bins, note)
    print("\n".join(text) + "\n")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/pnr/10_final.def")
    parser.add_argument("--power", default=ROOT / "build/measure/power",
                        help="folder of WINDOW/instances.tsv and WINDOW/pins.saif")
    parser.add_argument("--windows", nargs="+", default=["idle", "workload"])
    parser.add_argument("--out", default=ROOT / "build/measure/power/branches")
    args = parser.parse_args()
    def_file = Path(args.def_file)
    power_dir = Path(args.power)

    failures = []
    try:
        for window in args.windows:
            for name in ("instances.tsv", "pins.saif"):
                if not (power_dir / window / name).is_file():
                    raise PowerError(f"{power_dir / window / name} is missing")
        kinds = read_cell_kinds()
        layout = Layout(def_file)
        network = ClockNetwork(layout, kinds)
        tree = ClockTree(layout, kinds, network)
        for window in args.windows:
            failures += [f"{window}: {failure}" for failure in
                         measure_window(window, def_file, power_dir, Path(args.out), kinds, layout, network, tree)]
    except PowerError as error:
        print(f"clock_branches: FAIL: {error}")
        return 1
    if failures:
        print("clock_branches: FAIL: " + "; ".join(failures))
        return 1
    print(f"clock_branches: {', '.join(args.windows)} add up to the split within {ROUNDING_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
