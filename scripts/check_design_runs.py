#!/usr/bin/env python3
# =============================================================================
# check_design_runs.py : design description's bench runs against make's
# =============================================================================
import argparse
import json
import re
import sys

REVISION = re.compile(r"(?:^|\s)\+id_revision=(\S*)")
TWO_HEX_DIGITS = re.compile(r"^[0-9a-fA-F]{2}$")


def main():
    parser = argparse.ArgumentParser(description="Hold design.json's bench plusargs to the runs that make gives.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--run", dest="runs", action="append", default=[],
                        help="plusargs of one run, in order, as the simulator runs get them")
    args = parser.parse_args()

    if not args.runs:
        print("check_design_runs: no run given")
        return 2

    # Each run names one revision byte, the same in all
    revisions = set()
    for run in args.runs:
        found = REVISION.findall(run)
        if len(found) != 1 or not TWO_HEX_DIGITS.match(found[0]):
            print(f"check_design_runs: run '{run}' does not name one revision byte of two hex digits")
            return 2
        revisions.add(found[0].lower())
    if len(revisions) != 1:
        print(f"check_design_runs: the runs name {len(revisions)} revision bytes: {', '.join(sorted(revisions))}")
        return 2

    try:
        with open(args.design) as handle:
            plusargs = json.load(handle)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_design_runs: {args.design} has no bench plusargs: {error}")
        return 2
    if not isinstance(plusargs, list) or not all(isinstance(entry, str) for entry in plusargs):
        print(f"check_design_runs: {args.design}'s bench plusargs are not a list of strings")
        return 2

    wanted = [" ".join(run.split()) for run in args.runs]
    differences = []
    for index in range(max(len(wanted), len(plusargs))):
        have = plusargs[index] if index < len(plusargs) else "(none)"
        want = wanted[index] if index < len(wanted) else "(none)"
        if have != want:
            differences.append((index, have, want))

    for index, have, want in differences:
        print(f"run {index}: {args.design} has '{have}', make runs '{want}'")
    if differences:
        print(f"check_design_runs: FAIL, {len(differences)} of {len(wanted)} runs differ "
              f"(revision byte {revisions.pop()}); edit the bench plusargs of {args.design}")
        return 1
    print(f"check_design_runs: PASS, {len(wanted)} runs with revision byte {revisions.pop()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
