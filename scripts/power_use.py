#!/usr/bin/env python3
# =============================================================================
# power_use.py : idle and in-use power from simulated activity
# =============================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_power  # noqa: E402
import power_units as units_split  # noqa: E402
from check_margins import file_digest  # noqa: E402
from relative_paths import relative  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

CLK_PERIOD_NS = 8.7
CIF_SECONDS = 0.024          # DAB transmission mode I
SUPERFRAME_CIFS = 5
SIZES = [24, 2, 8, 16, 6, 4, 7, 5]
CIF_BYTES = 24 * sum(SIZES)

# Every net of the flat netlist is recorded, but the timer takes no activity
# for the bank read data, 256 outputs and their 216 loads (0.32% of the
# pins), whatever the SAIF gives. They carry about 2 uW of the workload. A
# share above 1% means that names no longer match between simulation and
# layout.
UNANNOTATED_BOUND = 0.01
POWER_TIMEOUT_S = 1800

# This flow and the sign-off run one workload through one timer and library
CROSS_CHECK_BOUND = 0.02

# A flip-flop whose only moving pin is its clock takes the energy of the
# state-dependent clock-pin group that its state selects, at a clock slew
# between the library's first and fourth index points. The scan flops are
# taken in this order, each with its own pins: a window of the whole
# testbench left no sg13g2_sdfrbpq_1 with its clock alone moving (trial t1)
CHECKED_FLOPS = {
    "sg13g2_sdfrbpq_1": ["D", "Q", "SCD", "SCE", "RESET_B"],
    "sg13g2_sdfrbpq_2": ["D", "Q", "SCD", "SCE", "RESET_B"],
    "sg13g2_sdfrbp_1": ["D", "Q", "Q_N", "SCD", "SCE", "RESET_B"],
    "sg13g2_sdfrbp_2": ["D", "Q", "Q_N", "SCD", "SCE", "RESET_B"],
}
CLOCK_SLEWS_NS = (0.0186, 0.0966, 0.174, 0.3294)
ENERGY_TOLERANCE = 0.02

REPORT_GROUPS = {"Clock": "clock", "Sequential": "sequential",
                 "Combinational": "combinational", "Macro": "macro"}


class PowerError(Exception):
    pass


# -----------------------------------------------------------------------------
# Simulation records
# -----------------------------------------------------------------------------

def read_bench_log(path, kind):
    path = Path(path)
    if not path.is_file():
        raise PowerError(f"simulation log {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    figures = {}
    if kind == "bench":
        for line in lines:
            if line.startswith("POWER ") and len(line.split()) > 2:
                fields = line.split()
                figures[fields[1]] = fields[2:]
        if "POWER PASS" not in lines:
            errors = [line for line in lines if "ERROR" in line][:5]
            raise PowerError(f"{path}: the bench did not pass: {' | '.join(errors) or 'no PASS line'}")
        for key in ("window_ns", "window_cycles", "cifs", "bytes", "superframes"):
            if key not in figures:
                raise PowerError(f"{path}: no POWER {key} line")
    else:
        last = [line for line in lines if not line.startswith("- ")]
        if not last or last[-1].strip() != "BENCH PASS":
            raise PowerError(f"{path}: the testbench did not end with BENCH PASS")
        for line in lines:
            if line.startswith("SUMMARY "):
                figures.update(dict(field.split("=", 1) for field in line.split()[1:] if "=" in field))
    return figures


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    """Net activity of the simulator's SAIF: {net: (T0, T1, TX, TC)}, tick seconds, duration ticks."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"activity {path} is missing or empty")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    tick = duration = None
    nets = {}
    entry = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG \d+\))?\)$")
    in_net = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        match = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", text)
        if match:
            tick = int(match.group(1)) * units[match.group(2)]
            continue
        match = re.match(r"\(DURATION (\d+)\)", text)
        if match:
            duration = int(match.group(1))
            continue
        if text == "(NET":
            in_net = True
            continue
        if in_net and text == ")":
            in_net = False
            continue
        if in_net:
            match = entry.match(text)
            if not match:
                raise PowerError(f"{path}:{number}: unparsed line '{text[:80]}'")
            nets[unescape(match.group(1))] = tuple(int(value or 0) for value in match.groups()[1:])
    if tick is None or duration is None or not nets:
        raise PowerError(f"{path}: no TIMESCALE, DURATION or NET section")
    return nets, tick, duration


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_pin_activity(path, layout, nets, tick, duration, source):
    """The net activity put on the cell pins of each net, which read_saif annotates."""
    by_instance = {}
    ports = []
    missing = []
    for net, pins in layout.nets.items():
        values = nets.get(net)
        if values is None:
            missing.append(net)
            continue
        for instance, pin in pins:
            if instance == "PIN":
                ports.append((pin, values))
            else:
                by_instance.setdefault(instance, []).append((pin, values))
    unit = {1.0: "1 s", 1e-3: "1 ms", 1e-6: "1 us", 1e-9: "1 ns", 1e-12: "1 ps", 1e-11: "10 ps",
            1e-10: "100 ps", 1e-15: "1 fs"}.get(tick)
    if unit is None:
        raise PowerError(f"time unit {tick} s of the activity is not handled")

    def entry(name, values):
        return f"({saif_name(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "sfdec")\n'
                     f'(PROGRAM_NAME "power_use.py from {source}")\n(DIVIDER / )\n(TIMESCALE {unit})\n'
                     f"(DURATION {duration})\n(INSTANCE sfdec\n  (NET\n")
        for port, values in ports:
            handle.write(f"    {entry(port, values)}\n")
        handle.write("  )\n")
        for instance, pins in by_instance.items():
            handle.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n")
            for pin, values in pins:
                handle.write(f"      {entry(pin, values)}\n")
            handle.write("    )\n  )\n")
        handle.write(")\n)\n")
    return missing


# -----------------------------------------------------------------------------
# OpenROAD session
# -----------------------------------------------------------------------------

def run_power(out, def_file, spef, saif, cell_lib):
    for path in (def_file, spef, saif, cell_lib):
        if not Path(path).is_file():
            raise PowerError(f"{path} is missing")
    out.mkdir(parents=True, exist_ok=True)
    for name in ("report.txt", "instances.tsv", "unannotated.txt", "parasitics.txt"):
        (out / name).unlink(missing_ok=True)
    env = dict(os.environ, POWER_DEF=str(def_file), POWER_SPEF=str(spef), POWER_SAIF=str(saif),
               POWER_SDC=str(ROOT / "constraints/func.sdc"), POWER_OUT=str(out), POWER_CELL_LIB=str(cell_lib))
    log = out / "power.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "flow/power.tcl")],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=POWER_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise PowerError(f"the power session ran past {POWER_TIMEOUT_S} s, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "power: done" not in text:
        raise PowerError(f"the power session failed (exit {result.returncode}), see {log}")
    match = re.search(r"power: (\d+) pins", text)
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if not match or not annotated:
        raise PowerError(f"{log}: no pin count or no annotation line")
    return int(match.group(1)), int(annotated.group(1)), time.time() - start


def read_report(path):
    groups = {}
    total = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in REPORT_GROUPS and len(fields) >= 5:
            groups[REPORT_GROUPS[fields[0]]] = float(fields[4]) * 1e3
        if fields and fields[0] == "Total" and len(fields) >= 5:
            total = float(fields[4]) * 1e3
    if len(groups) != len(REPORT_GROUPS) or total is None:
        raise PowerError(f"{path}: the group lines of the power report were not found")
    reference = {units_split.SIGNOFF_FIGURES[group]: value for group, value in groups.items()}
    reference["power_mw"] = total
    return reference


def drivers_without_parasitics(path, layout):
    """Drivers that the SPEF left out, on nets that have a load. The spare
    cells' outputs are open by design, on no net."""
    lines = Path(path).read_text().splitlines()
    if not lines or not re.match(r"Found \d+ unannotated drivers", lines[0]):
        raise PowerError(f"{path}: no count of unannotated drivers")
    spares = units_split.spare_prefix()
    loaded = []
    for line in lines[1:]:
        if line.startswith("Found "):
            break
        instance, _, pin = unescape(line.strip()).rpartition("/")
        net = layout.pin_net.get((instance, pin))
        if net is None and instance.startswith(spares):
            continue
        if net is None or len(layout.nets[net]) > 1:
            loaded.append(line.strip())
    return loaded


def unannotated_pins(path, layout, nets, duration_s, tick):
    """Pins whose activity is not the simulated one."""
    left = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise PowerError(f"{path}:{number}: unparsed line")
        name, origin, density, _ = fields
        instance, _, pin = unescape(name).rpartition("/")
        net = layout.pin_net.get((instance, pin))
        values = nets.get(net)
        if origin == "clock" and values is not None:
            simulated = values[3] / duration_s
            if abs(float(density) - simulated) <= 0.005 * simulated:
                continue
        left.append((name, origin))
    return left


# -----------------------------------------------------------------------------
# One window
# -----------------------------------------------------------------------------

# A layout is known by its DEF's content, as the stages and the margin
# checks know it, so a stage redone to the same DEF keeps its windows
def clock_energy(instances, layout, nets, duration_s, tick, cell_lib):
    """Flip-flops whose only moving pin is the clock, against the library's state-dependent energy."""
    _, groups = liberty_power.read_groups(cell_lib)
    checked = 0
    outside = []
    ratios = []
    for flop, pins in CHECKED_FLOPS.items():
        clock_groups = [group for group in groups if group.cell == flop and group.pin == "CLK"]
        if not clock_groups:
            raise PowerError(f"{cell_lib}: no clock-pin internal power of {flop}")
        for name, (cell, internal, *_) in instances.items():
            if cell != flop:
                continue
            clock = nets.get(layout.pin_net.get((name, "CLK")))
            if clock is None or clock[3] == 0:
                continue
            state = {}
            for pin in pins:
                values = nets.get(layout.pin_net.get((name, pin)))
                if values is None or values[3] != 0 or values[2] != 0:
                    break
                state[pin] = int(values[1] > 0)
            else:
                try:
                    selected = [group for group in clock_groups
                                if group.when and liberty_power.condition_holds(group.when, state)]
                except liberty_power.LibertyError as error:
                    raise PowerError(f"{flop}/CLK: condition not evaluated ({error})")
                selected = selected or [group for group in clock_groups if not group.when]
                energies = [sum(liberty_power.table_energy(group, slew) for group in selected)
                            for slew in CLOCK_SLEWS_NS]
                energy = internal / (clock[3] / duration_s) * 1e12
                checked += 1
                ratios.append(energy / max(energies))
                if not min(energies) * (1 - ENERGY_TOLERANCE) <= energy <= max(energies) * (1 + ENERGY_TOLERANCE):
                    outside.append(f"{name} {energy:.5f} pJ against {min(energies):.5f} to {max(energies):.5f}")
    return checked, outside, max(ratios) if ratios else None


def layout_identity(def_file):
    return {"def_sha256": file_digest(def_file)}


def window(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "window.json").unlink(missing_ok=True)
    pnr = Path(args.pnr)
    signoff = Path(args.signoff)

    figures = read_bench_log(args.log, args.kind)
    nets, tick, duration = read_activity(args.activity)
    duration_s = duration * tick
    if args.kind == "bench":
        start_ns, end_ns = (float(value) for value in figures["window_ns"])
        if abs((end_ns - start_ns) * 1e-9 - duration_s) > CLK_PERIOD_NS * 1e-9:
            raise PowerError(f"activity covers {duration_s * 1e9:.1f} ns, the bench window "
                             f"{end_ns - start_ns:.1f} ns: the recorded window is not the bench's")

    kinds = units_split.read_cell_kinds()
    layout = units_split.Layout(pnr / "10_final.def")
    network = units_split.ClockNetwork(layout, kinds)
    saif = out / "pins.saif"
    missing = write_pin_activity(saif, layout, nets, tick, duration, Path(args.activity).name)

    cell_lib = out / "liberty" / units_split.CELL_LIB.name
    fallbacks = liberty_power.write_copy(units_split.CELL_LIB, cell_lib)
    spef = signoff / "parasitics/typ_1p20V_25C.spef"
    pins, annotated, session_s = run_power(out, pnr / "10_final.def", spef, saif, cell_lib)
    unannotated = unannotated_pins(out / "unannotated.txt", layout, nets, duration_s, tick)
    unknown_nets = {net for net, values in nets.items() if values[2] > duration / 2 and net in layout.nets}
    unknown_pins = sum(len([pin for pin in layout.nets[net] if pin[0] != "PIN"]) for net in unknown_nets)
    unknown_pins -= sum(1 for name, _ in unannotated
                        if layout.pin_net.get(tuple(unescape(name).rsplit("/", 1))) in unknown_nets)
    share = (len(unannotated) + unknown_pins) / pins
    unparsed = drivers_without_parasitics(out / "parasitics.txt", layout)

    instances = units_split.read_instances(out / "instances.tsv")
    groups, units = units_split.split(instances, layout, kinds, network)
    # The power report counts cells without outputs (decap and fill) in its
    # clock group, and the sign-off in combinational.
    reference = read_report(out / "report.txt")
    outputless = sum(values[4] for name, values in instances.items()
                     if not kinds[values[0]].outputs and not kinds[values[0]].macro) * 1e3
    reference["clock_power_mw"] -= outputless
    reference["combinational_power_mw"] += outputless
    failures = units_split.check_totals(groups, reference, "the power report")
    checked, outside, worst_ratio = clock_energy(instances, layout, nets, duration_s, tick, units_split.CELL_LIB)
    # Over the whole testbench nearly every flip-flop's data moves, so that
    # window may leave none to check; the other windows of the layout must
    # check it, and the summary fails where none did
    if not checked and args.kind != "testbench":
        failures.append(f"no scan flip-flop ({', '.join(CHECKED_FLOPS)}) with only its clock moving: "
                        f"the clock-pin energy was not checked")
    failures += [f"clock-pin energy of {line}" for line in outside[:10]]
    if len(outside) > 10:
        failures.append(f"clock-pin energy of {len(outside) - 10} more flip-flops outside the library's range")

    # The sign-off timer reads the kit's library as it stands, so the
    # workload is also measured that way for the cross-check.
    kit = None
    if args.kind == "testbench":
        kit_out = out / "kit_library"
        run_power(kit_out, pnr / "10_final.def", spef, saif, units_split.CELL_LIB)
        kit = read_report(kit_out / "report.txt")
    if share > UNANNOTATED_BOUND:
        failures.append(f"unannotated share {100 * share:.2f}% of {pins} pins, above "
                        f"{100 * UNANNOTATED_BOUND:.0f}%")
    if unparsed:
        failures.append(f"{len(unparsed)} drivers of loaded nets without parasitics (first {unparsed[:3]})")

    record = {
        "name": args.name, "kind": args.kind, "activity": str(args.activity),
        "layout": layout_identity(pnr / "10_final.def"),
        "duration_s": duration_s, "figures": figures,
        "pins": pins, "annotated_pins": annotated, "unannotated_pins": len(unannotated),
        "unknown_nets": len(unknown_nets), "unknown_pins": unknown_pins, "unannotated_share": share,
        "nets_without_activity": len(missing), "session_s": session_s,
        "groups": {group: [value * 1e3 for value in values] for group, values in groups.items()},
        "units": {unit: dict(values) for unit, values in units.items()},
        "total_mw": sum(values[3] for values in groups.values()) * 1e3,
        "kit_library_total_mw": kit["power_mw"] if kit else None,
        "fallback_pins": len(fallbacks), "energy_checked": checked, "energy_worst_ratio": worst_ratio,
        "failures": failures,
    }
    text = [f"# power_use.py window {args.name} from {relative(args.activity)}", "",
            f"Power of the {args.name} window ({duration_s * 1e6:.1f} us), by group (mW)", "",
            units_split.format_table(units_split.GROUP_HEADER, units_split.group_rows(groups)), "",
            f"Power of the {args.name} window, by unit (mW)", "",
            units_split.format_table(units_split.UNIT_HEADER, units_split.unit_rows(units)), "",
            f"activity: {annotated} pins annotated of {pins}, {len(unannotated)} without activity, "
            f"{unknown_pins} on {len(unknown_nets)} nets unknown for over half the window, "
            f"unannotated share {100 * share:.2f}%",
            f"library: {len(fallbacks)} input pins' internal power without a condition limited to the states "
            f"that no condition covers",
            (f"clock-pin energy: {checked} flip-flops with only the clock moving, {len(outside)} outside the "
             f"library's state-dependent range, largest {worst_ratio:.3f} of its top" if checked else
             "clock-pin energy: not checked in this window, no scan flip-flop with only its clock moving"),
            f"power session: {session_s:.0f} s"]
    if kit:
        text.append(f"with the kit's library as read by the timer: {kit['power_mw']:.3f} mW")
    text += [f"FAIL {failure}" for failure in failures]
    (out / "window.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if failures:
        raise PowerError(f"window {args.name} failed")
    (out / "window.json").write_text(json.dumps(record, indent=1))


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def read_record(directory, name):
    path = Path(directory) / name / "window.json"
    if not path.is_file():
        raise PowerError(f"{path} is missing: the {name} window did not finish")
    return json.loads(path.read_text())


def read_seconds(directory, name):
    path = Path(directory) / name / "sim_seconds"
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    try:
        return float(path.read_text().split()[-1])
    except (ValueError, IndexError):
        raise PowerError(f"{path}: unparsed")


def unit_values(record, unit):
    values = record["units"].get(unit, {})
    return sum(values.get(group, 0.0) for group in units_split.GROUPS) * 1e3


def summary(args):
    directory = Path(args.dir)
    idle = read_record(directory, "idle")
    rest = read_record(directory, "rest")
    use = read_record(directory, "use")
    workload = read_record(directory, "workload")
    direct = read_record(directory, "direct") if (directory / "direct/window.json").is_file() else None
    layout_now = layout_identity(Path(args.pnr) / "10_final.def")
    stale = [record["name"] for record in (idle, rest, use, workload) if record.get("layout") != layout_now]
    if stale:
        raise PowerError(f"windows {', '.join(stale)} were measured on another layout than {args.pnr}")
    if direct and direct.get("layout") != layout_now:
        direct = None
    signoff = Path(args.signoff)
    reference = units_split.signoff_reference(signoff / "report.json")
    kinds = units_split.read_cell_kinds()
    layout = units_split.Layout(Path(args.pnr) / "10_final.def")
    network = units_split.ClockNetwork(layout, kinds)
    signoff_groups, signoff_units = units_split.split(
        units_split.read_instances(signoff / "power/instances.tsv"), layout, kinds, network)
    failures = units_split.check_totals(signoff_groups, reference, "sign-off")

    # Window of five CIFs, one superframe of every subchannel
    for record in [use] + ([direct] if direct else []):
        figures = record["figures"]
        superframes = [int(value) for value in figures["superframes"]]
        if int(figures["cifs"][0]) != SUPERFRAME_CIFS or int(figures["bytes"][0]) != SUPERFRAME_CIFS * CIF_BYTES \
                or superframes != [1] * len(SIZES):
            failures.append(f"the {record['name']} window holds {figures['cifs'][0]} CIFs, {figures['bytes'][0]} "
                            f"bytes and superframes {superframes}, not one superframe of every subchannel")
    window_s = use["duration_s"]
    scale = window_s / (SUPERFRAME_CIFS * CIF_SECONDS)

    # Between bursts the registers hold what the traffic left, so the quiet
    # part of the in-use power is the rest window's, not the idle one's. The
    # direct window reads about 4% lower: a register that changes once in it
    # gets a duty between 0 and 1, and the timer, taking D and Q as
    # independent, then puts part of its clock energy in the D != Q state,
    # to which the library gives half the clock-pin energy.
    def in_use(rest_mw, use_mw):
        return rest_mw + (use_mw - rest_mw) * scale

    records = [workload, idle, rest, use] + ([direct] if direct else [])
    columns = ["signoff_workload_mw", "workload_mw", "idle_mw", "rest_mw", "use_window_mw", "in_use_mw"]
    columns += ["direct_mw"] if direct else []

    def row(title, signoff_value, values):
        return [title, signoff_value] + values[:4] + [in_use(values[2], values[3])] + values[4:]

    rows = []
    for group in units_split.GROUPS:
        rows.append(row(units_split.GROUP_TITLES[group], signoff_groups[group][3] * 1e3,
                        [record["groups"][group][3] for record in records]))
    rows.append(row("(leakage, in the rows above)", sum(v[2] for v in signoff_groups.values()) * 1e3,
                    [sum(v[2] for v in record["groups"].values()) for record in records]))
    rows.append(row("total", reference["power_mw"], [record["total_mw"] for record in records]))
    group_count = len(rows)
    order = units_split.unit_order({**signoff_units, **idle["units"], **use["units"]})
    for unit in order:
        rows.append(row(units_split.unit_title(unit),
                        sum(signoff_units.get(unit, {}).get(group, 0.0) for group in units_split.GROUPS) * 1e3,
                        [unit_values(record, unit) for record in records]))

    in_use_total = rows[group_count - 1][6]
    kit_total = workload.get("kit_library_total_mw")
    if kit_total is None:
        raise PowerError("the workload window has no figure with the kit's library")
    difference = kit_total - reference["power_mw"]
    if abs(difference) > CROSS_CHECK_BOUND * reference["power_mw"]:
        failures.append(f"the workload with the kit's library reads {kit_total:.3f} mW, the sign-off "
                        f"{reference['power_mw']:.3f} mW, over {100 * CROSS_CHECK_BOUND:.0f}% apart")
    above = (use["total_mw"] - rest["total_mw"]) * 1e-3 * window_s
    for record in records:
        failures += [f"{record['name']}: {failure}" for failure in record["failures"]]
    if not any(record["energy_checked"] for record in records):
        failures.append("no window checked the clock-pin energy")

    names = [record["name"] for record in records]
    seconds = {name: read_seconds(directory, name) for name in names}
    figures = use["figures"]
    inputs = f"{relative(directory)} on {relative(args.pnr)} and {relative(signoff)}"
    text = [f"# power_use.py summary of {inputs}", "",
            "Power at the typical corner (1.20 V, 25 C) by group and by unit, in mW", "",
            units_split.format_table(["group"] + columns, rows[:group_count]), "",
            units_split.format_table(["unit"] + columns, rows[group_count:]), "",
            f"in use at 576 kbps: {in_use_total:.3f} mW = rest {rest['total_mw']:.3f} mW + "
            f"{above * 1e9:.1f} nJ above rest per superframe of all eight subchannels / "
            f"{SUPERFRAME_CIFS * CIF_SECONDS * 1e3:.0f} ms",
            f"compressed window: {window_s * 1e6:.1f} us, {figures['cifs'][0]} CIFs of {CIF_BYTES} bytes, "
            f"{figures.get('beats', ['?'])[0]} stream beats, one superframe of each subchannel "
            f"(sizes {', '.join(map(str, SIZES))})",
            f"idle window after configuration: {idle['duration_s'] * 1e6:.1f} us, "
            f"rest window after traffic: {rest['duration_s'] * 1e6:.1f} us",
            f"cross-check: the workload test through this flow with the kit's library as the timer reads it "
            f"gives {kit_total:.3f} mW, the sign-off {reference['power_mw']:.3f} mW, difference "
            f"{difference:+.3f} mW ({100 * difference / reference['power_mw']:+.2f}%)",
            f"correction: the internal power without a condition counted only where no condition holds takes "
            f"the workload from {kit_total:.3f} to {workload['total_mw']:.3f} mW "
            f"({workload['total_mw'] - kit_total:+.3f} mW); the sign-off column keeps the timer's reading",
            "clock-pin energy: " + ", ".join(f"{record['name']} {record['energy_checked']} flip-flops, largest "
                                             f"{record['energy_worst_ratio']:.3f}" if record['energy_checked'] else
                                             f"{record['name']} not checked" for record in records)]
    if direct:
        text.append(f"direct: {direct['duration_s'] * 1e3:.1f} ms at 576 kbps simulated give {direct['total_mw']:.3f} mW, "
                    f"{direct['total_mw'] - in_use_total:+.3f} mW from the computed in-use power")
    else:
        text.append("direct: the 120 ms simulation at 576 kbps (make power-direct) was not run")
    text += ["simulation: " + ", ".join(f"{name} {value:.0f} s" for name, value in seconds.items()),
             "unannotated share: " + ", ".join(f"{record['name']} {100 * record['unannotated_share']:.2f}%"
                                                for record in records)]
    text += [f"FAIL {failure}" for failure in failures]
    (directory / "summary.txt").write_text("\n".join(text) + "\n")
    with open(directory / "summary.csv", "w", newline="") as handle:
        handle.write(f"# Generated by scripts/power_use.py summary from {inputs}\n")
        writer = csv.writer(handle)
        writer.writerow(["row"] + columns)
        for values in rows:
            writer.writerow([values[0]] + [f"{value:.4f}" for value in values[1:]])
    print("\n".join(text))
    if failures:
        raise PowerError("the power summary failed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("window", help="power of one simulated window")
    one.add_argument("name")
    one.add_argument("--kind", choices=["bench", "testbench"], default="bench")
    one.add_argument("--activity", required=True, help="SAIF of the simulator")
    one.add_argument("--log", required=True, help="log of the simulation")
    one.add_argument("--pnr", default=ROOT / "build/pnr")
    one.add_argument("--signoff", default=ROOT / "build/signoff/sfdec")
    one.add_argument("--out", required=True)
    every = commands.add_parser("summary", help="idle, in-use and workload power side by side")
    every.add_argument("--dir", default=ROOT / "build/measure/power")
    every.add_argument("--pnr", default=ROOT / "build/pnr")
    every.add_argument("--signoff", default=ROOT / "build/signoff/sfdec")
    args = parser.parse_args()
    try:
        window(args) if args.command == "window" else summary(args)
    except (PowerError, units_split.PowerError) as error:
        print(f"power_use: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
