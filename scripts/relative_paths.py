#!/usr/bin/env python3
# =============================================================================
# relative_paths.py : checkout and build paths in run data headers
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NOTE = "# Paths in this header rewritten relative to the checkout and build/ by scripts/relative_paths.py"

# A slash that starts a word and is followed by a folder name
ABSOLUTE = re.compile(r"(?<![\w.~$})\]/-])/[\w.+-]+/")

# Build folders of any checkout and run folders under /var/cache become
# build/, and a checkout under /work becomes the checkout itself
PREFIXES = [
    (re.compile(r"/var/cache/[^/\s]+-build(?=/|[^\w.-]|$)"), "build"),
    (re.compile(r"/var/cache/[^/\s]+/"),                     "build/"),
    (re.compile(r"/work/[^/\s.][^/\s]*/"),                   ""),
]


class MappingError(Exception):
    pass


def kit_prefix():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return None
    return re.compile(re.escape(os.path.normpath(kit)) + r"(?=/)"), "$PDK_ROOT"


def map_text(text):
    """Text with every absolute path given its relative form; MappingError
    names the first path that has none."""
    kit = kit_prefix()
    prefixes = PREFIXES + ([kit] if kit else [])
    parts = []
    position = 0
    while True:
        found = ABSOLUTE.search(text, position)
        if not found:
            break
        start = found.start()
        for pattern, replacement in prefixes:
            match = pattern.match(text, start)
            if match:
                parts += [text[position:start], replacement]
                position = match.end()
                break
        else:
            word = re.match(r"\S+", text[start:]).group(0)
            raise MappingError(f"no relative form for {word}")
    return "".join(parts) + text[position:]


# -----------------------------------------------------------------------------
# Generators
# -----------------------------------------------------------------------------

def within(path, base):
    base = os.path.normpath(base)
    return path == base or path.startswith(base + os.sep)


def relative(path):
    """A generator's input as the checkout or build/ names it, or as given
    where neither holds it."""
    given = os.path.abspath(path)
    real = os.path.realpath(path)
    build = os.path.realpath(ROOT / "build")
    if within(given, ROOT):
        return os.path.relpath(given, ROOT)
    if within(real, build):
        return os.path.join("build", os.path.relpath(real, build)) if real != build else "build"
    if within(real, os.path.realpath(ROOT)):
        return os.path.relpath(real, os.path.realpath(ROOT))

    # Another checkout
    for folder in Path(given).parents:
        if (folder / ".git").exists() and folder != Path("/"):
            return os.path.relpath(given, folder)

    try:
        return map_text(given)
    except MappingError:
        return str(path)


# -----------------------------------------------------------------------------
# Committed run data
# -----------------------------------------------------------------------------

def rewrite(path):
    """New text of a file, or None where nothing changes. Line ends stay
    as they are, since the CSV writers end their rows with CR LF."""
    lines = path.read_bytes().decode().splitlines(keepends=True)
    changed = False
    kept = []
    for number, line in enumerate(lines, 1):
        if not line.lstrip().startswith("#"):
            if ABSOLUTE.search(line):
                kept.append(f"{path}:{number}: absolute path left in a data line")
            continue
        try:
            mapped = map_text(line)
        except MappingError as error:
            raise MappingError(f"{path}:{number}: {error}") from None
        if mapped != line:
            lines[number - 1] = mapped
            changed = True
    for note in kept:
        print(f"relative_paths: {note}")
    if not changed:
        return None

    # The note closes the leading comment block, where every reader of these
    # files already skips comment lines
    if not any(line.rstrip("\r\n") == NOTE for line in lines):
        header = 0
        while header < len(lines) and lines[header].lstrip().startswith("#"):
            header += 1
        if header == 0:
            raise MappingError(f"{path}: no leading comment block to hold the note")
        above = lines[header - 1]
        ending = above[len(above.rstrip("\r\n")):] or "\n"
        if not above.endswith(("\n", "\r")):
            lines[header - 1] = above + ending
        lines.insert(header, NOTE + ending)
    return "".join(lines)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="files or folders of run data")
    args = parser.parse_args()

    files = []
    for name in args.paths:
        path = Path(name)
        if not path.exists():
            print(f"relative_paths: FAIL, {path} is missing")
            return 2
        files += sorted(item for item in path.rglob("*") if item.is_file()) if path.is_dir() else [path]

    # Every file is mapped before any is written
    texts = {}
    try:
        for path in files:
            try:
                text = rewrite(path)
            except UnicodeDecodeError:
                raise MappingError(f"{path} is not text") from None
            if text is not None:
                texts[path] = text
    except MappingError as error:
        print(f"relative_paths: FAIL, {error}")
        return 2

    for path, text in texts.items():
        path.write_bytes(text.encode())
        print(f"relative_paths: rewrote {path}")
    print(f"relative_paths: {len(texts)} of {len(files)} files rewritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
