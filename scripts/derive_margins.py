#!/usr/bin/env python3
# =============================================================================
# derive_margins.py : stage margins from per-endpoint slack losses
# =============================================================================

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_margins import (AIM_ROW, CORNER, FINAL, HOLD_CLASSES, HOLD_CORNER, HOLD_MODES, HOLD_STAGES,
                           MENDED, MODE, PERIOD_SHARE, POPULATION, REPAIRED, ROUTED, STAGES, InputError,
                           aim_parts, aim_summary, hold_class, load_all, load_hold, print_hold_unmatched,
                           percentile, print_unmatched, read_margins)
from relative_paths import relative  # noqa: E402

# Margins are whole steps of 0.05 ns, so that a rerun of the same layout that
# moves a slack by a few picoseconds keeps its margin.
STEP = 0.05

# Hold losses are about a tenth of the setup losses, so their step is finer
HOLD_STEP = 0.01

COLUMNS = ["stage", "check", "margin_ns", "largest_loss_ns", "p95_loss_ns", "median_loss_ns",
           "endpoints", "not_timed", "run", "basis"]

# The table holds three groups of rows, each with its title line, in this
# order: setup margins, the hold aim and the hold margins
GROUPS = ("setup", "aim", "hold")
TITLES = {"setup": "# derive_margins.py from", "aim": "# derive_margins.py --check aim",
          "hold": "# derive_margins.py --check hold"}


def row_group(row):
    if row["check"] == "setup":
        return "setup"
    return "aim" if (row["stage"], row["check"]) == AIM_ROW else "hold"


def title_group(line):
    for group in ("aim", "hold", "setup"):
        if line.startswith(TITLES[group]):
            return group
    return None


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def kept_table(path, check):
    """Title lines and rows of every group, as the table holds them; the
    caller replaces those of its own group."""
    path = Path(path)
    titles = {group: [] for group in GROUPS}
    rows = {group: [] for group in GROUPS}
    if not path.is_file():
        return titles, rows
    lines = path.read_text().splitlines()
    for line in lines:
        if line.startswith("#"):
            group = title_group(line)
            if group is None:
                raise InputError(f"{path}: unknown title line '{line}'")
            titles[group].append(line)
    reader = csv.DictReader(line for line in lines if not line.startswith("#"))
    found = list(reader)
    if reader.fieldnames != COLUMNS:
        raise InputError(f"{path} has other columns than {','.join(COLUMNS)}")
    for row in found:
        if row["check"] != "setup" and row["check"] not in HOLD_CLASSES:
            raise InputError(f"{path}: unreadable row {row}")
        rows[row_group(row)].append([row[name] for name in COLUMNS])
    return titles, rows


def write_table(path, check, title, rows, kept):
    titles, kept_rows = kept
    titles[check] = [title]
    kept_rows[check] = rows
    with open(path, "w", newline="") as handle:
        for group in GROUPS:
            for line in titles[group]:
                handle.write(line + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for group in GROUPS:
            writer.writerows(kept_rows[group])


# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

def derive(summary, cap, run, count):
    if "largest" not in summary:
        return cap, f"no endpoint of the {count} worst at sign-off was timed at the stage in {run}"
    largest = summary["largest"]
    where = f"{largest:.3f} ns at {summary['largest_endpoint']}"
    if largest > cap:
        return cap, (f"held at the cap of {cap:.2f} ns; the largest loss of the {count} worst "
                     f"endpoints at sign-off in {run} is {where}, over the cap")
    margin = max(0.0, math.ceil(round(largest / STEP, 6)) * STEP)
    if margin > cap:
        margin = cap
    return margin, (f"largest loss of the {count} worst endpoints at sign-off in {run}, "
                    f"{where}, rounded up to {STEP:.2f} ns")


def setup_rows(stages, margins, run):
    rows = []
    for stage, data in stages.items():
        summary = data["summary"]
        margin, basis = margins[stage]
        figures = [f"{summary[name]:.3f}" if name in summary else ""
                   for name in ("largest", "p95", "median")]
        rows.append([stage, "setup", f"{margin:.2f}", *figures, summary["endpoints"],
                     len(summary["missing"]), run, basis])
    return rows


def write_data(path, run, signoff_dir, reports_dir, signoff, population, stages):
    signoff_dir, reports_dir = relative(signoff_dir), relative(reports_dir)
    with open(path, "w", newline="") as handle:
        handle.write(f"# derive_margins.py from {run}: {signoff_dir} ({MODE}, {CORNER}) and "
                     f"{reports_dir}/*_endpoints.tsv; empty where the stage did not time the endpoint\n")
        writer = csv.writer(handle, lineterminator="\n")
        header = ["rank", "endpoint", "check", "signoff_slack_ns"]
        for stage in STAGES:
            header += [f"{stage}_slack_ns", f"{stage}_loss_ns"]
        writer.writerow(header)
        for rank, endpoint in enumerate(population, 1):
            slack, check = signoff[endpoint]
            row = [rank, endpoint, check, f"{slack:.4f}"]
            for data in stages.values():
                if endpoint in data["endpoints"]:
                    row += [f"{data['endpoints'][endpoint][0]:.4f}", f"{data['losses'][endpoint]:.4f}"]
                else:
                    row += ["", ""]
            writer.writerow(row)


def derive_setup(args):
    try:
        kept = kept_table(args.margins, "setup")
        period, signoff, population, stages = load_all(args.signoff, args.reports, args.pnr,
                                                        args.population)
    except InputError as error:
        print(f"derive_margins: {error}", file=sys.stderr)
        return 2

    cap = math.floor(round(PERIOD_SHARE * period, 6) * 100) / 100
    count = len(population)
    margins = {stage: derive(data["summary"], cap, args.run, count)
               for stage, data in stages.items()}
    print_unmatched(stages)

    data = args.data or "runs/data/margins_endpoints.csv"
    Path(data).parent.mkdir(parents=True, exist_ok=True)
    write_data(data, args.run, args.signoff, args.reports, signoff, population, stages)
    title = (f"# derive_margins.py from {args.run}: late slack lost from each stage to sign-off "
             f"({MODE}, {CORNER}) by the {count} worst endpoints at sign-off")
    write_table(args.margins, "setup", title, setup_rows(stages, margins, args.run), kept)
    for stage, (margin, basis) in margins.items():
        print(f"{stage:13s} {margin:5.2f}  {basis}")
    return 0


# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

def round_up(value):
    return round(math.ceil(round(value / HOLD_STEP, 6)) * HOLD_STEP, 2)


def derive_hold_margin(summary, name, run, count, aim):
    where = f"{summary['largest']:.3f} ns at {summary['largest_endpoint']} ({summary['largest_mode']})"
    population = (f"the {HOLD_CLASSES[name]} among the {count} worst endpoints per mode "
                  f"on the routed layout in {run}")
    if summary["largest"] <= 0:
        return aim, (f"aim of {aim:.2f} ns; none of {population} "
                     f"lost slack, the largest loss is {where}")
    return round_up(aim + summary["largest"]), (f"aim of {aim:.2f} ns plus the largest loss of {population}, "
                                                f"{where}, rounded up to {HOLD_STEP:.2f} ns")


def hold_rows(classes, margins, run):
    rows = []
    for stage, summaries in classes.items():
        for name, summary in summaries.items():
            margin, basis = margins[stage, name]
            rows.append([stage, name, f"{margin:.2f}", f"{summary['largest']:.3f}",
                         f"{summary['p95']:.3f}", f"{summary['median']:.3f}",
                         summary["timed"], len(summary["missing"]), run, basis])
    return rows


def write_hold_data(path, run, reports_dir, references, populations, stages, cells):
    sessions = ",".join(HOLD_STAGES.values())
    reports_dir = relative(reports_dir)
    with open(path, "w", newline="") as handle:
        handle.write(f"# derive_margins.py --check hold from {run}: {reports_dir}/{ROUTED}_hold_*_fast.tsv "
                     f"as reference and {reports_dir}/{{{sessions}}}_hold_*_fast.tsv "
                     f"({HOLD_CORNER}); loss is the stage slack less the reference slack; "
                     f"class hold_bank for the pins of instances of the bank master cell, hold for the rest\n")
        writer = csv.writer(handle, lineterminator="\n")
        header = ["mode", "rank", "endpoint", "class", "check", "routed_slack_ns"]
        for stage in HOLD_STAGES:
            header += [f"{stage}_slack_ns", f"{stage}_loss_ns"]
        writer.writerow(header)
        for mode in HOLD_MODES:
            for rank, endpoint in enumerate(populations[mode], 1):
                slack, check = references[mode][endpoint][:2]
                row = [mode, rank, endpoint, hold_class(cells.get(endpoint)), check, f"{slack:.4f}"]
                for modes in stages.values():
                    data = modes[mode]
                    row += [f"{data['endpoints'][endpoint][0]:.4f}", f"{data['losses'][endpoint]:.4f}"]
                writer.writerow(row)


def derive_hold(args):
    try:
        kept = kept_table(args.margins, "hold")
        _, aim = read_margins(args.margins, "hold")
        references, populations, stages, classes, cells = load_hold(args.reports, args.pnr,
                                                                    args.population)
    except InputError as error:
        print(f"derive_margins: {error}", file=sys.stderr)
        return 2

    print_hold_unmatched(stages)
    missing = sum(len(data["summary"]["missing"]) for modes in stages.values() for data in modes.values())
    if missing:
        print(f"derive_margins: {missing} endpoints of the population were not timed at a stage, "
              f"nothing written", file=sys.stderr)
        return 1

    count = len(populations[HOLD_MODES[0]])
    margins = {(stage, name): derive_hold_margin(summary, name, args.run, count, aim)
               for stage, summaries in classes.items() for name, summary in summaries.items()}

    # With --keep-larger a margin of the table that is larger stays, so that
    # the margins are the largest over the runs of one netlist
    earlier = {(row[0], row[1]): row for row in kept[1]["hold"]}
    rows = hold_rows(classes, margins, args.run)
    if args.keep_larger:
        for index, row in enumerate(rows):
            old = earlier.get((row[0], row[1]))
            if old is not None and float(old[2]) > float(row[2]):
                rows[index] = old[:9] + [f"{old[9]}; kept over {args.run}, whose largest loss here is "
                                         f"{row[3]} ns for a margin of {row[2]} ns"]
                margins[row[0], row[1]] = (float(old[2]), rows[index][9])

    data = args.data or "runs/data/hold_margins_endpoints.csv"
    Path(data).parent.mkdir(parents=True, exist_ok=True)
    write_hold_data(data, args.run, args.reports, references, populations, stages, cells)
    runs = sorted({row[8] for row in rows}, key=lambda name: (name != args.run, name))
    title = (f"{TITLES['hold']} from {' and '.join(runs)}: early slack lost from each stage to the routed layout "
             f"before the ECO on the sign-off extraction ({', '.join(HOLD_MODES)}, {HOLD_CORNER}) "
             f"by the {count} worst endpoints per mode there, the bank macro pins (hold_bank) "
             f"apart from the rest (hold), each added to the aim of {aim:.2f} ns")
    write_table(args.margins, "hold", title, rows, kept)

    print(f"{'stage':13s} {'class':9s} {'endpoints':>9s} {'median':>7s} {'p95':>7s} {'largest':>8s}  "
          f"endpoint of the largest loss")
    for stage, summaries in classes.items():
        for name, summary in summaries.items():
            print(f"{stage:13s} {name:9s} {summary['endpoints']:9d} {summary['median']:7.3f} "
                  f"{summary['p95']:7.3f} {summary['largest']:8.3f}  "
                  f"{summary['largest_endpoint']} ({summary['largest_mode']})")
    for (stage, name), (margin, basis) in margins.items():
        print(f"{stage:13s} {name:9s} {margin:5.2f}  {basis}")
    return 0


# -----------------------------------------------------------------------------
# Hold aim
# -----------------------------------------------------------------------------

def write_aim_data(path, run, signoff_dir, reports_dir, parts):
    signoff_dir, reports_dir = relative(signoff_dir), relative(reports_dir)
    with open(path, "w", newline="") as handle:
        handle.write(f"# derive_margins.py --check aim from {run}: {signoff_dir} ({HOLD_CORNER}) against "
                     f"{reports_dir}/{FINAL}_hold_*_fast.tsv (layout tool on the sign-off extraction of "
                     f"the final layout), and {reports_dir}/{REPAIRED}_hold_*_fast.tsv (the ECO's view after "
                     f"its repair) against the same; spread for the worst endpoints at sign-off, step for "
                     f"the endpoints that the ECO's repair raised by over {MENDED * 1000:.0f} ps over "
                     f"{reports_dir}/{ROUTED}_hold_*_fast.tsv\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["mode", "endpoint", "signoff_rank", "signoff_slack_ns", "final_slack_ns",
                         "spread_ns", "mended", "routed_slack_ns", "repaired_slack_ns", "step_ns"])
        for mode, data in parts.items():
            ranks = {endpoint: rank for rank, endpoint in enumerate(data["population"], 1)}
            for endpoint in sorted(set(data["population"]) | set(data["step"]),
                                   key=lambda endpoint: (ranks.get(endpoint, len(ranks) + 1), endpoint)):
                signoff = data["signoff"].get(endpoint)
                row = [mode, endpoint, ranks.get(endpoint, ""), f"{signoff[0]:.4f}" if signoff else "",
                       f"{data['final'][endpoint][0]:.4f}",
                       f"{data['spread'][endpoint]:.4f}" if endpoint in data["spread"] else ""]
                if endpoint in data["step"]:
                    row += ["yes", f"{data['before'][endpoint][0]:.4f}",
                            f"{data['repaired'][endpoint][0]:.4f}", f"{data['step'][endpoint]:.4f}"]
                else:
                    row += ["no", "", "", ""]
                writer.writerow(row)


# The aim, the hold slack that the ECO keeps after routing, is the layout
# tool's spread from sign-off on the final layout plus the ECO's own step. It
# is measured on a run whose ECO mended endpoints.
def derive_aim(args):
    try:
        kept = kept_table(args.margins, "aim")
        parts = aim_parts(args.signoff, args.reports, args.pnr, args.population)
    except InputError as error:
        print(f"derive_margins: {error}", file=sys.stderr)
        return 2
    (spread, spread_at), (step, step_at), mended = aim_summary(parts)
    if not mended:
        print(f"derive_margins: the ECO of {args.run} mended no endpoint, so its step is not measured; "
              f"nothing written", file=sys.stderr)
        return 2
    aim = max(HOLD_STEP, round_up(max(spread, 0.0) + max(step, 0.0)))
    steps = sorted(value for data in parts.values() for value in data["step"].values())
    spreads = sorted(value for data in parts.values() for value in data["spread"].values())
    basis = (f"largest spread of the layout tool's timing on the sign-off extraction over sign-off, "
             f"{spread:.3f} ns at {spread_at[1]} ({spread_at[0]}) among the {args.population} worst "
             f"endpoints per mode at sign-off in {args.run}, plus the ECO's largest own step, "
             f"{step:.3f} ns at {step_at[1]} ({step_at[0]}) over the {mended} endpoints it mended, "
             f"rounded up to {HOLD_STEP:.2f} ns")
    data = args.data or "runs/data/hold_aim_endpoints.csv"
    Path(data).parent.mkdir(parents=True, exist_ok=True)
    write_aim_data(data, args.run, args.signoff, args.reports, parts)
    title = (f"{TITLES['aim']} from {args.run}: hold slack that the ECO keeps after routing, the spread "
             f"between the layout tool and sign-off ({', '.join(HOLD_MODES)}, {HOLD_CORNER}) plus the "
             f"ECO's own step; in the eco row, largest_loss_ns is the sum, p95 and median the step's")
    row = [AIM_ROW[0], AIM_ROW[1], f"{aim:.2f}", f"{max(spread, 0.0) + max(step, 0.0):.3f}",
           f"{percentile(steps, 0.95):.3f}", f"{steps[len(steps) // 2]:.3f}",
           mended, 0, args.run, basis]
    write_table(args.margins, "aim", title, [row], kept)
    print(f"spread (layout tool less sign-off) over {len(spreads)} endpoints: median "
          f"{spreads[len(spreads) // 2]:.4f}, largest {spread:.4f} ns at {spread_at[1]} ({spread_at[0]})")
    print(f"ECO step (its view less the layout tool on the routed result) over {mended} mended endpoints: "
          f"median {steps[len(steps) // 2]:.4f}, largest {step:.4f} ns at {step_at[1]} ({step_at[0]})")
    print(f"aim {aim:.2f} ns  {basis}")
    return 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", help="folder of a whole sign-off run, setup only")
    parser.add_argument("--check", choices=("setup", "aim", "hold"), default="setup")
    parser.add_argument("--run", required=True, help="name of the run in the records")
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--pnr", default="build/pnr")
    parser.add_argument("--population", type=int, default=POPULATION)
    parser.add_argument("--margins", default="flow/tech/margins.csv")
    parser.add_argument("--data", help="per-endpoint losses, by default in runs/data")
    parser.add_argument("--keep-larger", action="store_true",
                        help="hold: keep a larger margin that the table already holds")
    args = parser.parse_args()

    if args.check == "hold":
        if args.signoff:
            parser.error("the hold margins are derived against the routed layout, not a sign-off run")
        return derive_hold(args)
    if args.check == "aim":
        if not args.signoff:
            parser.error("the hold aim needs a sign-off run folder")
        return derive_aim(args)
    if not args.signoff:
        parser.error("the setup margins need a sign-off run folder")
    return derive_setup(args)


if __name__ == "__main__":
    sys.exit(main())
