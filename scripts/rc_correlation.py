#!/usr/bin/env python3
# =============================================================================
# rc_correlation.py : estimated against extracted wire delay
# =============================================================================

import argparse
import csv
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEDIAN_LIMIT = 0.05
P95_LIMIT = 0.15
ESTIMATES = {"placement": "placement_ps", "global_route": "global_route_ps"}


class InputError(Exception):
    pass


def run_pass(name, def_file, out_dir, spef=None, rc_script=None):
    if not Path(def_file).is_file():
        raise InputError(f"{def_file} is missing")
    env = dict(os.environ, RC_PASS=name, RC_DEF=str(def_file), RC_OUT=str(out_dir))
    if spef:
        env["RC_SPEF"] = str(spef)
    if rc_script:
        env["RC_SCRIPT"] = str(rc_script)
    log = out_dir / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/rc_correlation.tcl")],
            cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    done = {"estimate": "loads estimated", "extract": "loads extracted"}[name]
    if result.returncode != 0 or done not in log.read_text():
        raise InputError(f"the {name} pass failed, see {log}")


def read_table(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    table = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                key = (row["net"].replace("\\", ""), row["load"])
                table[key] = {name: float(value) for name, value in row.items() if name.endswith("_ps")}
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: unreadable row {row}")
    if not table:
        raise InputError(f"{path} has no rows")
    return table


# Lines of report_wire_length: "drt: NET TOTAL PINS VIAS Metal1 ... TopMetal2"
def read_lengths(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl"):
        raise InputError(f"{path} has no header")
    layers = [name[:-3] for name in lines[0].split()[5:]]
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 + len(layers) or fields[0] != "drt:":
            raise InputError(f"{path}: unparsed line '{line}'")
        lengths[fields[1].replace("\\", "")] = {
            "total": float(fields[2]),
            **{layer: float(value) for layer, value in zip(layers, fields[5:])}}
    return layers, lengths


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage-def", default=ROOT / "build/pnr/8_groute.def")
    parser.add_argument("--routed-def", default=ROOT / "build/pnr/10_final.def")
    parser.add_argument("--spef", help="sign-off SPEF instead of a fresh extraction")
    parser.add_argument("--out", default=ROOT / "build/measure/rc")
    parser.add_argument("--csv", default=ROOT / "runs/data/rc_correlation.csv")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--rc-script", help="RC set-up to estimate with instead of flow/tech/rc.tcl")
    parser.add_argument("--extracted", help="folder of an earlier extraction pass to reuse")
    parser.add_argument("--reuse", action="store_true", help="read the tables of an earlier run")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        extracted_dir = Path(args.extracted) if args.extracted else out_dir
        if not args.reuse:
            run_pass("estimate", args.stage_def, out_dir, rc_script=args.rc_script)
            if not args.extracted:
                run_pass("extract", args.routed_def, out_dir, spef=args.spef)
        estimated = read_table(out_dir / "estimated.tsv")
        extracted = read_table(extracted_dir / "extracted.tsv")
        layers, lengths = read_lengths(extracted_dir / "wire_length.csv")
    except (InputError, subprocess.TimeoutExpired) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 2

    # Per net, the load with the longest extracted wire delay
    worst = {}
    diodes = 0
    for key, delays in extracted.items():
        net = key[0]
        if net not in lengths or lengths[net]["total"] <= args.min_length:
            continue
        # Diodes added by the detailed router are not in the stage database
        if key not in estimated:
            if not key[1].startswith("ANTENNA_"):
                print(f"rc_correlation: {net} to {key[1]} has no estimate", file=sys.stderr)
                return 2
            diodes += 1
            continue
        if net not in worst or delays["extracted_ps"] > worst[net][1]["extracted_ps"]:
            worst[net] = (key[1], delays, estimated[key])
    if not worst:
        print(f"rc_correlation: no routed net is longer than {args.min_length} um", file=sys.stderr)
        return 2

    rows = []
    for net, (load, extracted_delays, estimated_delays) in sorted(worst.items()):
        reference = extracted_delays["extracted_ps"]
        if reference <= 0.0:
            print(f"rc_correlation: {net} has no extracted delay", file=sys.stderr)
            return 2
        row = {"net": net, "load": load, "length_um": lengths[net]["total"]}
        row.update({f"{layer}_um": lengths[net][layer] for layer in layers})
        row["extracted_ps"] = reference
        for name, column in ESTIMATES.items():
            row[f"{name}_ps"] = estimated_delays[column]
            row[f"{name}_ratio"] = estimated_delays[column] / reference
        rows.append(row)

    full = out_dir / "rc_correlation.csv"
    with open(full, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({name: f"{value:.4g}" if isinstance(value, float) else value
                             for name, value in row.items()})

    # Committed copy: one row per net without its name and layers, to stay small
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    columns = ["length_um", "extracted_ps"] + [f"{name}_ps" for name in ESTIMATES]
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        for row in sorted(rows, key=lambda row: row["length_um"]):
            writer.writerow({name: f"{row[name]:.4g}" for name in columns})

    failed = False
    print(f"{len(rows)} routed nets over {args.min_length:g} um, worst load of each, "
          f"{diodes} loads on the router's diodes left out")
    print(f"{'estimate':14s} {'median':>8s} {'p95 error':>10s}  limits +-{MEDIAN_LIMIT:.0%}, {P95_LIMIT:.0%}")
    for name in ESTIMATES:
        ratios = [row[f"{name}_ratio"] for row in rows]
        median = statistics.median(ratios)
        error95 = percentile([abs(ratio - 1.0) for ratio in ratios], 0.95)
        verdict = "ok" if abs(median - 1.0) <= MEDIAN_LIMIT and error95 <= P95_LIMIT else "FAIL"
        failed |= verdict != "ok"
        print(f"{name:14s} {median:8.3f} {error95:10.1%}  {verdict}")
    print(f"per-net data: {full}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
