#!/usr/bin/env python3
# =============================================================================
# check_margins.py : setup slack lost per endpoint against stage margins
# =============================================================================
"""Hold the late slack that each near-critical endpoint loses from a layout
stage to sign-off to that stage's margin, and each margin to a tenth of the
clock period.

    check_margins.py SIGNOFF_DIR [--reports build/pnr/reports] [--pnr build/pnr]
                     [--margins flow/tech/margins.csv] [--population 1000]

Exit 0 when every stage keeps its margin, 1 when one does not, 2 when an
input is missing, unreadable or of another layout.
"""

import argparse
import csv
import hashlib
import json
import math
import re
import statistics
import sys
from pathlib import Path

STAGES = {
    "placement": "6_place",
    "clock_tree": "7_cts",
    "global_route": "8_groute",
}
MODE = "func"
CORNER = "slow_1p08V_125C"
LATE_CHECKS = ("setup", "recovery", "output setup")
POPULATION = 1000
PERIOD_SHARE = 0.10

SCENE = "func_slow"
REPORT_TOLERANCE = 0.0006


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

def signoff_period(signoff_dir):
    path = Path(signoff_dir) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    period = figures.get("period_clk_ns", figures.get("period_ns"))
    if not isinstance(period, (int, float)) or period <= 0:
        raise InputError(f"{path} has no figure period_clk_ns")
    return period, report.get("inputs", {})


def signoff_endpoints(signoff_dir):
    """Worst late slack per endpoint, over every row that times it."""
    path = Path(signoff_dir) / "timing" / MODE / CORNER / "sta.tsv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
                continue
            if len(fields) != 7 or fields[2] not in LATE_CHECKS:
                raise InputError(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                slack = float(fields[4])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed slack '{fields[4]}'")
            endpoint = fields[5]
            if endpoint not in endpoints or slack < endpoints[endpoint][0]:
                endpoints[endpoint] = (slack, fields[2])
    if not endpoints:
        raise InputError(f"{path} has no late slack rows")
    return endpoints


# The sign-off report keeps a hash of the DEF it checked
def check_same_layout(inputs, pnr_dir):
    final_def = Path(pnr_dir) / "10_final.def"
    recorded = [digest for name, digest in inputs.items() if name.endswith("10_final.def")]
    if not recorded:
        raise InputError("the sign-off report lists no 10_final.def among its inputs")
    if not final_def.is_file():
        raise InputError(f"{final_def} is missing")
    digest = hashlib.sha256()
    with open(final_def, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in recorded:
        raise InputError(f"the sign-off run checked another layout than {final_def}")


# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

def stage_endpoints(reports_dir, stage):
    path = Path(reports_dir) / f"{STAGES[stage]}_endpoints.tsv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    if not body or body[0] != "endpoint\tcheck\tslack_ns\tstartpoint":
        raise InputError(f"{path} has no header line")
    endpoints = {}
    for line in body[1:]:
        fields = line.split("\t")
        try:
            endpoints[fields[0]] = (float(fields[2]), fields[1])
        except (IndexError, ValueError):
            raise InputError(f"{path}: unparsed line '{line}'")
    if not endpoints:
        raise InputError(f"{path} has no endpoints")
    return endpoints


# The endpoint file and the scene report come from the same stage session,
# so a disagreement means that one of them is left over from another run.
def scene_report(reports_dir, stage, endpoints):
    path = Path(reports_dir) / f"{STAGES[stage]}_scenes.rpt"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    row = re.search(rf"^{SCENE}\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", text, re.MULTILINE)
    applied = re.search(r"^setup_net is the setup slack less the stage margin of (-?[\d.]+) ns$",
                        text, re.MULTILINE)
    if not text.startswith("scene") or not row or not applied:
        raise InputError(f"{path} has no row {SCENE} or no stage margin line")
    setup, setup_net = float(row.group(1)), float(row.group(2))
    worst = min(slack for slack, _ in endpoints.values())
    if abs(setup - worst) > REPORT_TOLERANCE:
        raise InputError(f"{path} gives {setup:.3f} ns, its endpoint file {worst:.3f} ns")
    return {"slack": setup, "slack_less_margin": setup_net, "applied_margin": float(applied.group(1))}


# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

def read_margins(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    margins = {}
    for row in rows:
        try:
            margins[row["stage"]] = float(row["margin_ns"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unreadable row {row}")
    for stage in STAGES:
        if stage not in margins:
            raise InputError(f"{path} has no margin for {stage}")
    return margins


# -----------------------------------------------------------------------------
# Losses
# -----------------------------------------------------------------------------

def worst_endpoints(signoff, count):
    return sorted(signoff, key=lambda endpoint: (signoff[endpoint][0], endpoint))[:count]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def stage_losses(population, signoff, stage):
    losses = {endpoint: stage[endpoint][0] - signoff[endpoint][0]
              for endpoint in population if endpoint in stage}
    missing = [endpoint for endpoint in population if endpoint not in stage]
    summary = {"endpoints": len(losses), "missing": missing}
    if losses:
        largest = max(losses, key=lambda endpoint: (losses[endpoint], endpoint))
        summary.update(median=statistics.median(losses.values()),
                       p95=percentile(losses.values(), 0.95),
                       largest=losses[largest], largest_endpoint=largest)
    return losses, summary


def load_all(signoff_dir, reports_dir, pnr_dir, count):
    if count < 1:
        raise InputError(f"a population of {count} endpoints")
    period, inputs = signoff_period(signoff_dir)
    check_same_layout(inputs, pnr_dir)
    signoff = signoff_endpoints(signoff_dir)
    population = worst_endpoints(signoff, count)
    stages = {}
    for stage in STAGES:
        endpoints = stage_endpoints(reports_dir, stage)
        losses, summary = stage_losses(population, signoff, endpoints)
        summary.update(scene_report(reports_dir, stage, endpoints))
        summary["signoff_only"] = sorted(set(signoff) - set(endpoints))
        summary["stage_only"] = sorted(set(endpoints) - set(signoff))
        stages[stage] = {"endpoints": endpoints, "losses": losses, "summary": summary}
    return period, signoff, population, stages


def print_unmatched(stages):
    for stage, data in stages.items():
        summary = data["summary"]
        for side, names in (("sign-off only", summary["signoff_only"]),
                            (f"{stage} only", summary["stage_only"])):
            print(f"{stage}: {len(names)} endpoints timed at {side}")
            for name in names:
                print(f"  {name}")
        for name in summary["missing"]:
            print(f"{stage}: not timed at the stage, in the population: {name}")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="folder of a whole sign-off run")
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--pnr", default="build/pnr")
    parser.add_argument("--margins", default="flow/tech/margins.csv")
    parser.add_argument("--population", type=int, default=POPULATION)
    args = parser.parse_args()

    try:
        margins = read_margins(args.margins)
        period, signoff, population, stages = load_all(args.signoff, args.reports, args.pnr,
                                                        args.population)
    except InputError as error:
        print(f"check_margins: {error}", file=sys.stderr)
        return 2

    cap = PERIOD_SHARE * period
    edge = signoff[population[-1]][0]
    print(f"population: the {len(population)} worst of {len(signoff)} late endpoints at sign-off "
          f"({MODE}, {CORNER}), slack up to {edge:.3f} ns")
    print_unmatched(stages)

    print(f"{'stage':13s} {'median':>7s} {'p95':>7s} {'largest':>8s} {'margin':>7s} {'applied':>8s} "
          f"{'slack':>7s} {'less margin':>11s}  verdict")
    failed = 0
    for stage, data in stages.items():
        summary = data["summary"]
        margin = margins[stage]
        faults = []
        if margin > cap + 1e-9:
            faults.append(f"margin over {cap:.2f} ns")
        if abs(summary["applied_margin"] - margin) > 1e-6:
            faults.append("the stage ran with another margin than the table's")
        if summary["missing"]:
            faults.append(f"not timed at the stage: {len(summary['missing'])} of the set")
        if "largest" in summary and summary["largest"] > margin + 1e-9:
            faults.append(f"lost more than the margin at {summary['largest_endpoint']}")
        verdict = "FAIL " + ", ".join(faults) if faults else "ok"
        failed += bool(faults)
        figures = "".join(f" {summary[name]:7.3f}" if name in summary else f" {'-':>7s}"
                          for name in ("median", "p95"))
        largest = f"{summary['largest']:8.3f}" if "largest" in summary else f"{'-':>8s}"
        print(f"{stage:13s}{figures} {largest} {margin:7.2f} {summary['applied_margin']:8.2f} "
              f"{summary['slack']:7.3f} {summary['slack_less_margin']:11.3f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
