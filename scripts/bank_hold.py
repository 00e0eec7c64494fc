#!/usr/bin/env python3
# =============================================================================
# bank_hold.py : hold slack of the bank inputs lost from a stage, in its parts
# =============================================================================

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_margins import percentile

STAGES = ("7_cts", "8_groute")
ROUTED = "9_route"
MACRO_PIN = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+[v^] (\S+/A_[A-Z]+(?:\[\d+\])?) \(")
FIELDS = ("arrival", "data_slew", "clock", "clock_slew", "crpr", "library_hold", "slack")


class InputError(Exception):
    pass


def read_paths(path):
    """Per bank pin: startpoint and the figures of its worst hold path."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    paths = {}
    for number, block in enumerate(path.read_text().split("Startpoint: ")[1:], 1):
        figures = {"startpoint": block.split()[0]}
        endpoint = None
        for line in block.splitlines():
            found = MACRO_PIN.match(line)
            if found:
                slew, _, time, pin = found.groups()
                if pin.endswith("/A_CLK"):
                    figures["clock"], figures["clock_slew"] = float(time), float(slew)
                else:
                    endpoint = pin
                    figures["arrival"], figures["data_slew"] = float(time), float(slew)
            for name, label in (("crpr", "clock reconvergence pessimism"),
                                ("library_hold", "library hold time"), ("slack", "slack (")):
                if label in line:
                    figures[name] = float(line.split()[0])
        if endpoint is None or any(name not in figures for name in FIELDS):
            raise InputError(f"{path}: path {number} is not a complete hold path into a bank pin")
        paths[endpoint] = figures
    if not paths:
        raise InputError(f"{path} holds no path")
    return paths


def routed_population(reports_dir, count):
    """Endpoints among the worst on the routed layout (func, fast)."""
    path = Path(reports_dir) / "9_eco_before_hold_func_fast.tsv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines()[2:]:
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[2])
        except (IndexError, ValueError):
            raise InputError(f"{path}: unparsed line '{line}'")
    return set(sorted(slacks, key=lambda name: (slacks[name], name))[:count])


def spread(values):
    ordered = sorted(values)
    return (f"median {statistics.median(ordered):+.4f}  p5 {percentile(ordered, 0.05):+.4f}  "
            f"p95 {percentile(ordered, 0.95):+.4f}  largest {ordered[-1]:+.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of bank_hold_paths.tcl")
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--population", type=int, default=1000)
    parser.add_argument("--csv", help="per-pin figures")
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        routed = read_paths(folder / f"paths_{ROUTED}.rpt")
        stages = {stage: read_paths(folder / f"paths_{stage}.rpt") for stage in STAGES}
        population = routed_population(args.reports, args.population)
    except InputError as error:
        print(f"bank_hold: {error}", file=sys.stderr)
        return 2

    # Each pin's loss, stage slack less routed slack, in its parts
    rows = []
    for stage, paths in stages.items():
        pins = sorted(set(paths) & set(routed))
        missing = sorted(set(routed) ^ set(paths))
        if missing:
            print(f"bank_hold: {len(missing)} pins timed on one side only at {stage}, such as {missing[0]}",
                  file=sys.stderr)
            return 2
        same = sum(paths[pin]["startpoint"] == routed[pin]["startpoint"] for pin in pins)
        delta = {name: {pin: paths[pin][name] - routed[pin][name] for pin in pins} for name in FIELDS}
        print(f"{stage} against the routed layout: {len(pins)} bank inputs, {same} with the same startpoint; "
              f"stage less routed, ns")
        print(f"  loss (slack)          {spread(delta['slack'].values())}")
        print(f"  data arrival          {spread(delta['arrival'].values())}")
        print(f"  clock arrival         {spread(delta['clock'].values())}")
        print(f"  reconvergence credit  {spread(delta['crpr'].values())}")
        print(f"  macro hold value      {spread(delta['library_hold'].values())}")
        print(f"  data slew             {spread(delta['data_slew'].values())}")
        slews = list(delta["data_slew"].values())
        holds = list(delta["library_hold"].values())
        mean_slew, mean_hold = statistics.fmean(slews), statistics.fmean(holds)
        covariance = sum((x - mean_slew) * (y - mean_hold) for x, y in zip(slews, holds))
        variance = sum((x - mean_slew) ** 2 for x in slews)
        spread_hold = sum((y - mean_hold) ** 2 for y in holds)
        if variance > 0 and spread_hold > 0:
            print(f"  macro hold value against data slew: slope {covariance / variance:+.3f}, "
                  f"correlation {covariance / math.sqrt(variance * spread_hold):+.3f}")
        chosen = [pin for pin in pins if pin in population]
        if chosen:
            print(f"  the {len(chosen)} bank inputs among the {args.population} worst endpoints on the routed "
                  f"layout: loss {spread(delta['slack'][pin] for pin in chosen)}; their slack at the stage "
                  f"{min(paths[pin]['slack'] for pin in chosen):.4f} to {max(paths[pin]['slack'] for pin in chosen):.4f}, "
                  f"that of all {len(pins)} from {min(paths[pin]['slack'] for pin in pins):.4f}")
        else:
            print(f"  no bank input among the {args.population} worst endpoints on the routed layout")
        for kind in ("A_DIN", "A_BM", "A_ADDR", "A_MEN", "A_REN", "A_WEN"):
            members = [pin for pin in pins if f"/{kind}" in pin]
            if members:
                print(f"  {kind:6s} {len(members):3d} pins: loss {spread(delta['slack'][pin] for pin in members)}")
        for pin in pins:
            rows.append([stage, pin, pin in population, paths[pin]["startpoint"]]
                        + [f"{paths[pin][name]:.4f}" for name in FIELDS]
                        + [f"{routed[pin][name]:.4f}" for name in FIELDS])

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write("# bank_hold.py: worst hold path into each bank input at a stage and on the routed "
                         "layout's sign-off extraction (func, fast corner)\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["stage", "pin", "in_routed_population", "startpoint"]
                            + [f"stage_{name}_ns" for name in FIELDS] + [f"routed_{name}_ns" for name in FIELDS])
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
