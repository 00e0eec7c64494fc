#!/usr/bin/env python3
# =============================================================================
# delay_agreement.py : layout and sign-off delay calculation compared by slew
# =============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import check_margins as margins

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = ("max", "min")
POPULATION = 1000       # worst endpoints of each mode, corner and side
BOUND = 0.005           # ns, the specification's spread of an endpoint's slack
SLEW_EDGES = (0.1, 0.15, 0.2, 0.25, 0.3, 0.35, 0.4, 0.45, 0.5, 0.6, 0.8, 1.0)
DELAY_STEP = 0.0005     # ns, an arc delay difference counted as large
SLEW_STEP = 0.002       # ns, a driver slew difference counted as large
ARC_COLUMNS = ["from", "to", "cell", "from_edge", "to_edge", "input_slew", "load", "delay", "output_slew"]
END_COLUMNS = ["side", "endpoint", "slack", "largest_slew", "slew_pin", "gates"]


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Session files
# -----------------------------------------------------------------------------

def read_rows(path, columns, numeric):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# delay_agreement.tcl") or lines[1].split("\t") != columns:
        raise InputError(f"{path} has no title and column line")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
        try:
            for index in numeric:
                fields[index] = float(fields[index])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line}'")
        rows.append(fields)
    return lines[0], rows


# Arcs of one edge that differ only in their condition time alike; the
# timer takes the worst of them
def read_arcs(path):
    title, rows = read_rows(path, ARC_COLUMNS, (5, 6, 7, 8))
    arcs = {}
    for source, target, cell, rise_fall_in, rise_fall_out, input_slew, load, delay, output_slew in rows:
        key = (source, target, rise_fall_in, rise_fall_out)
        if key not in arcs or delay > arcs[key][3]:
            arcs[key] = (cell, input_slew, load, delay, output_slew)
    return title, arcs


def read_endpoints(path):
    title, rows = read_rows(path, END_COLUMNS, (2, 3, 5))
    endpoints = {side: {} for side in SIDES}
    for side, endpoint, slack, slew, slew_pin, gates in rows:
        if side not in endpoints:
            raise InputError(f"{path}: unknown side '{side}'")
        endpoints[side][endpoint] = (slack, slew, slew_pin, int(gates))
    for side in SIDES:
        if not endpoints[side]:
            raise InputError(f"{path} has no {side} endpoints")
    return title, endpoints


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------

def bin_label(value):
    low = 0.0
    for edge in SLEW_EDGES:
        if value < edge:
            return f"{low:.2f}-{edge:.2f}"
        low = edge
    return f">={low:.2f}"


def bin_order():
    labels, low = [], 0.0
    for edge in SLEW_EDGES:
        labels.append(f"{low:.2f}-{edge:.2f}")
        low = edge
    return labels + [f">={low:.2f}"]


def rank(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def largest(values):
    return max(values, key=abs)


def spread(values, scale):
    sizes = [abs(value) for value in values]
    return (f"{rank(sizes, 0.5) * scale:9.2f} {rank(sizes, 0.99) * scale:9.2f} "
            f"{largest(values) * scale:+9.2f}")


def relative(differences, references):
    return [difference / reference for difference, reference in zip(differences, references) if reference > 0]


# Disagreement of arc delay and driver slew, layout less sign-off, by a slew
# of sign-off's
def arc_table(signoff, layout, by):
    groups = defaultdict(list)
    for key, (cell, input_slew, load, delay, output_slew) in signoff.items():
        if key not in layout:
            raise InputError(f"arc {' '.join(key)} is timed by sign-off's session alone")
        other = layout[key]
        slew = input_slew if by == "input" else output_slew
        groups[bin_label(slew)].append((delay, other[3] - delay, output_slew, other[4] - output_slew))
    missing = [key for key in layout if key not in signoff]
    if missing:
        raise InputError(f"{len(missing)} arcs are timed by the layout session alone, first {' '.join(missing[0])}")

    lines = [f"{by + ' slew ns':<13} {'arcs':>7}   {'delay ps':^29}   {'delay %':^19} {'over':>6}   "
             f"{'output slew ps':^29}   {'output slew %':^19} {'over':>6}",
             f"{'':<13} {'':>7}   {'median':>9} {'99th':>9} {'largest':>9}   {'median':>9} {'99th':>9} "
             f"{DELAY_STEP * 1000:>4.1f}ps   {'median':>9} {'99th':>9} {'largest':>9}   {'median':>9} {'99th':>9} "
             f"{SLEW_STEP * 1000:>4.1f}ps"]
    for label in bin_order():
        rows = groups.get(label)
        if not rows:
            continue
        delays, delay_differences, slews, slew_differences = zip(*rows)
        delay_shares = [abs(value) for value in relative(delay_differences, delays)]
        slew_shares = [abs(value) for value in relative(slew_differences, slews)]
        delay_over = sum(abs(value) > DELAY_STEP for value in delay_differences) / len(rows)
        slew_over = sum(abs(value) > SLEW_STEP for value in slew_differences) / len(rows)
        lines.append(f"{label:<13} {len(rows):>7}   {spread(delay_differences, 1000)}   "
                     f"{rank(delay_shares, 0.5) * 100:9.2f} {rank(delay_shares, 0.99) * 100:9.2f} "
                     f"{delay_over * 100:5.1f}%   {spread(slew_differences, 1000)}   "
                     f"{rank(slew_shares, 0.5) * 100:9.2f} {rank(slew_shares, 0.99) * 100:9.2f} {slew_over * 100:5.1f}%")
    return lines


# The worst endpoints by sign-off's session, by the largest data slew on
# the path, with the slack difference of the two sessions
def endpoint_table(signoff, layout, label):
    lines = []
    for side in SIDES:
        missing = [name for name in signoff[side] if name not in layout[side]]
        if missing:
            raise InputError(f"{label} {side}: {len(missing)} endpoints timed by sign-off's session alone, "
                             f"first {missing[0]}")
        worst = sorted(signoff[side].items(), key=lambda item: item[1][0])[:POPULATION]
        groups = defaultdict(list)
        for name, (slack, slew, slew_pin, gates) in worst:
            groups[bin_label(slew)].append((layout[side][name][0] - slack, gates))
        lines.append(f"{label} {side}, {len(worst)} worst endpoints, worst slack {worst[0][1][0]:.3f} ns")
        lines.append(f"  {'largest slew ns':<16} {'ends':>5}   {'median ps':>9} {'99th ps':>9} {'largest ps':>10}"
                     f"   {'over ' + str(BOUND) + ' ns':>13} {'gates':>6}")
        for bin_name in bin_order():
            rows = groups.get(bin_name)
            if not rows:
                continue
            differences, gates = zip(*rows)
            sizes = [abs(value) for value in differences]
            over = sum(size > BOUND for size in sizes)
            lines.append(f"  {bin_name:<16} {len(rows):>5}   {rank(sizes, 0.5) * 1000:9.2f} {rank(sizes, 0.99) * 1000:9.2f}"
                         f" {largest(differences) * 1000:+10.2f}   {over:>13} {max(gates):>6}")
    return lines


# The sign-off session's slacks against sign-off's own, over the population
def session_check(signoff_dir, endpoints, mode, corner):
    lines = []
    for side in SIDES:
        own = margins.signoff_endpoints(signoff_dir, mode, CORNERS[corner], side)
        worst = sorted(endpoints[side].items(), key=lambda item: item[1][0])[:POPULATION]
        missing = [name for name, _ in worst if name not in own]
        if missing:
            raise InputError(f"{mode} {corner} {side}: {missing[0]} is not in sign-off's report")
        differences = [values[0] - own[name][0] for name, values in worst]
        lines.append(f"  {mode}_{corner} {side}: largest difference {largest(differences) * 1000:+.3f} ps "
                     f"over {len(worst)} endpoints")
    return lines


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the layout tool's delay calculation with sign-off's")
    parser.add_argument("sessions", help="folder of the session files of delay_agreement.tcl")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--signoff", help="sign-off folder whose sta.tsv the sign-off session is checked against")
    args = parser.parse_args()
    folder = Path(args.sessions)

    try:
        lines = []
        for corner in args.corners:
            label = f"func_{corner}"
            signoff_title, signoff = read_arcs(folder / f"signoff_{label}_arcs.tsv")
            layout_title, layout = read_arcs(folder / f"layout_{label}_arcs.tsv")
            lines += [f"== Cell arcs, {label}, layout less sign-off, {len(signoff)} arcs", ""]
            lines += arc_table(signoff, layout, "input") + [""]
            lines += arc_table(signoff, layout, "output") + [""]

        for corner in args.corners:
            for mode in MODES:
                label = f"{mode}_{corner}"
                _, signoff = read_endpoints(folder / f"signoff_{label}_endpoints.tsv")
                _, layout = read_endpoints(folder / f"layout_{label}_endpoints.tsv")
                lines += [f"== Endpoints, {label}, slack of layout less sign-off", ""]
                lines += endpoint_table(signoff, layout, label) + [""]
                if args.signoff:
                    lines += ["Sign-off session against sign-off's report"]
                    lines += session_check(args.signoff, signoff, mode, corner) + [""]
    except (InputError, margins.InputError) as error:
        print(f"delay_agreement: {error}", file=sys.stderr)
        return 2

    title = [f"# delay_agreement.py from the session files in {folder}",
             f"# sign-off sessions: {signoff_title.rsplit(', layout ', 1)[1]}",
             f"# layout session:    {layout_title.rsplit(', layout ', 1)[1]}",
             "# Slews and delays are late values; a difference is the layout session's less sign-off's.", ""]
    Path(args.out).write_text("\n".join(title + lines))
    print("\n".join(title + lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
