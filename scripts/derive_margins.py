#!/usr/bin/env python3
# =============================================================================
# derive_margins.py : stage margins from per-endpoint slack losses
# =============================================================================
"""Write the per-endpoint losses of a run and the margin table derived from
them.

    derive_margins.py SIGNOFF_DIR --run NAME [--reports build/pnr/reports]
                      [--pnr build/pnr] [--population 1000]
                      [--margins flow/tech/margins.csv] [--data runs/data/margins_endpoints.csv]
"""

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_margins import (CORNER, MODE, PERIOD_SHARE, POPULATION, STAGES, InputError,
                           load_all, print_unmatched)

# Margins are whole steps of 0.05 ns, so that a rerun of the same layout that
# moves a slack by a few picoseconds keeps its margin.
STEP = 0.05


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


def write_margins(path, run, count, stages, margins):
    with open(path, "w", newline="") as handle:
        handle.write(f"# derive_margins.py from {run}: late slack lost from each stage to sign-off "
                     f"({MODE}, {CORNER}) by the {count} worst endpoints at sign-off\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["stage", "margin_ns", "largest_loss_ns", "p95_loss_ns", "median_loss_ns",
                         "endpoints", "not_timed", "run", "basis"])
        for stage, data in stages.items():
            summary = data["summary"]
            margin, basis = margins[stage]
            figures = [f"{summary[name]:.3f}" if name in summary else ""
                       for name in ("largest", "p95", "median")]
            writer.writerow([stage, f"{margin:.2f}", *figures, summary["endpoints"],
                             len(summary["missing"]), run, basis])


def write_data(path, run, signoff_dir, reports_dir, signoff, population, stages):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="folder of a whole sign-off run")
    parser.add_argument("--run", required=True, help="name of the run in the records")
    parser.add_argument("--reports", default="build/pnr/reports")
    parser.add_argument("--pnr", default="build/pnr")
    parser.add_argument("--population", type=int, default=POPULATION)
    parser.add_argument("--margins", default="flow/tech/margins.csv")
    parser.add_argument("--data", default="runs/data/margins_endpoints.csv")
    args = parser.parse_args()

    try:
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

    Path(args.data).parent.mkdir(parents=True, exist_ok=True)
    write_data(args.data, args.run, args.signoff, args.reports, signoff, population, stages)
    write_margins(args.margins, args.run, count, stages, margins)
    for stage, (margin, basis) in margins.items():
        print(f"{stage:13s} {margin:5.2f}  {basis}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
