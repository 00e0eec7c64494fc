#!/usr/bin/env python3
# =============================================================================
# rc_calibrate.py : RC table fitted to the extracted routed nets
# =============================================================================

import argparse
import collections
import csv
import hashlib
import re
import statistics
import shutil
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4"]

sys.path.insert(0, str(ROOT / "scripts"))
from rc_correlation import InputError, percentile, read_lengths, read_table, run_pass  # noqa: E402


# Total resistance and capacitance of each net, by its real name
def read_spef(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key.replace("\\", ""))
                totals[net] = [0.0, float(cap)]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "net"
            elif line.startswith("*END"):
                net = None
            elif section == "res" and net:
                fields = line.split()
                if len(fields) != 4:
                    raise InputError(f"{path}: unparsed line '{line.strip()}'")
                totals[net][0] += float(fields[3])
    if not totals:
        raise InputError(f"{path} has no nets")
    return totals


# The extraction with every net's capacitance scaled to the table's value for
# its routed layers and vias, resistors and tree untouched. Coupling is moved
# to ground on both of its nets, as the timer takes it, before the scaling.
def write_floor_spef(source, target, factors):
    lines = source.read_text().splitlines()
    names = {}
    owners = {}
    moved = collections.defaultdict(list)
    net = None
    section = None
    for line in lines:
        if line.startswith("*D_NET"):
            net = line.split()[1]
        elif net is None:
            match = re.match(r"(\*\d+) (\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith(("*CAP", "*RES", "*END")):
            section = "cap" if line.startswith("*CAP") else None
        elif section == "conn" and line.startswith(("*I", "*P")):
            owners[line.split()[1]] = net
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                other = owners.get(fields[2], fields[2].split(":")[0])
                if other != net:
                    moved[other].append((fields[2], float(fields[3])))

    out = []
    factor = 1.0
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            net = fields[1]
            factor = factors.get(names.get(net, net.replace("\\", "")), 1.0)
            out.append(f"*D_NET {net} {float(fields[2]) * factor:.6g}")
            continue
        if line.startswith("*CAP"):
            section = "cap"
        elif section == "cap" and line.startswith(("*RES", "*END")):
            for index, (node, value) in enumerate(moved.get(net, []), start=1000000):
                out.append(f"{index} {node} {value * factor:.6g}")
            section = None
        elif section == "cap" and len(fields) in (3, 4):
            line = f"{fields[0]} {fields[1]} {float(fields[-1]) * factor:.6g}"
        out.append(line)
    target.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rc-dir", default=ROOT / "build/measure/rc",
                        help="folder of a correlation run with its extraction")
    parser.add_argument("--out", default=ROOT / "build/measure/rc_calibrated")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--no-check", action="store_true", help="fit only, without the correlation run")
    parser.add_argument("--routed-def", help="routed DEF of the extraction, named in the table's comment")
    parser.add_argument("--table", help="also write the table here, for example flow/tech/rc.csv")
    parser.add_argument("--floor", action="store_true",
                        help="time the routed nets with the table's capacitance (needs --routed-def)")
    args = parser.parse_args()
    rc_dir = Path(args.rc_dir)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        layers, lengths = read_lengths(rc_dir / "wire_length.csv")
        totals = read_spef(rc_dir / "extracted.spef")
        vias = {}
        for line in (rc_dir / "wire_length.csv").read_text().splitlines()[1:]:
            fields = line.split()
            vias[fields[1].replace("\\", "")] = float(fields[4])
    except InputError as error:
        print(f"rc_calibrate: {error}", file=sys.stderr)
        return 2

    # Least squares on every routed net: R and C against length per layer and via count
    nets = [net for net in totals if net in lengths and lengths[net]["total"] > 0.0]
    design = numpy.array([[lengths[net][layer] for layer in SIGNAL_LAYERS] + [vias[net]] for net in nets])
    resistance = numpy.array([totals[net][0] for net in nets]) / 1000.0
    capacitance = numpy.array([totals[net][1] for net in nets])
    r_fit = numpy.linalg.lstsq(design, resistance, rcond=None)[0]
    c_fit = numpy.linalg.lstsq(design, capacitance, rcond=None)[0]
    if numpy.any(r_fit[:-1] <= 0.0) or numpy.any(c_fit[:-1] <= 0.0):
        print(f"rc_calibrate: the fit gave a value of zero or below: R {r_fit}, C {c_fit}", file=sys.stderr)
        return 1

    # Resistance follows the routed lengths closely, while capacitance depends
    # on the neighbours, which no per-layer value can know. The spread left on
    # the long nets is the floor for every estimate made with this table.
    long_rows = numpy.array([lengths[net]["total"] > args.min_length for net in nets])
    for name, fit, measured in (("R", r_fit, resistance), ("C", c_fit, capacitance)):
        ratio = (design @ fit)[long_rows] / measured[long_rows]
        print(f"{name} of the long nets from the fit on their routed lengths: median {numpy.median(ratio):.3f}, "
              f"95th percentile of the error {numpy.percentile(numpy.abs(ratio - 1.0), 95):.1%}")

    if args.floor:
        if not args.routed_def:
            print("rc_calibrate: --floor needs --routed-def", file=sys.stderr)
            return 2
        floor_dir = out_dir / "floor"
        floor_dir.mkdir(exist_ok=True)
        factors = {net: float(design[index] @ c_fit) / capacitance[index]
                   for index, net in enumerate(nets) if capacitance[index] > 0.0}
        try:
            write_floor_spef(rc_dir / "extracted.spef", floor_dir / "floor.spef", factors)
            run_pass("extract", args.routed_def, floor_dir, spef=floor_dir / "floor.spef")
            reference = read_table(rc_dir / "extracted.tsv")
            scaled = read_table(floor_dir / "extracted.tsv")
        except (InputError, subprocess.TimeoutExpired) as error:
            print(f"rc_calibrate: {error}", file=sys.stderr)
            return 2
        worst = {}
        for key, delays in reference.items():
            net = key[0]
            if net not in lengths or lengths[net]["total"] <= args.min_length or key[1].startswith("ANTENNA_"):
                continue
            if net not in worst or delays["extracted_ps"] > reference[worst[net]]["extracted_ps"]:
                worst[net] = key
        ratios = [scaled[key]["extracted_ps"] / reference[key]["extracted_ps"] for key in worst.values()]
        print(f"routed nets with the table's capacitance: {len(ratios)} nets, median {statistics.median(ratios):.3f}, "
              f"95th percentile of the error {percentile([abs(ratio - 1.0) for ratio in ratios], 0.95):.1%}")

    # Placement estimates have one value for signals and one for clocks, so
    # they take the mix of layers and vias of the long routed nets.
    def blend(selected):
        rows = numpy.array([[lengths[net][layer] for layer in SIGNAL_LAYERS] + [vias[net]] for net in selected])
        total = sum(lengths[net]["total"] for net in selected)
        return (rows @ r_fit).sum() / total, (rows @ c_fit).sum() / total

    long_nets = [net for net in nets if lengths[net]["total"] > args.min_length]
    clock_nets = [net for net in long_nets if net.startswith("clknet_") or net in ("clk", "ring_clk")]
    signal_nets = [net for net in long_nets if net not in clock_nets]
    if not clock_nets or not signal_nets:
        print("rc_calibrate: no long clock or signal nets to blend", file=sys.stderr)
        return 2
    signal = blend(signal_nets)
    clock = blend(clock_nets)

    source = f"fit to extraction of {len(nets)} routed nets"
    origin = "the routed DEF"
    if args.routed_def:
        digest = hashlib.sha256(Path(args.routed_def).read_bytes()).hexdigest()[:16]
        origin = f"{Path(args.routed_def).name} (SHA-256 {digest})"

    def write_table(signal_note, clock_note):
        table = [f"# Generated by scripts/rc_calibrate.py, a least-squares fit to the extraction of {origin}. "
                 "Do not edit by hand.",
                 "layer,resistance_kohm_per_um,capacitance_pf_per_um,source"]
        for index, layer in enumerate(SIGNAL_LAYERS):
            table.append(f"{layer},{r_fit[index]:.5e},{c_fit[index]:.5e},{source}")
        table.append(f"signal,{signal[0]:.5e},{signal[1]:.5e},{signal_note} on {len(signal_nets)} long signal nets")
        table.append(f"clock,{clock[0]:.5e},{clock[1]:.5e},{clock_note} on {len(clock_nets)} long clock nets")
        for via in VIA_LAYERS:
            table.append(f"{via},{r_fit[-1]:.5e},,fit per via")
        (out_dir / "rc.csv").write_text("\n".join(table) + "\n")
        if args.table:
            Path(args.table).write_text("\n".join(table) + "\n")
        print("\n".join(table))

    write_table("blend of the layers", "blend of the layers")
    shutil.copy(ROOT / "flow/tech/rc.tcl", out_dir / "rc.tcl")
    print(f"proposed table: {out_dir / 'rc.csv'}")
    if args.no_check:
        return 0

    check = [sys.executable, str(ROOT / "scripts/rc_correlation.py"), "--out", str(out_dir),
             "--extracted", str(rc_dir), "--rc-script", str(out_dir / "rc.tcl"),
             "--csv", str(out_dir / "rc_correlation_trimmed.csv"), "--min-length", str(args.min_length)]
    if subprocess.run(check).returncode == 2:
        return 2

    # Placement estimates carry no vias, so how much of the via resistance
    # belongs in the one signal value depends on where the vias sit in each
    # tree. The blend is scaled once so that the long nets' median delay
    # matches the extraction, and the capacitance is left as fitted.
    with open(out_dir / "rc_correlation.csv", newline="") as handle:
        rows = list(csv.DictReader(handle))
    scales = []
    for selected in (signal_nets, clock_nets):
        chosen = set(selected)
        ratios = [float(row["placement_ratio"]) for row in rows if row["net"] in chosen]
        scales.append(statistics.median(ratios) if ratios else 1.0)
    signal = (signal[0] / scales[0], signal[1])
    clock = (clock[0] / scales[1], clock[1])
    write_table(f"blend of the layers with resistance divided by {scales[0]:.3f} to match the median delay",
                f"blend of the layers with resistance divided by {scales[1]:.3f} to match the median delay")
    return subprocess.run(check).returncode


if __name__ == "__main__":
    sys.exit(main())
