#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cell counts and areas of a gate netlist
# =============================================================================

import argparse
import re
import sys
from collections import Counter


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if re.match(r"sg13g2_s?df", master):
        return "registers"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffers"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if "lgcp" in master:
        return "clock gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs)
    masters = Counter()
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+\S+\s*\(")
    with open(args.netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"cell_count: no cells found in {args.netlist}")
    missing = [master for master in masters if master not in sizes]
    if missing:
        sys.exit(f"cell_count: no LEF size for {', '.join(missing)}")

    count = Counter()
    area = Counter()
    for master, number in masters.items():
        count[kind(master)] += number
        area[kind(master)] += number * sizes[master]

    cells = sum(number for key, number in count.items() if key != "macros")
    cell_area = sum(value for key, value in area.items() if key != "macros")
    plain = cells - count["buffers"] - count["ties"]
    plain_area = cell_area - area["buffers"] - area["ties"]
    print(f"netlist {args.netlist} {args.label}".rstrip())
    print(f"{'kind':<28}{'cells':>10}{'area um2':>14}")
    for key in ("logic", "registers", "clock gates", "buffers", "ties", "macros"):
        print(f"{key:<28}{count[key]:>10}{area[key]:>14.0f}")
    print(f"{'standard cells':<28}{cells:>10}{cell_area:>14.0f}")
    print(f"{'without buffers and ties':<28}{plain:>10}{plain_area:>14.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
