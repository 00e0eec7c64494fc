#!/usr/bin/env python3
# =============================================================================
# eco_sources.py : patched copy of the sources for a metal change
# =============================================================================
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests/power"]


def main():
    parser = argparse.ArgumentParser(description="Copy the sources into a folder and apply the change's patches.")
    parser.add_argument("--out", default="build/eco/src")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--design-out", default="build/eco/design.json")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    for path in [args.design] + args.patches + COPIED:
        if not os.path.exists(path):
            print(f"eco_sources: {path} is missing")
            return 2

    # Fresh copy, so that a patch never lands twice
    shutil.rmtree(args.out, ignore_errors=True)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(args.out, folder))

    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=handle, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(f"eco_sources: {patch} does not apply cleanly: {result.stderr.strip()}")
            return 1

    # Design description of the patched copy, for the sign-off configuration
    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        if any(path == folder or path.startswith(folder + "/") for folder in COPIED):
            return os.path.join(args.out, path)
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["_generated"] = f"by scripts/eco_sources.py from {args.design} and {', '.join(args.patches)}"
    os.makedirs(os.path.dirname(args.design_out) or ".", exist_ok=True)
    with open(args.design_out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(args.patches)} patches applied in {args.out}, {args.design_out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
