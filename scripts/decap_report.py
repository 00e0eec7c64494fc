#!/usr/bin/env python3
# =============================================================================
# decap_report.py : decoupling capacitance and leakage of decap cells
# =============================================================================

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
CELLS = KIT / "libs.ref/sg13g2_stdcell"

DECAP_CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]

# Liberty corner and the MOS model section simulated with it
CORNERS = {
    "slow_1p08V_125C": "mos_ss",
    "typ_1p20V_25C":   "mos_tt",
    "fast_1p32V_m40C": "mos_ff",
}

FREQUENCY = 1e6
REFERENCE_FARADS = 1e-12
POWER_PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class ReportError(Exception):
    pass


def read_file(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def count_components(def_path):
    counts = {}
    declared = None
    seen = 0
    try:
        with open(def_path) as handle:
            for line in handle:
                if declared is None:
                    found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                    if found:
                        declared = int(found.group(1))
                    continue
                text = line.strip()
                if text.startswith("END COMPONENTS"):
                    break
                if not text or text.startswith("+"):
                    continue
                found = re.match(r"-\s+(\S+)\s+(\S+)", text)
                if not found:
                    raise ReportError(f"{def_path}: unparsed line in COMPONENTS: {text[:80]}")
                counts[found.group(2)] = counts.get(found.group(2), 0) + 1
                seen += 1
            else:
                if declared is not None:
                    raise ReportError(f"{def_path}: COMPONENTS has no END")
    except OSError as error:
        raise ReportError(f"cannot read {def_path}: {error.strerror}")
    if declared is None:
        raise ReportError(f"{def_path} has no COMPONENTS section")
    if seen != declared:
        raise ReportError(f"{def_path}: COMPONENTS declares {declared} instances but lists {seen}")
    return counts, declared


def read_lef_sizes(lef_path, masters):
    text = read_file(lef_path)
    sites = {name: float(width) for name, width in
             re.findall(r"^SITE\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY.*?^END\s+\1", text, re.M | re.S)}
    sizes = {}
    for master in masters:
        name = re.escape(master)
        body = re.search(rf"^MACRO\s+{name}\s*$(.*?)^END\s+{name}\s*$", text, re.M | re.S)
        if not body:
            raise ReportError(f"{master} is not a MACRO of {lef_path}")
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.M)
        site = re.search(r"^\s*SITE\s+(\S+)\s*;", body.group(1), re.M)
        if not size or not site or site.group(1) not in sites:
            raise ReportError(f"{lef_path}: no SIZE or known SITE in MACRO {master}")
        width, height = float(size.group(1)), float(size.group(2))
        site_count = width / sites[site.group(1)]
        if abs(site_count - round(site_count)) > 1e-6:
            raise ReportError(f"{lef_path}: {master} is {width} um wide, not a whole number of sites")
        sizes[master] = (round(site_count), width * height)
    return sizes


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def library_value(text, name, path):
    found = re.search(rf"^\s*{name}\s*:\s*([^;]+);", text, re.M)
    if not found:
        raise ReportError(f"{path} has no {name}")
    return found.group(1).strip().strip('"')


def read_liberty(lib_path, masters):
    text = read_file(lib_path)
    unit = re.fullmatch(r"([\d.]+)\s*([munpf]?)W", library_value(text, "leakage_power_unit", lib_path))
    if not unit:
        raise ReportError(f"{lib_path}: unparsed leakage_power_unit")
    watts = float(unit.group(1)) * POWER_PREFIX[unit.group(2)]
    try:
        supply = float(library_value(text, "nom_voltage", lib_path))
        temperature = float(library_value(text, "nom_temperature", lib_path))
    except ValueError:
        raise ReportError(f"{lib_path}: unparsed nom_voltage or nom_temperature")

    leakage = {}
    for master in masters:
        start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(master)}\"?\s*\)\s*\{{", text, re.M)
        if not start:
            raise ReportError(f"{master} is not a cell of {lib_path}")

        # Cell body up to its closing brace
        depth = 1
        position = start.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[start.end():position]

        found = re.search(r"^\s*cell_leakage_power\s*:\s*([^;]+);", body, re.M)
        try:
            leakage[master] = float(found.group(1)) * watts
        except (AttributeError, ValueError):
            raise ReportError(f"{lib_path}: no cell_leakage_power figure for {master}")
    return supply, temperature, leakage


# -----------------------------------------------------------------------------
# Capacitance
# -----------------------------------------------------------------------------

def subcircuit_ports(spice_path, masters):
    text = read_file(spice_path)
    ports = {}
    for master in masters:
        found = re.search(rf"^\.subckt\s+{re.escape(master)}\s+(.*)$", text, re.M | re.I)
        if not found:
            raise ReportError(f"{master} is not a subcircuit of {spice_path}")
        ports[master] = found.group(1).split()
        if sorted(ports[master]) != ["VDD", "VSS"]:
            raise ReportError(f"{spice_path}: {master} has ports {ports[master]}, not VDD and VSS")
    return ports


def write_deck(path, corner, section, supply, temperature, ports, args):
    lines = [f"* Decap capacitance at {corner}, written by scripts/decap_report.py",
             f".lib {Path(args.models) / 'models/cornerMOSlv.lib'} {section}",
             f".include {args.spice}",
             f".temp {temperature:g}",
             ""]

    # One supply source per cell, the plain 1 pF capacitor last
    for index, master in enumerate(ports):
        nodes = " ".join(f"supply{index}" if port == "VDD" else "0" for port in ports[master])
        lines += [f"Vcell{index} supply{index} 0 DC {supply:g} AC 1",
                  f"Xcell{index} {nodes} {master}"]
    lines += [f"Vreference reference 0 DC {supply:g} AC 1",
              f"Creference reference 0 {REFERENCE_FARADS:g}",
              "",
              ".control",
              f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]

    # Every source is 1 V in the AC analysis, so C = -Im(I) / (2 pi f)
    for index in range(len(ports)):
        lines.append(f"let capacitance{index} = -imag(i(vcell{index})) / (2 * pi * real(frequency))")
    names = " ".join(f"capacitance{index}" for index in range(len(ports)))
    lines += ["let capacitance_reference = -imag(i(vreference)) / (2 * pi * real(frequency))",
              f"print {names} capacitance_reference",
              "quit",
              ".endc",
              ".end"]
    path.write_text("\n".join(lines) + "\n")


def simulate(corner, section, supply, temperature, ports, args):
    work = Path(args.work)
    deck = work / f"{corner}.cir"
    log = work / f"{corner}.log"
    write_deck(deck, corner, section, supply, temperature, ports, args)
    env = dict(os.environ, PDK="ihp-sg13g2")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["ngspice", "-b", deck.name], cwd=work, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReportError(f"ngspice at {corner} did not run: {error}")

    output = log.read_text()
    faults = [line for line in output.splitlines()
              if re.match(r"\s*error", line, re.I) or "Unknown model type" in line]
    if result.returncode != 0 or faults:
        first = faults[0].strip() if faults else f"exit {result.returncode}"
        raise ReportError(f"ngspice at {corner} failed ({first}), see {log}")

    values = dict(re.findall(r"^(capacitance\d+|capacitance_reference)\s*=\s*(\S+)$", output, re.M))
    names = [f"capacitance{index}" for index in range(len(ports))] + ["capacitance_reference"]
    try:
        farads = [float(values[name]) for name in names]
    except (KeyError, ValueError):
        raise ReportError(f"ngspice at {corner} gave no capacitance for every cell, see {log}")

    # Stop unless the plain 1 pF capacitor reads back as 1 pF, which checks the
    # sign and scale of the measured current before a cell figure is used.
    if abs(farads[-1] / REFERENCE_FARADS - 1) > 1e-3:
        raise ReportError(f"the 1 pF reference reads {farads[-1]:.4g} F at {corner}, see {log}")
    if not all(math.isfinite(value) and value > 0 for value in farads[:-1]):
        raise ReportError(f"ngspice at {corner} gave a capacitance that is not positive, see {log}")
    return dict(zip(ports, farads))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def print_table(args, declared, counts, sizes, corners):
    print(f"decap_report: {args.def_file}, {declared} components")
    print()
    print(f"{'Cell':16s} {'Count':>8s} {'Sites':>6s} {'Area um2':>12s}")
    for group in (DECAP_CELLS, FILL_CELLS):
        for master in group:
            sites, area = sizes[master]
            print(f"{master:16s} {counts[master]:8d} {sites:6d} {counts[master] * area:12.1f}")
        total_count = sum(counts[master] for master in group)
        total_area = sum(counts[master] * sizes[master][1] for master in group)
        kind = "decap" if group is DECAP_CELLS else "fill"
        print(f"{kind + ' total':16s} {total_count:8d} {'':6s} {total_area:12.1f}")
    print()
    print(f"{'Corner':16s} {'V':>5s} {'degC':>5s} {'Cell':16s} {'C/cell fF':>10s} {'C total nF':>11s} "
          f"{'Leak/cell pW':>13s} {'Leak total uW':>14s}")
    for corner, (supply, temperature, capacitance, leakage) in corners.items():
        condition = f"{corner:16s} {supply:5.2f} {temperature:5.0f}"
        for master in DECAP_CELLS:
            print(f"{condition} {master:16s} {capacitance[master] * 1e15:10.2f} "
                  f"{counts[master] * capacitance[master] * 1e9:11.4f} "
                  f"{leakage[master] * 1e12:13.2f} {counts[master] * leakage[master] * 1e6:14.3f}")
        total_capacitance = sum(counts[master] * capacitance[master] for master in DECAP_CELLS)
        total_leakage = sum(counts[master] * leakage[master] for master in DECAP_CELLS)
        print(f"{condition} {'decap total':16s} {'':10s} {total_capacitance * 1e9:11.4f} "
              f"{'':13s} {total_leakage * 1e6:14.3f}")
    print()
    print(f"Capacitance between VDD and VSS from an AC analysis at {FREQUENCY / 1e6:g} MHz at each "
          f"corner's supply and temperature, leakage from the Liberty files.")


def write_csv(path, args, counts, sizes, corners):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/decap_report.py from {args.def_file}, {args.lef}, the Liberty "
                     f"files in {args.liberty_dir} and an ngspice AC analysis at {FREQUENCY / 1e6:g} MHz\n")
        writer = csv.writer(handle)
        writer.writerow(["cell", "kind", "count", "sites_per_cell", "area_um2", "corner", "supply_v",
                         "temperature_c", "capacitance_per_cell_ff", "capacitance_nf",
                         "leakage_per_cell_pw", "leakage_uw"])
        for master in FILL_CELLS:
            sites, area = sizes[master]
            writer.writerow([master, "fill", counts[master], sites, f"{counts[master] * area:.2f}"] + [""] * 7)
        for master in DECAP_CELLS:
            sites, area = sizes[master]
            for corner, (supply, temperature, capacitance, leakage) in corners.items():
                writer.writerow([master, "decap", counts[master], sites, f"{counts[master] * area:.2f}",
                                 corner, f"{supply:g}", f"{temperature:g}",
                                 f"{capacitance[master] * 1e15:.4f}",
                                 f"{counts[master] * capacitance[master] * 1e9:.6f}",
                                 f"{leakage[master] * 1e12:.4f}",
                                 f"{counts[master] * leakage[master] * 1e6:.6f}"])


def main():
    parser = argparse.ArgumentParser(description="Decap and fill cells of a layout, with their "
                                                 "capacitance and leakage")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--work", default=ROOT / "build/decap", help="folder for the ngspice decks")
    parser.add_argument("--csv", help="CSV file to write")
    parser.add_argument("--lef", default=CELLS / "lef/sg13g2_stdcell.lef")
    parser.add_argument("--liberty-dir", default=CELLS / "lib")
    parser.add_argument("--spice", default=CELLS / "spice/sg13g2_stdcell.spice")
    parser.add_argument("--models", default=KIT / "libs.tech/ngspice", help="the kit's ngspice folder")
    args = parser.parse_args()

    try:
        if not os.environ.get("PDK_ROOT"):
            raise ReportError("PDK_ROOT is not set")
        for path in [args.def_file, args.lef, args.spice, Path(args.models) / ".spiceinit"]:
            if not Path(path).is_file():
                raise ReportError(f"{path} is missing")

        # Instances and sizes
        counts, declared = count_components(args.def_file)
        unlisted = sorted(master for master in counts
                          if re.match(r"sg13g2_(decap|fill)_", master) and master not in DECAP_CELLS + FILL_CELLS)
        if unlisted:
            raise ReportError(f"{args.def_file} holds decap or fill cells that this report does not "
                              f"know: {', '.join(unlisted)}")
        counts = {master: counts.get(master, 0) for master in DECAP_CELLS + FILL_CELLS}
        sizes = read_lef_sizes(args.lef, DECAP_CELLS + FILL_CELLS)

        # Each corner's Liberty figures, then its simulation
        ports = subcircuit_ports(args.spice, DECAP_CELLS)
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(Path(args.models) / ".spiceinit", work / ".spiceinit")
        corners = {}
        for corner, section in CORNERS.items():
            supply, temperature, leakage = read_liberty(Path(args.liberty_dir) / f"sg13g2_stdcell_{corner}.lib",
                                                        DECAP_CELLS)
            capacitance = simulate(corner, section, supply, temperature, ports, args)
            corners[corner] = (supply, temperature, capacitance, leakage)

        print_table(args, declared, counts, sizes, corners)
        if args.csv:
            write_csv(args.csv, args, counts, sizes, corners)
            print(f"decap_report: wrote {args.csv}")
    except (ReportError, OSError) as error:
        print(f"decap_report: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
