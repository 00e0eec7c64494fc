#!/usr/bin/env python3
# =============================================================================
# rc_correlation.py : stage wire estimates against the sign-off extraction
# =============================================================================

import argparse
import csv
import hashlib
import json
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MEDIAN_LIMIT = 0.05
P95_LIMIT = 0.15
STAGES = {"6_place": "placement", "7_cts": "clock_tree", "8_groute": "global_route"}
SPEF_SCENES = ("func_slow", "slow", None)


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def run_tcl(step, def_file, out_file, log, spefs=(), nets=None, timeout=1800):
    for path in (def_file, nets, *spefs):
        if path is not None and not Path(path).is_file():
            raise InputError(f"{path} is missing")
    env = dict(os.environ, RC_PASS=step, RC_DEF=str(def_file), RC_OUT=str(out_file))
    if spefs:
        env["RC_SPEF"] = " ".join(str(path) for path in spefs)
    if nets:
        env["RC_NETS"] = str(nets)
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/rc_correlation.tcl")],
            cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    done = {"lengths": "lengths written", "extract": "extraction written", "delays": "loads timed"}[step]
    finished = [line for line in Path(log).read_text().splitlines() if line.startswith("rc_correlation:")]
    if result.returncode != 0 or not any(line.endswith(done) for line in finished):
        raise InputError(f"the {step} step failed, see {log}")


# Lines of report_wire_length: "drt: NET TOTAL PINS VIAS Metal1 ... TopMetal2"
def read_lengths(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("tool net total_wl"):
        raise InputError(f"{path} has no header")
    layers = [name[:-3] for name in lines[0].split()[5:]]
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 + len(layers) or fields[0] != "drt:":
            raise InputError(f"{path}: unparsed line '{line}'")
        lengths[plain(fields[1])] = {
            "total": float(fields[2]), "pins": int(fields[3]), "vias": int(fields[4]),
            "layers": {layer: float(value) for layer, value in zip(layers, fields[5:])}}
    if not lengths:
        raise InputError(f"{path} has no nets")
    return lengths


# Per net, its driver and every load with the wire delay in ps
def read_delays(path):
    nets = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["net", "driver", "load", "delay_ps"]:
            raise InputError(f"{path} has no header")
        for fields in reader:
            if len(fields) != 4:
                raise InputError(f"{path}: unparsed line {fields}")
            net, driver, load, delay = (plain(field) for field in fields)
            try:
                value = None if delay == "none" else float(delay)
            except ValueError:
                raise InputError(f"{path}: unparsed delay in {fields}")
            nets.setdefault(net, {"drivers": set(), "loads": {}})
            nets[net]["drivers"].add(driver)
            nets[net]["loads"][(driver, load)] = value
    return nets


# Driver pins that the SPEF left without parasitics, wholly or in part, from
# report_parasitic_annotation
def read_unannotated(path):
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    summaries = 0
    drivers = set()
    for line in Path(path).read_text().splitlines():
        if line.startswith("Found ") and line.rstrip().endswith("drivers."):
            summaries += 1
        elif line.startswith(" ") and line.strip():
            drivers.add(plain(line.strip()))
        elif line.strip():
            raise InputError(f"{path}: unparsed line '{line}'")
    if summaries != 2:
        raise InputError(f"{path} lacks its summary lines")
    return drivers


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))
    return ordered[index]


# The slow corner's estimate of each mode. Nets held constant in one mode are
# estimated only in the other, and func is read last so that it prevails.
def stage_spefs(pnr_dir, stage):
    for names in ([f"{stage}_shift_slow.spef", f"{stage}_func_slow.spef"], [f"{stage}_slow.spef"], [f"{stage}.spef"]):
        paths = [Path(pnr_dir) / name for name in names]
        if any(path.is_file() for path in paths):
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                raise InputError(f"{missing[0]} is missing")
            return paths
    raise InputError(f"{pnr_dir} has no SPEF of {stage} ({stage}_func_slow.spef or {stage}.spef)")


def time_nets(name, def_file, spefs, population, out_dir):
    table = out_dir / f"{name}_delays.tsv"
    run_tcl("delays", def_file, table, out_dir / f"{name}_delays.log", spefs=spefs, nets=out_dir / "nets.txt")
    delays = read_delays(table)
    drivers = read_unannotated(f"{table}.annotation")
    unannotated = {net for net in population if net in delays and delays[net]["drivers"] & drivers}
    return delays, unannotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", default=ROOT / "build/pnr", help="folder of the stage and final databases")
    parser.add_argument("--final-def", help="routed DEF, by default 10_final.def in --pnr")
    parser.add_argument("--reference", help="nominal sign-off SPEF of the final DEF, instead of extracting here")
    parser.add_argument("--compare-reference", action="store_true",
                        help="extract here as well and count the lines that differ from --reference")
    parser.add_argument("--stages", nargs="+", default=list(STAGES), choices=list(STAGES))
    parser.add_argument("--out", default=ROOT / "build/measure/rc")
    parser.add_argument("--min-length", type=float, default=100.0)
    args = parser.parse_args()
    pnr_dir = Path(args.pnr)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    final_def = Path(args.final_def) if args.final_def else pnr_dir / "10_final.def"

    try:
        # Population from the routed lengths of the final layout
        run_tcl("lengths", final_def, out_dir / "lengths.txt", out_dir / "lengths.log")
        lengths = read_lengths(out_dir / "lengths.txt")
        population = sorted(net for net, length in lengths.items() if length["total"] > args.min_length)
        if not population:
            raise InputError(f"no routed net of {final_def} is longer than {args.min_length:g} um")
        (out_dir / "nets.txt").write_text("\n".join(population) + "\n")

        # Reference: the sign-off extraction of the final layout
        own_spef = out_dir / "extracted.spef"
        if not args.reference or args.compare_reference:
            run_tcl("extract", final_def, own_spef, out_dir / "extract.log")
        reference = Path(args.reference) if args.reference else own_spef
        if args.compare_reference:
            if not args.reference:
                raise InputError("--compare-reference needs --reference")
            theirs = Path(args.reference).read_text().splitlines()
            ours = own_spef.read_text().splitlines()
            # The header holds the date of writing
            differ = sum(a != b for a, b in zip(theirs, ours) if not a.startswith("*DATE"))
            differ += abs(len(theirs) - len(ours))
            print(f"extraction here against {reference.name}: {len(ours)} lines, {differ} differ")
            if differ:
                raise InputError(f"the extraction here does not agree with {reference}")
        final, unannotated = time_nets("reference", final_def, [reference], population, out_dir)
        if unannotated:
            raise InputError(f"{reference} has no parasitics for {len(unannotated)} long nets, "
                             f"such as {sorted(unannotated)[0]}")

        # The load of each net with the longest extracted delay. Antenna diodes
        # are not timing loads and are passed over.
        chosen = {}
        for net in population:
            if net not in final:
                raise InputError(f"{net} of the final layout was not timed")
            candidates = [(delay, pair) for pair, delay in final[net]["loads"].items()
                          if delay is not None and not pair[1].startswith("ANTENNA")]
            if not candidates:
                raise InputError(f"{net} has no timed load on the final layout")
            delay, pair = max(candidates)
            if delay <= 0.0:
                raise InputError(f"{net} has no extracted wire delay to {pair[1]}")
            chosen[net] = (pair, delay)

        estimates = {}
        for stage in args.stages:
            estimates[stage] = time_nets(stage, pnr_dir / f"{stage}.def", stage_spefs(pnr_dir, stage),
                                         population, out_dir)
    except (InputError, subprocess.TimeoutExpired, OSError) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 2

    # -------------------------------------------------------------------------
    # Per-net table and figures of each stage
    # -------------------------------------------------------------------------

    layer_names = [layer for layer in next(iter(lengths.values()))["layers"]
                   if any(lengths[net]["layers"][layer] for net in population)]
    origin = f"{final_def.name} (SHA-256 {digest(final_def)}), reference {reference.name}"
    summary = {"final_def": final_def.name, "final_digest": digest(final_def), "reference": str(reference.resolve()),
               "tech_lef": os.path.join(os.environ.get("PDK_ROOT", ""),
                                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
               "min_length": args.min_length, "nets": len(population), "stages": {}}
    failed = False
    print(f"{len(population)} routed nets over {args.min_length:g} um in {origin}")
    print(f"{'stage':14s} {'matched':>8s} {'unmatched':>10s} {'median':>8s} {'p95 error':>10s}  "
          f"limits +-{MEDIAN_LIMIT:.0%}, {P95_LIMIT:.0%}")
    for stage in args.stages:
        delays, unannotated = estimates[stage]
        rows = []
        for net in population:
            (driver, load), reference_ps = chosen[net]
            length = lengths[net]
            row = {"net": net, "length_um": length["total"],
                   "layers": " ".join(f"{layer}:{length['layers'][layer]:g}" for layer in layer_names
                                      if length["layers"][layer]),
                   "vias": length["vias"], "loads": len(final[net]["loads"]), "load": load,
                   "stage_ps": "", "reference_ps": reference_ps, "ratio": "", "status": "matched"}
            if net not in delays:
                row["status"] = "unmatched: net not at this stage"
            elif (driver, load) not in delays[net]["loads"]:
                row["status"] = "unmatched: driver or load not on this net at this stage"
            elif net in unannotated:
                row["status"] = "unmatched: no parasitics at this stage"
            elif delays[net]["loads"][(driver, load)] is None:
                row["status"] = "unmatched: no wire arc at this stage"
            else:
                row["stage_ps"] = delays[net]["loads"][(driver, load)]
                row["ratio"] = row["stage_ps"] / reference_ps
            rows.append(row)

        table = out_dir / f"rc_{STAGES[stage]}.csv"
        with open(table, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/rc_correlation.py from {stage}.def and its SPEF "
                         f"against {origin}\n")
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
            writer.writeheader()
            for row in rows:
                writer.writerow({name: f"{value:.5g}" if isinstance(value, float) else value
                                 for name, value in row.items()})

        # Unmatched nets stay in the table and the count, and the figures are
        # taken over the matched nets alone.
        ratios = [row["ratio"] for row in rows if row["status"] == "matched"]
        unmatched = len(rows) - len(ratios)
        if not ratios:
            print(f"rc_correlation: no net of {stage} matches the final layout", file=sys.stderr)
            return 2
        median = statistics.median(ratios)
        error95 = percentile([abs(ratio - 1.0) for ratio in ratios], 0.95)
        verdict = "PASS" if abs(median - 1.0) <= MEDIAN_LIMIT and error95 <= P95_LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{STAGES[stage]:14s} {len(ratios):8d} {unmatched:10d} {median:8.3f} {error95:10.1%}  {verdict}")
        summary["stages"][STAGES[stage]] = {"matched": len(ratios), "unmatched": unmatched, "median": median,
                                           "p95_error": error95, "verdict": verdict}
    (out_dir / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"per-net tables: {out_dir}/rc_*.csv")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
