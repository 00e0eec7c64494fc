# =============================================================================
# handoff_spef_compare.py : hand-off parasitics against sign-off's, by net
# =============================================================================

import argparse
import os
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path, sample_every):
    """Scaled totals of every sampled net: capacitance (F), resistance (ohm), segments."""
    names = {}
    ports = set()
    nets = {}
    scale_c = scale_r = None
    count = 0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                count += 1
                if count % sample_every == 0 or name in ports:
                    net = {"total": float(words[2]), "cap": 0.0, "res": 0.0, "segments": 0}
                    nets[name] = net
                else:
                    net = None
                section = None
            elif section == "ports":
                words = line.split()
                if len(words) == 2:
                    ports.add(names.get(words[0], words[0]))
            elif section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif words and not words[0].startswith("*"):
                    section = None
            elif net is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    net = None
                    section = None
                elif line.startswith("*CONN"):
                    section = "conn"
                elif section in ("cap", "res") and line.strip():
                    net[section] += float(line.split()[-1])
                    if section == "res":
                        net["segments"] += 1
    if scale_c is None or scale_r is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT line")
    for net in nets.values():
        net["total"] *= scale_c
        net["cap"] *= scale_c
        net["res"] *= scale_r
    return count, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("CORNER", "HANDOFF", "SIGNOFF"))
    parser.add_argument("--layout", required=True, help="final DEF both files must be newer than")
    parser.add_argument("--sample-every", type=int, default=50)
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative, per net")
    args = parser.parse_args()

    failures = 0
    for corner, handoff, signoff in args.pair:
        label = f"sfdec_{corner}.spef against sign-off's"
        if not os.path.exists(signoff):
            print(f"FAIL  {label}: {signoff} is missing")
            failures += 1
            continue
        if os.path.getmtime(signoff) < os.path.getmtime(args.layout):
            print(f"FAIL  {label}: {signoff} is older than {args.layout}, so it belongs to another layout")
            failures += 1
            continue
        try:
            handoff_count, handoff_nets = read_spef(handoff, args.sample_every)
            signoff_count, signoff_nets = read_spef(signoff, args.sample_every)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL  {label}: {error}")
            failures += 1
            continue

        worst = (0.0, "", "")
        missing = [name for name in signoff_nets if name not in handoff_nets]
        for name, expected in signoff_nets.items():
            found = handoff_nets.get(name)
            if found is None:
                continue
            for key in ("total", "cap", "res", "segments"):
                reference = abs(expected[key]) or 1.0
                error = abs(found[key] - expected[key]) / reference
                if error > worst[0]:
                    worst = (error, name, key)
        passed = (handoff_count == signoff_count and not missing and worst[0] <= args.tolerance
                  and len(signoff_nets) > 0)
        clock = signoff_nets.get("clk", {}).get("total", 0.0)
        print(f"{'PASS' if passed else 'FAIL'}  {label}: {handoff_count} and {signoff_count} nets, "
              f"{len(signoff_nets)} compared (every {args.sample_every}th and the ports), "
              f"{len(missing)} missing, worst difference {100 * worst[0]:.4f}% "
              f"({worst[2] or 'none'} of {worst[1] or 'none'}), clk {clock * 1e12:.4f} pF")
        failures += not passed
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
