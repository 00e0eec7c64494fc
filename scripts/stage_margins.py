#!/usr/bin/env python3
# =============================================================================
# stage_margins.py : setup slack lost per stage to sign-off
# =============================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = {"placement": "6_place", "clock_tree": "7_cts", "global_route": "8_groute"}
PERIOD_SHARE = 0.10


class InputError(Exception):
    pass


def stage_slack(reports, stage):
    path = reports / f"{stage}_timing.rpt"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    match = re.search(r"^worst slack max (-?\d+(?:\.\d+)?)$", text, re.MULTILINE)
    if not match:
        raise InputError(f"{path} has no line 'worst slack max'")

    # The stages load both corners, and setup must bind at the slow one
    corner = re.search(r"^Path Type: max\s*\nCorner: (\S+)", text, re.MULTILINE)
    if not corner or corner.group(1) != "slow":
        raise InputError(f"{path}: the worst setup path is not reported at the slow corner")
    return float(match.group(1))


def clock_period(sdc):
    match = re.search(r"^create_clock -name clk\s+-period (\d+(?:\.\d+)?)", sdc.read_text(), re.MULTILINE)
    if not match:
        raise InputError(f"{sdc} defines no period for clk")
    return float(match.group(1))


def read_margins(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    margins = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                margins[row["stage"]] = float(row["margin_ns"])
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path}: unreadable row {row}")
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise InputError(f"{path} has no margin for {', '.join(missing)}")
    return margins


# Sign-off slack of a whole run on the same routed DEF, or None
def signoff_slack(report, routed_def):
    if not report.is_file():
        return None, f"not run ({report} is missing)"
    try:
        data = json.loads(report.read_text())
    except ValueError as error:
        raise InputError(f"{report}: {error}")
    if data.get("not_run"):
        return None, f"not run (the run left out {', '.join(data['not_run'])})"
    slack = data.get("figures", {}).get("setup_slack_ns")
    if not isinstance(slack, (int, float)):
        raise InputError(f"{report} has no figure setup_slack_ns")
    layouts = [digest for name, digest in data.get("inputs", {}).items() if name.endswith(".def")]
    if not layouts:
        raise InputError(f"{report} lists no DEF among its inputs")
    if hashlib.sha256(routed_def.read_bytes()).hexdigest() not in layouts:
        return None, f"stale (the run read another layout than {routed_def})"
    return float(slack), f"{report.parent.name}, verdict {data.get('verdict')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", default=ROOT / "build/signoff/sfdec/report.json")
    parser.add_argument("--reports", default=ROOT / "build/pnr/reports")
    parser.add_argument("--routed-def", default=ROOT / "build/pnr/10_final.def")
    parser.add_argument("--margins", default=ROOT / "flow/tech/margins.csv")
    parser.add_argument("--sdc", default=ROOT / "constraints/func.sdc")
    parser.add_argument("--csv", help="table of the figures")
    args = parser.parse_args()

    try:
        period = clock_period(Path(args.sdc))
        margins = read_margins(Path(args.margins))
        slacks = {name: stage_slack(Path(args.reports), stage) for name, stage in STAGES.items()}
        if not Path(args.routed_def).is_file():
            raise InputError(f"{args.routed_def} is missing")
        final, source = signoff_slack(Path(args.report), Path(args.routed_def))
    except InputError as error:
        print(f"stage_margins: {error}", file=sys.stderr)
        return 2

    cap = PERIOD_SHARE * period
    failed = final is None
    rows = []
    print(f"sign-off setup slack: {'-' if final is None else f'{final:.3f} ns'}, {source}")
    print(f"{'stage':14s} {'slack':>8s} {'lost':>8s} {'margin':>8s}  cap {cap:.2f} ns")
    for name, slack in slacks.items():
        margin = margins[name]
        lost = None if final is None else slack - final
        if margin > cap + 1e-9:
            verdict = "FAIL margin over the cap"
        elif lost is None:
            verdict = "FAIL sign-off not run"
        elif lost > margin + 1e-9:
            verdict = "FAIL lost more than the margin"
        else:
            verdict = "ok"
        failed |= verdict != "ok"
        shown = "-" if lost is None else f"{lost:.3f}"
        print(f"{name:14s} {slack:8.3f} {shown:>8s} {margin:8.2f}  {verdict}")
        rows.append({"stage": name, "stage_slack_ns": slack, "signoff_slack_ns": final,
                     "lost_ns": lost, "margin_ns": margin, "verdict": verdict})

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    print("stage_margins: FAIL" if failed else "stage_margins: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
