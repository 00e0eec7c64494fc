#!/usr/bin/env python3
# =============================================================================
# eco_sources.py : patched RTL and design description of a metal change
# =============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

COPIED = ["rtl"]
TWO_HEX_DIGITS = re.compile(r"^[0-9a-fA-F]{2}$")


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL into a folder and apply the change's patches.")
    parser.add_argument("--out", default="build/eco/src")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--design-out", default="build/eco/design.json")
    parser.add_argument("--release-revision", required=True, help="ID bits 7:0 of the release, two hex digits")
    parser.add_argument("--change-revision", required=True, help="ID bits 7:0 after the change, two hex digits")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    for revision in (args.release_revision, args.change_revision):
        if not TWO_HEX_DIGITS.match(revision):
            print(f"eco_sources: revision byte '{revision}' is not two hex digits")
            return 2
    if args.release_revision.lower() == args.change_revision.lower():
        print(f"eco_sources: the change keeps the release's revision byte {args.release_revision}")
        return 2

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

    # The same bench runs, expecting the change's revision byte
    release = f"+id_revision={args.release_revision}"
    change = f"+id_revision={args.change_revision}"
    runs = []
    for run in design["bench"]["plusargs"]:
        words = run.split()
        if words.count(release) != 1 or sum(word.startswith("+id_revision=") for word in words) != 1:
            print(f"eco_sources: bench run '{run}' of {args.design} does not expect {release} once")
            return 1
        runs.append(" ".join(change if word == release else word for word in words))
    design["bench"]["plusargs"] = runs
    design["_generated"] = (f"by scripts/eco_sources.py from {args.design} and {', '.join(args.patches)}, "
                            f"bench runs with {change} in place of {release}")
    os.makedirs(os.path.dirname(args.design_out) or ".", exist_ok=True)
    with open(args.design_out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(args.patches)} patches applied in {args.out}, {args.design_out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
