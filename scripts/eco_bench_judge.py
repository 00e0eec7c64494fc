#!/usr/bin/env python3
# =============================================================================
# eco_bench_judge.py : verdict of testbench runs on a changed netlist
# =============================================================================
import argparse
import os
import re
import sys

ID_DESIGN = 0x5FDEC1
SUMMARY = re.compile(r"^SUMMARY test=(\S+) .*\berrors=(\d+)\s*$")
ERROR = re.compile(r"^\s*[\d.]+ us\s+BENCH ERROR: (.*)$")
PRINTED_ERRORS = 40


def read_run(path):
    status_path = os.path.splitext(path)[0] + ".status"
    if not os.path.isfile(status_path):
        raise ValueError(f"{status_path} is missing")
    with open(status_path) as handle:
        status = int(handle.read().strip())
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if len(summaries) != 1 or len(verdicts) != 1:
        raise ValueError(f"{path}: {len(summaries)} summary and {len(verdicts)} verdict lines, not one each")
    errors = [ERROR.match(line).group(1) for line in lines if ERROR.match(line)]
    return status, summaries[0].group(1), int(summaries[0].group(2)), verdicts[0], errors


def revision_byte(text):
    if not re.fullmatch(r"[0-9a-fA-F]{2}", text):
        raise ValueError(f"revision byte '{text}' is not two hex digits")
    return int(text, 16)


def main():
    parser = argparse.ArgumentParser(description="Judge testbench logs of a netlist after a metal change.")
    parser.add_argument("--expect", choices=["pass", "id-only"], required=True)
    parser.add_argument("--expected-revision", required=True,
                        help="ID bits 7:0 that the runs expected, two hex digits")
    parser.add_argument("--netlist-revision", required=True,
                        help="ID bits 7:0 that the netlist reads, two hex digits")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    try:
        expected_id = ID_DESIGN << 8 | revision_byte(args.expected_revision)
        netlist_id = ID_DESIGN << 8 | revision_byte(args.netlist_revision)
    except ValueError as error:
        print(f"eco_bench_judge: {error}")
        return 2
    if args.expect == "id-only" and expected_id == netlist_id:
        print("eco_bench_judge: a bench fails on the ID reads only where the revision bytes differ")
        return 2

    # An ID read that the bench expects with another revision: the ring monitor
    # sees the last data byte, which carries bits 7:0, and the access check the
    # whole word. The monitor names the packet, not its register; bits 7:0 read
    # the revision only at the ID.
    id_errors = [
        re.compile(rf"^ring byte 5 of packet \d+: first 0 data 0x{netlist_id & 0xFF:02x}, "
                   rf"expected 0 0x{expected_id & 0xFF:02x}$"),
        re.compile(rf"^ID.* is 0x{netlist_id:x}, expected 0x{expected_id:x}$"),
    ]

    failed = 0
    for path in args.logs:
        try:
            status, test, count, verdict, errors = read_run(path)
        except (OSError, ValueError) as error:
            print(f"ERROR {path}: {error}")
            failed += 1
            continue
        if status != 0:
            print(f"FAIL  {test:14s} the simulator ended with status {status}")
            failed += 1
        elif args.expect == "pass":
            good = verdict == "BENCH PASS" and count == 0
            print(f"{'PASS' if good else 'FAIL'}  {test:14s} {verdict}, {count} errors")
            failed += not good
        else:
            others = [text for text in errors if not any(pattern.match(text) for pattern in id_errors)]
            good = verdict == "BENCH FAIL" and count > 0 and count == len(errors) <= PRINTED_ERRORS and not others
            detail = f"{count} errors, {len(errors) - len(others)} on ID reads"
            if others:
                detail += f"; other: {others[0]}"
            elif count > PRINTED_ERRORS:
                detail += f"; over {PRINTED_ERRORS}, not all printed"
            print(f"{'PASS' if good else 'FAIL'}  {test:14s} {verdict}, {detail}")
            failed += not good

    wanted = "passes" if args.expect == "pass" else "fails on ID reads alone"
    print(f"eco_bench_judge: {len(args.logs) - failed} of {len(args.logs)} runs as expected (the bench {wanted})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
