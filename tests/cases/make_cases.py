#!/usr/bin/env python3
# =============================================================================
# make_cases.py : generates the testbench vectors from the model
# =============================================================================

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import traffic
from sfdec_model import SfdecModel, SubchannelConfig, END_INPUT, END_OUTPUT, ACCEPTED

COMMAND = "python3 tests/cases/make_cases.py (make cases)"

# Patterns (errors, erasures) with 2e + f <= 8, leaving room for padding erasures
PATTERNS = [(0, 0), (0, 0), (1, 0), (2, 0), (0, 3), (1, 2), (2, 4), (3, 2), (4, 0), (0, 8)]


class Subchannel:
    def __init__(self, number, size, base, phase, superframes):
        self.number = number
        self.size = size
        self.base = base
        self.phase = phase
        self.superframes = superframes
        self.frames = []


def build_frames(rng, subchannel, cifs, pattern=None, spoil=None):
    """Fill subchannel.frames with one frame per CIF, starting at frame phase of superframe 0."""
    size = subchannel.size
    count = (subchannel.phase + cifs) // 5 + 1
    streams = []
    for index in range(count):
        stream = traffic.superframe(rng, size)
        header_rows = set(n // size for n in range(11))
        first_full = 0 if subchannel.phase == 0 else 1
        for j in range(size):
            errors, erasures = rng.choice(PATTERNS)
            if pattern:
                errors, erasures = pattern(subchannel, index, j) or (errors, erasures)
            keep = header_rows if index == first_full else ()
            traffic.corrupt(stream, size, j, errors, erasures, rng, keep)
        if spoil:
            spoil(subchannel, index, stream)
        streams.append(stream)
    frames = sum((traffic.frames(stream, size) for stream in streams), [])
    subchannel.frames = frames[subchannel.phase:subchannel.phase + cifs]


def interleave(rng, parts):
    """Merge byte lists of several subchannels, keeping each one's order."""
    queues = [list(pairs) for _, pairs in parts]
    numbers = [c for c, _ in parts]
    merged = []
    while any(queues):
        weights = [len(q) for q in queues]
        pick = rng.choices(range(len(queues)), weights)[0]
        data, erasure = queues[pick].pop(0)
        merged.append((data, erasure, numbers[pick]))
    return merged


def encode_input(data, erasure, subchannel, cif):
    return data | erasure << 8 | subchannel << 9 | cif << 12


# =============================================================================
# Cases
# =============================================================================

def case_mixed():
    rng = random.Random(20261225)
    subchannels = [
        Subchannel(0, 8, 0, 0, 0),
        Subchannel(2, 1, 48, 3, 0),
        Subchannel(5, 13, 54, 1, 0),
        Subchannel(7, 3, 494, 4, 0),
    ]
    cifs = 20

    def pattern(subchannel, index, column):
        # Six errors in codeword 5 of the second superframe of subchannel 0
        if subchannel.number == 0 and index == 1 and column == 5:
            return (6, 0)
        return None

    for subchannel in subchannels:
        build_frames(rng, subchannel, cifs, pattern)

    words = []

    # Bytes before the first strobe: subchannel 5 counts them, 3 is disabled
    for _ in range(6):
        words.append(encode_input(rng.randrange(256), 0, 5, 0))
    for _ in range(4):
        words.append(encode_input(rng.randrange(256), 0, 3, 0))

    for cif in range(cifs):
        parts = []
        for subchannel in subchannels:
            frame = list(subchannel.frames[cif])
            # Short frame: subchannel 7 loses its last two rows in CIF 9
            if subchannel.number == 7 and cif == 9:
                frame = frame[:-2 * subchannel.size]
            # Long frame: subchannel 2 gets five extra bytes in CIF 6
            if subchannel.number == 2 and cif == 6:
                frame = frame + [(rng.randrange(256), 0) for _ in range(5)]
            parts.append((subchannel.number, frame))
        if cif % 4 == 2:
            parts.append((3, [(rng.randrange(256), rng.randrange(2)) for _ in range(9)]))
        merged = interleave(rng, parts)
        for position, (data, erasure, number) in enumerate(merged):
            words.append(encode_input(data, erasure, number, int(position == 0)))

    config = [0] * 8
    for subchannel in subchannels:
        config[subchannel.number] = SubchannelConfig(True, subchannel.size, subchannel.base).to_register()
    return config + [3], words


def case_search():
    rng = random.Random(102563)
    idle = Subchannel(1, 2, 0, 2, 0)
    filler = Subchannel(4, 20, 12, 0, 0)
    losing = Subchannel(6, 1, 132, 0, 0)
    cifs = 40
    idle_cifs = 7

    def spoil(subchannel, index, stream):
        # Erase the header of superframes 2 to 4 of subchannel 6: 11 erasures, so it stays erased
        if subchannel.number == 6 and index in (2, 3, 4):
            for n in range(11):
                stream[n] = (stream[n][0], 1)

    build_frames(rng, idle, cifs - idle_cifs, spoil=spoil)
    build_frames(rng, losing, cifs, spoil=spoil)

    # Filler never passes the header test, so it never locks
    filler.frames = [[(rng.randrange(256), int(m == 0)) for m in range(24 * filler.size)] for _ in range(cifs)]

    words = []
    for cif in range(cifs):
        parts = [(filler.number, filler.frames[cif]), (losing.number, losing.frames[cif])]
        if cif >= idle_cifs:
            parts.append((idle.number, idle.frames[cif - idle_cifs]))
        merged = interleave(rng, parts)
        for position, (data, erasure, number) in enumerate(merged):
            words.append(encode_input(data, erasure, number, int(position == 0)))

    config = [0] * 8
    for subchannel in (idle, filler, losing):
        config[subchannel.number] = SubchannelConfig(True, subchannel.size, subchannel.base).to_register()
    return config + [2], words


CASES = {
    "mixed": case_mixed,
    "search": case_search,
}


# =============================================================================
# Output
# =============================================================================

def write_case(directory, name, config, words):
    model = SfdecModel()
    if model.apply(config[:8], config[8]) != ACCEPTED:
        raise SystemExit("%s: configuration refused" % name)
    for word in words:
        model.byte(word & 0xFF, word >> 8 & 1, word >> 9 & 7, word >> 12 & 1)

    header = "// Generated by %s. Do not edit.\n" % COMMAND
    path = os.path.join(directory, name)
    with open(path + ".cfg.hex", "w") as handle:
        handle.write(header)
        for value in config:
            handle.write("%08x\n" % value)
    with open(path + ".in.hex", "w") as handle:
        handle.write(header)
        for word in words:
            handle.write("%04x\n" % word)
        handle.write("%04x\n" % END_INPUT)
    with open(path + ".out.hex", "w") as handle:
        handle.write(header)
        for beat in model.beats:
            handle.write("%012x\n" % beat.to_line())
        handle.write("%012x\n" % END_OUTPUT)
    with open(path + ".count.hex", "w") as handle:
        handle.write(header)
        for value in model.counters().values():
            handle.write("%04x\n" % value)
    return model


def summary(name, model, words):
    counters = model.counters()
    per_subchannel = {}
    for superframe in model.sent:
        per_subchannel[superframe.subchannel] = per_subchannel.get(superframe.subchannel, 0) + 1
    flagged = sum(superframe.uncorrectable for superframe in model.sent)
    return "%-8s bytes %6d  beats %5d  superframes %s  flagged %d  %s" % (
        name, len(words), len(model.beats), per_subchannel, flagged,
        " ".join("%s %d" % item for item in counters.items()))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default=HERE, help="folder for the files")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        config, words = CASES[name]()
        model = write_case(args.out, name, config, words)
        print(summary(name, model, words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
