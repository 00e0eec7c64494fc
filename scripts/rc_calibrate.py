#!/usr/bin/env python3
# =============================================================================
# rc_calibrate.py : RC table and correlation data from the final layout
# =============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STAGE_TABLES = ["placement", "clock_tree", "global_route"]

sys.path.insert(0, str(ROOT / "scripts"))
from rc_correlation import InputError, plain, read_lengths  # noqa: E402


# Total resistance and capacitance of each net, by its plain name
def read_spef_totals(path):
    if not Path(path).is_file():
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
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], plain(fields[1]))
                totals[net] = [0.0, float(fields[2])]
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


# Cut resistance per layer, in ohms, from the technology LEF
def read_cut_resistance(path):
    cuts = {}
    layer = None
    kind = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer:
            kind = words[1]
        elif words[0] == "RESISTANCE" and kind == "CUT" and len(words) == 2:
            cuts[layer] = float(words[1])
        elif words[0] == "END":
            kind = None
    if not cuts:
        raise InputError(f"{path} gives no cut resistance")
    return cuts


def read_stage_table(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        raise InputError(f"{path} has no rows")
    return {row["net"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rc-dir", default=ROOT / "build/measure/rc", help="output folder of rc_correlation.py")
    parser.add_argument("--out", default=ROOT / "build/measure/rc_calibrated")
    parser.add_argument("--table", help="also write the table here, for example flow/tech/rc.csv")
    parser.add_argument("--data", help="also write the per-net data here, for example runs/data/rc_correlation.csv")
    args = parser.parse_args()
    rc_dir = Path(args.rc_dir)
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        summary_file = rc_dir / "summary.json"
        if not summary_file.is_file():
            raise InputError(f"{summary_file} is missing; run scripts/rc_correlation.py first")
        summary = json.loads(summary_file.read_text())
        lengths = read_lengths(rc_dir / "lengths.txt")
        totals = read_spef_totals(summary["reference"])
        cuts = read_cut_resistance(summary["tech_lef"])
        tables = {name: read_stage_table(rc_dir / f"rc_{name}.csv") for name in STAGE_TABLES}
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"rc_calibrate: {error}", file=sys.stderr)
        return 2

    # -------------------------------------------------------------------------
    # Per-layer fit with the vias at the kit's cut resistance
    # -------------------------------------------------------------------------

    # Every via of a signal route is taken at the Metal1 to Metal5 cut value,
    # which the kit gives alike for Via1 to Via4.
    via_ohms = cuts["Via1"]
    if any(cuts[via] != via_ohms for via in ("Via2", "Via3", "Via4")):
        print(f"rc_calibrate: Via1 to Via4 differ in resistance: {cuts}", file=sys.stderr)
        return 2
    nets = [net for net in totals if net in lengths and lengths[net]["total"] > 0.0]
    design = numpy.array([[lengths[net]["layers"][layer] for layer in SIGNAL_LAYERS] for net in nets])
    vias = numpy.array([lengths[net]["vias"] for net in nets], dtype=float)
    wire_ohms = numpy.array([totals[net][0] for net in nets]) - vias * via_ohms
    capacitance = numpy.array([totals[net][1] for net in nets])
    r_fit = numpy.linalg.lstsq(design, wire_ohms, rcond=None)[0] / 1000.0
    c_fit = numpy.linalg.lstsq(design, capacitance, rcond=None)[0]
    if numpy.any(r_fit <= 0.0) or numpy.any(c_fit <= 0.0):
        print(f"rc_calibrate: the fit gave a value of zero or below: R {r_fit}, C {c_fit}", file=sys.stderr)
        return 1

    long_rows = numpy.array([lengths[net]["total"] > summary["min_length"] for net in nets])
    modelled_r = design @ r_fit * 1000.0 + vias * via_ohms
    for name, modelled, measured in (("R", modelled_r, wire_ohms + vias * via_ohms),
                                     ("C", design @ c_fit, capacitance)):
        ratio = modelled[long_rows] / measured[long_rows]
        print(f"{name} of the long nets from their routed lengths and vias: median {numpy.median(ratio):.3f}, "
              f"95th percentile of the error {numpy.percentile(numpy.abs(ratio - 1.0), 95):.1%}")

    # Estimates by one value a micron take the layers and vias of the long
    # routed nets, clocks and signals apart.
    def blend(selected):
        rows = [nets.index(net) for net in selected]
        total = sum(lengths[net]["total"] for net in selected)
        return modelled_r[rows].sum() / 1000.0 / total, (design[rows] @ c_fit).sum() / total

    long_nets = [net for index, net in enumerate(nets) if long_rows[index]]
    clock_nets = [net for net in long_nets if net.startswith("clknet_") or net in ("clk", "ring_clk")]
    signal_nets = [net for net in long_nets if net not in clock_nets]
    if not clock_nets or not signal_nets:
        print("rc_calibrate: no long clock or signal nets to blend", file=sys.stderr)
        return 2
    signal = blend(signal_nets)
    clock = blend(clock_nets)

    origin = f"{summary['final_def']} (SHA-256 {summary['final_digest']})"
    table = [f"# Generated by scripts/rc_calibrate.py, a least-squares fit to the sign-off extraction of "
             f"{origin}, vias at {via_ohms:g} ohm from the kit's LEF. Do not edit by hand.",
             "layer,resistance_kohm_per_um,capacitance_pf_per_um,source"]
    for index, layer in enumerate(SIGNAL_LAYERS):
        table.append(f"{layer},{r_fit[index]:.5e},{c_fit[index]:.5e},fit to {len(nets)} routed nets")
    table.append(f"signal,{signal[0]:.5e},{signal[1]:.5e},layers and vias of {len(signal_nets)} long signal nets")
    table.append(f"clock,{clock[0]:.5e},{clock[1]:.5e},layers and vias of {len(clock_nets)} long clock nets")
    # Rows of the clock trunk rule come from the kit's LEF and stay
    if args.table and Path(args.table).is_file():
        kept = [line for line in Path(args.table).read_text().splitlines()
                if line.startswith("clock_rule_") or line.startswith("# Rows clock_rule_")]
        table = table[:1] + [line for line in kept if line.startswith("#")] + table[1:] + \
            [line for line in kept if not line.startswith("#")]
    text = "\n".join(table) + "\n"
    (out_dir / "rc.csv").write_text(text)
    if args.table:
        Path(args.table).write_text(text)
    print(text, end="")

    # -------------------------------------------------------------------------
    # Per-net correlation data, one row a net over every stage
    # -------------------------------------------------------------------------

    columns = ["net", "length_um", "vias", "loads", "reference_ps"] + [f"{name}_ps" for name in STAGE_TABLES]
    rows = []
    for net, first in tables[STAGE_TABLES[0]].items():
        row = {name: first[name] for name in ("net", "length_um", "vias", "loads", "reference_ps")}
        for name in STAGE_TABLES:
            if net not in tables[name]:
                print(f"rc_calibrate: {net} is missing from the {name} table", file=sys.stderr)
                return 2
            row[f"{name}_ps"] = tables[name][net]["stage_ps"]
        rows.append(row)
    header = (f"# Generated by scripts/rc_calibrate.py from the stage estimates against the sign-off "
              f"extraction of {origin}. An empty stage delay is a net unmatched at that stage.\n")
    targets = [out_dir / "rc_correlation.csv"] + ([Path(args.data)] if args.data else [])
    for target in targets:
        target.parent.mkdir(parents=True, exist_ok=True)
        with open(target, "w", newline="") as handle:
            handle.write(header)
            writer = csv.DictWriter(handle, fieldnames=columns, lineterminator="\n")
            writer.writeheader()
            writer.writerows(sorted(rows, key=lambda row: float(row["length_um"])))
    print(f"per-net data of {len(rows)} nets: {', '.join(str(target) for target in targets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
