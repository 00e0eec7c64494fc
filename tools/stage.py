#!/usr/bin/env python3
# =============================================================================
# stage.py : runs a flow stage when its inputs' content changed
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path

STAMP_DIR = Path("build/flow/stamps")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Stamp of a run: the command and the content of its inputs and outputs. A
# stage whose stamp equals that of its last successful run is kept.
def record(inputs, outputs, command):
    lines = ["command " + " ".join(command)]
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        lines.append(f"in {digest(path)} {path}")
    for path in outputs:
        lines.append(f"out {digest(path) if os.path.isfile(path) else 'missing'} {path}")
    return "\n".join(lines) + "\n"


def main():
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="+", required=True)
    parser.add_argument("--log")
    args = parser.parse_args(sys.argv[1:split])

    STAMP_DIR.mkdir(parents=True, exist_ok=True)
    stamp = STAMP_DIR / f"{args.name}.stamp"
    if stamp.is_file() and stamp.read_text() == record(args.inputs, args.outputs, command):
        print(f"stage {args.name}: inputs unchanged, kept")
        return 0

    # Inputs are read before the run: a file changed while the stage runs
    # then leaves the stamp stale, and the next run repeats the stage.
    before = record(args.inputs, [], command)
    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: {' '.join(command)}", flush=True)
    if args.log:
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                sys.stdout.write(line)
            result = process.wait()
    else:
        result = subprocess.call(command)
    if result != 0:
        print(f"stage {args.name}: failed with exit code {result}", file=sys.stderr)
        return result
    for path in args.outputs:
        if not os.path.isfile(path):
            print(f"stage {args.name}: output {path} was not written", file=sys.stderr)
            return 1
    after = record(args.inputs, args.outputs, command)
    if after.startswith(before):
        stamp.write_text(after)
    else:
        print(f"stage {args.name}: an input changed during the run, so no stamp is kept", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
