# =============================================================================
# handoff_verdict.py : PASS and FAIL lines of the hand-off checks
# =============================================================================

import pathlib
import sys


def main():
    failed = False
    for name in sys.argv[1:]:
        log = pathlib.Path(name)
        status_file = log.with_suffix(".status")
        if not log.exists() or not status_file.exists():
            print(f"FAIL  {log.stem}: did not run ({log} or its exit status is missing)")
            failed = True
            continue
        status = status_file.read_text().strip()
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line.startswith(("PASS  ", "FAIL  "))]
        for line in verdicts:
            print(line)
        failures = [line for line in verdicts if line.startswith("FAIL")]
        if status != "0" and not failures:
            print(f"FAIL  {log.stem}: stopped with exit status {status} and no verdict, see {log}")
        elif status == "0" and not verdicts:
            print(f"FAIL  {log.stem}: ended without a verdict, see {log}")
        elif status == "0" and failures:
            print(f"FAIL  {log.stem}: exit status 0 despite a failure, see {log}")
        failed |= status != "0" or not verdicts or bool(failures)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
