#!/usr/bin/env python3
# =============================================================================
# flop_clock_energy.py : flop clock energy in ngspice against the Liberty
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_power import LibertyError, condition_holds  # noqa: E402
from relative_paths import relative  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
CELLS = KIT / "libs.ref/sg13g2_stdcell"

PINS = ["Q", "CLK", "D", "RESET_B", "SCD", "SCE", "VDD", "VSS"]

# Held inputs of the ring register in each state, with the level Q must settle to
STATES = {
    "D=Q=1": {"D": 1, "SCE": 0, "SCD": 0, "RESET_B": 1, "Q": 1},
    "D=Q=0": {"D": 0, "SCE": 0, "SCD": 0, "RESET_B": 1, "Q": 0},
}
RING_STATE = "D=Q=1"

# Q may sit this share of the supply away from its level and still count as settled
SETTLED_SHARE = 0.02

PICO = 1e12


class EnergyError(Exception):
    pass


def read_file(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise EnergyError(f"cannot read {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.name == name)]


LIBERTY_TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{'
                           r'|(\w+)\s*\(([^)]*)\)\s*;?'
                           r'|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                           r'|(\}))', re.S)


def parse_group(text, kind, name):
    group = Group(kind, name)
    stack = [group]
    position = 0
    while stack and position < len(text):
        token = LIBERTY_TOKEN.match(text, position)
        if not token or token.end() == position:
            if text[position:].strip() == "":
                break
            raise EnergyError(f"unparsed Liberty text near '{text[position:position + 60].strip()}'")
        position = token.end()
        if token.group(1):
            child = Group(token.group(1), token.group(2).strip().strip('"'))
            stack[-1].children.append(child)
            stack.append(child)
        elif token.group(3):
            stack[-1].complex[token.group(3)] = token.group(4)
        elif token.group(5):
            stack[-1].attributes[token.group(5)] = token.group(6).strip('"')
        else:
            stack.pop()
    return group


def cell_text(library, cell):
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", library, re.M)
    if not start:
        return None
    depth = 1
    for position in range(start.end(), len(library)):
        if library[position] == "{":
            depth += 1
        elif library[position] == "}":
            depth -= 1
            if depth == 0:
                return library[start.end():position]
    raise EnergyError(f"cell {cell} has no closing brace")


def header_number(library, name):
    found = re.search(rf"^\s*{name}\s*:\s*([-\d.eE+]+)\s*;", library, re.M)
    if not found:
        raise EnergyError(f"the Liberty header lacks {name}")
    return float(found.group(1))


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table_at(table, slew):
    values = numbers(table.complex.get("values", ""))
    index = numbers(table.complex.get("index_1", ""))
    if len(values) == 1 and not index:
        return values[0]
    if len(values) != len(index) or len(index) < 2:
        raise EnergyError(f"power table {table.name} has {len(index)} indices and {len(values)} values")

    # Linear between the two nearest indices, extrapolated past either end
    segment = max(1, min(len(index) - 1, next((i for i, x in enumerate(index) if x >= slew), len(index) - 1)))
    x0, x1 = index[segment - 1], index[segment]
    y0, y1 = values[segment - 1], values[segment]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def read_liberty(path, cell_name, slew):
    library = read_file(path)
    library = re.sub(r"/\*.*?\*/", " ", library, flags=re.S).replace("\\\n", " ")
    text = cell_text(library, cell_name)
    if text is None:
        raise EnergyError(f"{path} has no cell {cell_name}")
    cell = parse_group(text, "cell", cell_name)
    clock = cell.find("pin", "CLK")
    if not clock:
        raise EnergyError(f"{cell_name} in {path} has no pin CLK")
    clock = clock[0]

    # Units of the tables, energy in pJ and leakage in pW
    units = {"capacitive_load_unit": r"\(\s*1\s*,\s*pf\s*\)", "voltage_unit": r':\s*"1V"', "time_unit": r':\s*"1ns"',
             "leakage_power_unit": r':\s*"1pW"'}
    for unit, pattern in units.items():
        if not re.search(rf"^\s*{unit}\s*{pattern}", library, re.M | re.I):
            raise EnergyError(f"{path}: {unit} is not the one this script reads (pF, V, ns, pW)")

    # Slew thresholds
    liberty = {"supply": header_number(library, "nom_voltage"),
               "temperature": header_number(library, "nom_temperature"),
               "derate": header_number(library, "slew_derate_from_library")}
    for edge in ("rise", "fall"):
        lower = header_number(library, f"slew_lower_threshold_pct_{edge}")
        upper = header_number(library, f"slew_upper_threshold_pct_{edge}")
        liberty[f"thresholds_{edge}"] = (lower, upper)

        # The table slew times the derate spans the thresholds, so the full ramp is longer
        liberty[f"ramp_{edge}"] = slew * liberty["derate"] / ((upper - lower) / 100)

    # Clock pin capacitance
    for edge in ("rise", "fall"):
        value = clock.attributes.get(f"{edge}_capacitance", clock.attributes.get("capacitance"))
        if value is None:
            raise EnergyError(f"pin CLK of {cell_name} has no capacitance")
        liberty[f"capacitance_{edge}"] = float(value)

    # Internal power groups of the clock pin
    groups = []
    for group in clock.find("internal_power"):
        energy = {}
        for edge in ("rise", "fall"):
            tables = group.find(f"{edge}_power")
            if len(tables) != 1:
                raise EnergyError(f"an internal_power group of {cell_name}/CLK has {len(tables)} {edge}_power tables")
            energy[edge] = table_at(tables[0], slew)
        energy["when"] = group.attributes.get("when")
        groups.append((energy["when"], energy))
    if not groups:
        raise EnergyError(f"pin CLK of {cell_name} has no internal_power group")
    defaults = [energy for when, energy in groups if when is None]
    if len(defaults) != 1:
        raise EnergyError(f"pin CLK of {cell_name} has {len(defaults)} internal_power groups without a condition")
    liberty["default"] = defaults[0]
    liberty["groups"] = [(when, energy) for when, energy in groups if when is not None]

    # Leakage by state
    liberty["leakage"] = [(group.attributes.get("when"), float(group.attributes["value"]))
                          for group in cell.find("leakage_power") if "value" in group.attributes]
    return liberty


def state_figures(liberty, levels, cell_name):
    matching = [energy for when, energy in liberty["groups"] if condition_holds(when, levels)]
    if len(matching) != 1:
        raise EnergyError(f"{len(matching)} internal_power groups of {cell_name}/CLK hold in state {levels}")
    held = dict(levels, CLK=0)
    leakage = [value for when, value in liberty["leakage"] if when and condition_holds(when, held)]
    if len(leakage) != 1:
        raise EnergyError(f"{len(leakage)} leakage_power groups of {cell_name} hold in state {held}")
    return matching[0], leakage[0]


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def subcircuit_ports(spice_path, cell_name):
    found = re.search(rf"^\.subckt\s+{re.escape(cell_name)}\s+(.*)$", read_file(spice_path), re.M | re.I)
    if not found:
        raise EnergyError(f"{cell_name} is not a subcircuit of {spice_path}")
    ports = found.group(1).split()
    if sorted(ports) != sorted(PINS):
        raise EnergyError(f"{spice_path}: {cell_name} has ports {ports}, not {' '.join(PINS)}")
    return ports


def clock_wave(args, liberty, supply):
    period = args.period * 1e-9
    rise = liberty["ramp_rise"] * 1e-9
    fall = liberty["ramp_fall"] * 1e-9
    points = [(0.0, 0.0)]

    # Rising edge a quarter period into each cycle, falling edge three quarters in
    for cycle in range(args.settle + args.cycles):
        start = cycle * period
        points += [(start + period / 4, 0.0), (start + period / 4 + rise, supply),
                   (start + 3 * period / 4, supply), (start + 3 * period / 4 + fall, 0.0)]
    return " ".join(f"{time:.6e} {level:g}" for time, level in points)


def write_deck(path, state, levels, ports, liberty, args):
    supply = liberty["supply"]
    period = args.period * 1e-9
    first = args.settle
    held = args.settle + args.cycles
    nodes = {"Q": "q", "CLK": "clk", "D": "d", "RESET_B": "reset_b", "SCD": "scd", "SCE": "sce",
             "VDD": "vdd", "VSS": "vss"}
    lines = [f"* {args.cell} clock energy in state {state}, written by scripts/flop_clock_energy.py",
             f".lib {Path(args.models) / 'models/cornerMOSlv.lib'} mos_tt",
             f".include {args.spice}",
             f".temp {liberty['temperature']:g}",
             ".option reltol=1e-4",
             "",
             f"Vvdd vdd 0 DC {supply:g}",
             "Vvss vss 0 DC 0"]
    for pin in ("D", "SCE", "SCD", "RESET_B"):
        lines.append(f"V{nodes[pin]} {nodes[pin]} 0 DC {supply * levels[pin]:g}")
    lines += [f"Vclk clk 0 PWL({clock_wave(args, liberty, supply)})",
              f"Xflop {' '.join(nodes[port] for port in ports)} {args.cell}",
              f"Cload q 0 {args.load * 1e-15:g}",
              "",
              f".tran 1p {(held + 1.25) * period:.6e} 0 {args.step:g}p",
              ""]

    # Supply charge in each half cycle, the rising edge in the first half
    for cycle in range(first, held):
        start = cycle * period
        lines += [f".meas tran charge_rise_{cycle} INTEG i(vvdd) FROM={start:.6e} TO={start + period / 2:.6e}",
                  f".meas tran charge_fall_{cycle} INTEG i(vvdd) FROM={start + period / 2:.6e} TO={start + period:.6e}"]

    # Clock source charge, Q level and leakage with the clock held low
    start = first * period
    lines += [f".meas tran clock_rise INTEG i(vclk) FROM={start:.6e} TO={start + period / 2:.6e}",
              f".meas tran clock_fall INTEG i(vclk) FROM={start + period / 2:.6e} TO={start + period:.6e}",
              f".meas tran q_level AVG v(q) FROM={start:.6e} TO={held * period + period:.6e}",
              f".meas tran charge_held INTEG i(vvdd) FROM={held * period:.6e} TO={(held + 1) * period:.6e}",
              ".end"]
    path.write_text("\n".join(lines) + "\n")


def simulate(state, levels, ports, liberty, args):
    out = Path(args.out)
    name = "state_" + "".join(str(levels[pin]) for pin in ("D", "Q"))
    deck = out / f"{name}.cir"
    log = out / f"{name}.log"
    write_deck(deck, state, levels, ports, liberty, args)
    env = dict(os.environ, PDK="ihp-sg13g2")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["ngspice", "-b", deck.name], cwd=out, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise EnergyError(f"ngspice in state {state} did not run: {error}")

    output = log.read_text(errors="replace")
    faults = [line for line in output.splitlines()
              if re.match(r"\s*error", line, re.I) or re.search(r"unknown (model|subckt)|failed", line, re.I)]
    if result.returncode != 0 or faults:
        first = faults[0].strip() if faults else f"exit {result.returncode}"
        raise EnergyError(f"ngspice in state {state} failed ({first}), see {log}")

    measured = {key: float(value) for key, value in
                re.findall(r"^(\w+)\s*=\s*([-+]?\d[\d.]*(?:e[-+]?\d+)?)", output, re.M | re.I)}
    cycles = range(args.settle, args.settle + args.cycles)
    wanted = ([f"charge_rise_{cycle}" for cycle in cycles] + [f"charge_fall_{cycle}" for cycle in cycles]
              + ["clock_rise", "clock_fall", "q_level", "charge_held"])
    missing = [key for key in wanted if key not in measured]
    if missing:
        raise EnergyError(f"ngspice in state {state} gave no {', '.join(missing)}, see {log}")

    supply = liberty["supply"]
    if abs(measured["q_level"] - supply * levels["Q"]) > SETTLED_SHARE * supply:
        raise EnergyError(f"Q averages {measured['q_level']:.3f} V in state {state}, "
                          f"not {supply * levels['Q']:g} V, see {log}")

    # The source current flows into its positive node, so the drawn charge is its negative
    rise = [-measured[f"charge_rise_{cycle}"] * supply * PICO for cycle in cycles]
    fall = [-measured[f"charge_fall_{cycle}"] * supply * PICO for cycle in cycles]
    return {"rise": sum(rise) / len(rise),
            "fall": sum(fall) / len(fall),
            "cycles": [r + f for r, f in zip(rise, fall)],
            "held": -measured["charge_held"] * supply * PICO,
            "clock_rise": -measured["clock_rise"] / supply * 1e15,
            "clock_fall": measured["clock_fall"] / supply * 1e15,
            "deck": deck}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(args, liberty, results):
    slew_rise = liberty["thresholds_rise"]
    lines = [f"# Written by scripts/flop_clock_energy.py from {relative(args.spice)} ({args.cell}), the kit's "
             f"ngspice models (mos_tt) and {relative(args.liberty)}",
             f"# {liberty['supply']:g} V, {liberty['temperature']:g} C, clock period {args.period:g} ns, "
             f"slew {args.slew * 1000:g} ps ({slew_rise[0]:g}-{slew_rise[1]:g}%, derate {liberty['derate']:g}, "
             f"ramp {liberty['ramp_rise'] * 1000:.1f} ps), Q load {args.load:g} fF, "
             f"{args.cycles} cycles after {args.settle}",
             ""]

    lines.append("The supply energy per clock cycle is given in pJ beside the Liberty groups of pin CLK "
                 "at the same slew:")
    lines.append("")
    header = f"{'state':<8}{'rise':>9}{'fall':>9}{'cycle':>9}{'leakage':>10}{'dynamic':>9}" \
             f"{'Liberty state':>15}{'no-when':>9}{'both':>9}{'cycle/state':>13}{'cycle/both':>12}"
    lines += [header, "-" * len(header)]
    for state, result in results.items():
        cycle = result["rise"] + result["fall"]
        group, default = result["group"], liberty["default"]
        state_sum = group["rise"] + group["fall"]
        default_sum = default["rise"] + default["fall"]
        both = state_sum + default_sum
        lines.append(f"{state:<8}{result['rise']:>9.5f}{result['fall']:>9.5f}{cycle:>9.5f}{result['held']:>10.6f}"
                     f"{cycle - result['held']:>9.5f}{state_sum:>15.5f}{default_sum:>9.5f}{both:>9.5f}"
                     f"{cycle / state_sum:>13.2f}{cycle / both:>12.2f}")
        result.update(cycle=cycle, state_sum=state_sum, both=both)
    lines.append("")
    lines.append("Rise and fall are the supply energy in the half cycle that follows each edge, and leakage is "
                 "one period with the clock held low.")
    for state, result in results.items():
        lines.append(f"The Liberty state group of {state} is the one with when \"{result['group']['when']}\".")
    lines.append("")

    # The charge per volt spans the whole edge, with the Miller charge of the
    # clock inverter, so it is not the Liberty's definition of pin capacitance.
    lines.append("The clock source's charge per volt over each edge, the leakage and the spread of the "
                 "measured cycles are listed beside the Liberty's figures:")
    lines.append("")
    header = f"{'state':<8}{'CLK rise fF':>13}{'Liberty':>9}{'CLK fall fF':>13}{'Liberty':>9}" \
             f"{'leakage pW':>12}{'Liberty':>9}{'cycle spread':>14}"
    lines += [header, "-" * len(header)]
    for state, result in results.items():
        spread = (max(result["cycles"]) - min(result["cycles"])) / (sum(result["cycles"]) / len(result["cycles"]))
        lines.append(f"{state:<8}{result['clock_rise']:>13.3f}{liberty['capacitance_rise'] * 1000:>9.3f}"
                     f"{result['clock_fall']:>13.3f}{liberty['capacitance_fall'] * 1000:>9.3f}"
                     f"{result['held'] / (args.period * 1e-9):>12.1f}{result['leakage']:>9.1f}"
                     f"{spread:>14.2%}")
    lines.append("")

    # Verdict on the ring state
    ring = results[RING_STATE]
    nearer = "the state group alone (no-when group as a fallback)" \
        if abs(ring["cycle"] - ring["state_sum"]) < abs(ring["cycle"] - ring["both"]) \
        else "the state group plus the no-when group (both added)"
    lines.append(f"verdict: in state {RING_STATE} the cell draws {ring['cycle']:.4f} pJ per cycle, nearer to "
                 f"{nearer}, {ring['state_sum']:.4f} pJ, than to {ring['both']:.4f} pJ")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock energy per cycle of a scan flop in ngspice, "
                                                 "against its Liberty internal power")
    parser.add_argument("--out", default=ROOT / "build/measure/flop_energy", help="folder for decks and logs")
    parser.add_argument("--cell", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--spice", default=CELLS / "spice/sg13g2_stdcell.spice")
    parser.add_argument("--liberty", default=CELLS / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--models", default=KIT / "libs.tech/ngspice", help="the kit's ngspice folder")
    parser.add_argument("--slew", type=float, default=0.044, help="clock slew in ns, as the Liberty defines it")
    parser.add_argument("--period", type=float, default=40.0, help="clock period in ns")
    parser.add_argument("--load", type=float, default=2.0, help="load on Q in fF")
    parser.add_argument("--settle", type=int, default=3, help="clock cycles before the measurement")
    parser.add_argument("--cycles", type=int, default=4, help="clock cycles measured")
    parser.add_argument("--step", type=float, default=5.0, help="largest time step in ps")
    args = parser.parse_args()

    # ngspice runs in the output folder, so the kit paths must not be relative
    for name in ("spice", "liberty", "models"):
        setattr(args, name, Path(getattr(args, name)).absolute())

    try:
        if not os.environ.get("PDK_ROOT"):
            raise EnergyError("PDK_ROOT is not set")
        if shutil.which("ngspice") is None:
            raise EnergyError("ngspice is not on the path")
        if args.settle < 1 or args.cycles < 1:
            raise EnergyError("--settle and --cycles must be at least 1")
        for path in [args.spice, args.liberty, Path(args.models) / ".spiceinit",
                     Path(args.models) / "models/cornerMOSlv.lib"]:
            if not Path(path).is_file():
                raise EnergyError(f"{path} is missing")

        # Liberty figures
        liberty = read_liberty(args.liberty, args.cell, args.slew)
        ports = subcircuit_ports(args.spice, args.cell)

        # One simulation per state
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(Path(args.models) / ".spiceinit", out / ".spiceinit")
        results = {}
        for state, levels in STATES.items():
            group, leakage = state_figures(liberty, levels, args.cell)
            results[state] = simulate(state, levels, ports, liberty, args)
            results[state].update(group=group, leakage=leakage)

        text = report(args, liberty, results)
        (out / "flop_energy.txt").write_text(text)
        print(text, end="")
        print(f"flop_clock_energy: wrote {out / 'flop_energy.txt'}")
    except (EnergyError, LibertyError, OSError) as error:
        print(f"flop_clock_energy: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
