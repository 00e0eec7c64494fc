#!/usr/bin/env python3
# =============================================================================
# clock_slew.py : clock-path slew limits at every corner and mode
# =============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class InputError(Exception):
    pass


def run_session(mode, corner, args, out_dir, spef):
    out_file = out_dir / f"{mode}_{corner}.tsv"
    out_file.unlink(missing_ok=True)
    env = dict(os.environ, SLEW_MODE=mode, SLEW_CORNER=corner, SLEW_DEF=str(args.def_file),
               SLEW_SDC=str(Path(args.constraints) / f"{mode}.sdc"), SLEW_OUT=str(out_file))
    if spef:
        env["SLEW_SPEF"] = str(spef)
    log = out_dir / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/clock_slew.tcl")],
            cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or "clock_slew: " not in log.read_text() or not out_file.is_file():
        raise InputError(f"the session of {mode} at {corner} failed, see {log}")
    lines = out_file.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# mode {mode} corner {corner}"):
        raise InputError(f"{out_file} has no header")
    limited = "clock_path_limits " in lines[0] and not lines[0].endswith("clock_path_limits ")
    rows = []
    for line in lines[2:] if limited else []:
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{out_file}: unparsed line '{line}'")
        rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if limited and not rows:
        raise InputError(f"{out_file}: a limit is set but no clock pin was measured")
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=ROOT / "build/pnr/10_final.def")
    parser.add_argument("--constraints", default=ROOT / "constraints")
    parser.add_argument("--spef-dir", default=ROOT / "build/signoff/sfdec/parasitics",
                        help="sign-off SPEF per corner; the layout is extracted where it is missing")
    parser.add_argument("--out", default=ROOT / "build/measure/clock_slew")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    failed = False
    extracted = None
    try:
        if not Path(args.def_file).is_file():
            raise InputError(f"{args.def_file} is missing")
        for mode in MODES:
            for corner, name in CORNERS.items():
                spef = Path(args.spef_dir) / f"{name}.spef"
                spef = spef if spef.is_file() else extracted
                header, rows = run_session(mode, corner, args, out_dir, spef)
                if not rows:
                    print(f"{mode:6s} no clock-path slew limit in {Path(args.constraints) / (mode + '.sdc')} "
                          f"({header.split(' calls ')[1].split()[0]} set_max_transition calls seen)")
                    break
                if spef is None:
                    extracted = out_dir / f"{mode}_{corner}.spef"
                    print(f"       parasitics extracted here with the flow's rules, for every corner")
                over = [row for row in rows if row[2] > row[3]]
                worst = max(rows, key=lambda row: row[2] - row[3])
                verdict = "FAIL" if over else "ok"
                failed |= bool(over)
                print(f"{mode:6s} {corner:5s} {len(rows):6d} pins, {len(over):5d} over, worst {worst[2]:.3f} ns "
                      f"(limit {worst[3]:.3f}) at {worst[0]}  {verdict}")
                for pin, clocks, slew, limit in sorted(over, key=lambda row: row[3] - row[2])[:5]:
                    print(f"         {pin} ({clocks}) {slew:.3f} ns")
    except (InputError, subprocess.TimeoutExpired) as error:
        print(f"clock_slew: {error}", file=sys.stderr)
        return 2

    print("clock_slew: FAIL" if failed else "clock_slew: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
