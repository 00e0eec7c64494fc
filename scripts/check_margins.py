#!/usr/bin/env python3
# =============================================================================
# check_margins.py : setup slack lost per stage against its margin
# =============================================================================
"""Hold the setup slack lost from each layout stage to sign-off to that
stage's recorded margin, and each margin to a tenth of the clock period.

    check_margins.py REPORT.json [--margins flow/tech/margins.csv] [--reports build/pnr/reports]

Exit 0 when every stage keeps its margin, 1 when one does not, 2 when an
input is missing or cannot be read.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

STAGE_REPORTS = {
    "placement": "6_place_timing.rpt",
    "clock_tree": "7_cts_timing.rpt",
    "global_route": "8_groute_timing.rpt",
}
PERIOD_SHARE = 0.10


class InputError(Exception):
    pass


def stage_slack(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    match = re.search(r"^worst slack max (-?[\d.]+)$", path.read_text(), re.MULTILINE)
    if not match:
        raise InputError(f"{path} has no line 'worst slack max'")
    return float(match.group(1))


def signoff_figures(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    for name in ("setup_slack_ns", "period_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path} has no figure {name}")
    return figures["setup_slack_ns"], figures["period_ns"]


def read_margins(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"{path}: {error}")
    margins = {}
    for row in rows:
        try:
            margins[row["stage"]] = float(row["margin_ns"])
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: unreadable row {row}")
    for stage in STAGE_REPORTS:
        if stage not in margins:
            raise InputError(f"{path} has no margin for {stage}")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--margins", default="flow/tech/margins.csv")
    parser.add_argument("--reports", default="build/pnr/reports")
    args = parser.parse_args()

    try:
        signoff_slack, period = signoff_figures(args.report)
        margins = read_margins(args.margins)
        slacks = {stage: stage_slack(Path(args.reports) / name) for stage, name in STAGE_REPORTS.items()}
    except InputError as error:
        print(f"check_margins: {error}", file=sys.stderr)
        return 2

    cap = PERIOD_SHARE * period
    failed = 0
    print(f"{'stage':14s} {'slack':>8s} {'sign-off':>9s} {'lost':>7s} {'margin':>7s}")
    for stage, slack in slacks.items():
        lost = slack - signoff_slack
        margin = margins[stage]
        verdict = "ok"
        if margin > cap + 1e-9:
            verdict = f"FAIL margin over {cap:.2f} ns"
        elif lost > margin + 1e-9:
            verdict = "FAIL lost more than the margin"
        failed += verdict != "ok"
        print(f"{stage:14s} {slack:8.3f} {signoff_slack:9.3f} {lost:7.3f} {margin:7.2f}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
