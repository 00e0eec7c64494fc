#!/usr/bin/env python3
# =============================================================================
# rc_calibrate.py : RC table fitted to the extracted routed nets
# =============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

sys.path.insert(0, str(ROOT / "scripts"))
from rc_correlation import InputError, read_lengths  # noqa: E402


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rc-dir", default=ROOT / "build/measure/rc",
                        help="folder of a correlation run with its extraction")
    parser.add_argument("--out", default=ROOT / "build/measure/rc_calibrated")
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--no-check", action="store_true", help="fit only, without the correlation run")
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
    table = ["layer,resistance_kohm_per_um,capacitance_pf_per_um,source"]
    for index, layer in enumerate(SIGNAL_LAYERS):
        table.append(f"{layer},{r_fit[index]:.5e},{c_fit[index]:.5e},{source}")
    table.append(f"signal,{signal[0]:.5e},{signal[1]:.5e},blend of the layers on {len(signal_nets)} long signal nets")
    table.append(f"clock,{clock[0]:.5e},{clock[1]:.5e},blend of the layers on {len(clock_nets)} long clock nets")
    for via in VIA_LAYERS:
        table.append(f"{via},{r_fit[-1]:.5e},,fit per via")
    (out_dir / "rc.csv").write_text("\n".join(table) + "\n")
    shutil.copy(ROOT / "flow/tech/rc.tcl", out_dir / "rc.tcl")
    print("\n".join(table))
    print(f"proposed table: {out_dir / 'rc.csv'}")

    if args.no_check:
        return 0
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts/rc_correlation.py"), "--out", str(out_dir),
         "--extracted", str(rc_dir), "--rc-script", str(out_dir / "rc.tcl"),
         "--csv", str(out_dir / "rc_correlation_trimmed.csv"), "--min-length", str(args.min_length)])
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
