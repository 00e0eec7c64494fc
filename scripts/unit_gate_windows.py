#!/usr/bin/env python3
# =============================================================================
# unit_gate_windows.py : unit gate edges in the idle and rest windows
# =============================================================================
import argparse
import os
import re
import sys

WINDOWS        = ("idle", "rest")
HEADER         = "unit\tedges\tcycles\tshare"
MODE           = re.compile(r"^# mode (\w+),")
ROW            = re.compile(r"^(\S+)\t(\d+)\t(\d+)\t(\d+\.\d{3})%$")
CORE_SIDE      = "u_regs.u_core_side"
BANKS          = 8

# The status transfer opens the core-side gate for 6 of about 51 cycles
CORE_SIDE_LIMIT_PERCENT = 12.5


def closed_units(lanes):
    return (["u_writer", "u_search", "u_sched"]
            + [f"u_lane[{i}]" for i in range(lanes)]
            + ["u_reader"]
            + [f"u_bank[{i}]" for i in range(BANKS)])


# -----------------------------------------------------------------------------
# Table of one window
# -----------------------------------------------------------------------------

def read_table(path, window, units):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    modes = [match.group(1) for match in map(MODE.match, lines) if match]
    if modes != [window]:
        raise ValueError(f"{path}: mode lines {modes}, expected one for {window}")

    rows = {}
    header_seen = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if line == HEADER and not header_seen and not rows:
            header_seen = True
            continue
        match = ROW.match(line)
        if not header_seen or not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        unit = match.group(1)
        if unit not in units:
            raise ValueError(f"{path}:{number}: unknown unit {unit}")
        if unit in rows:
            raise ValueError(f"{path}:{number}: unit {unit} is listed twice")
        edges = int(match.group(2))
        cycles = int(match.group(3))
        share = float(match.group(4))
        if cycles > 0 and abs(share - 100.0 * edges / cycles) > 0.0006:
            raise ValueError(f"{path}:{number}: share {share}% disagrees with {edges} edges in {cycles} cycles")
        rows[unit] = (edges, cycles)

    missing = [unit for unit in units if unit not in rows]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    cycles = {row[1] for row in rows.values()}
    if len(cycles) != 1:
        raise ValueError(f"{path}: the rows give different window lengths {sorted(cycles)}")
    if cycles == {0}:
        raise ValueError(f"{path}: the {window} window holds no clk cycle")
    return rows


# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

def misses(window, rows, lanes):
    found = []
    for unit in closed_units(lanes):
        edges, cycles = rows[unit]
        if edges > 0:
            found.append(f"{window}: {unit} has {edges} unit clock edges in {cycles} cycles, expected none")
    edges, cycles = rows[CORE_SIDE]
    if edges * 100.0 > CORE_SIDE_LIMIT_PERCENT * cycles:
        found.append(f"{window}: {CORE_SIDE} has {edges} edges in {cycles} cycles "
                     f"({100.0 * edges / cycles:.3f}%), over {CORE_SIDE_LIMIT_PERCENT}%")
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the unit gate edges of the power bench's idle and rest windows.")
    parser.add_argument("--idle", required=True, help="edge table of the idle window")
    parser.add_argument("--rest", required=True, help="edge table of the rest window")
    parser.add_argument("--lanes", type=int, default=2, help="RS lanes of the design")
    args = parser.parse_args()

    units = closed_units(args.lanes) + [CORE_SIDE]
    tables = {}
    try:
        for window in WINDOWS:
            tables[window] = read_table(getattr(args, window), window, units)
    except ValueError as error:
        print(f"unit_gate_windows: FAIL: {error}")
        return 1

    print(f"{'unit':<20} {'idle edges':>10} {'idle share':>10} {'rest edges':>10} {'rest share':>10}")
    for unit in units:
        columns = []
        for window in WINDOWS:
            edges, cycles = tables[window][unit]
            columns.append(f"{edges:>10} {100.0 * edges / cycles:>9.3f}%")
        print(f"{unit:<20} {' '.join(columns)}")
    print(f"{'cycles':<20} " + " ".join(f"{tables[window][CORE_SIDE][1]:>21}" for window in WINDOWS))

    found = [miss for window in WINDOWS for miss in misses(window, tables[window], args.lanes)]
    for miss in found:
        print(f"unit_gate_windows: FAIL: {miss}")
    if found:
        return 1
    print("unit_gate_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
