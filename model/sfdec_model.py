#!/usr/bin/env python3
# =============================================================================
# sfdec_model.py : reference model of the superframe decoder
# =============================================================================

import argparse
import sys
from dataclasses import dataclass, field

import fire
import rs

SUBCHANNELS = 8
SLOTS = 6
FRAMES_PER_SUPERFRAME = 5
ROWS = 24
WORDS = 4096
MAX_ERASURES = 10

# Apply results
ACCEPTED = 0
REFUSE_SIZE = 1
REFUSE_RANGE = 2
REFUSE_OVERLAP = 3
REFUSE_BUSY = 4


class WriterBlocked(Exception):
    """The writer would wait for an owned slot while the stream is stalled."""


@dataclass(frozen=True)
class SubchannelConfig:
    enable: bool = False
    size: int = 0
    base: int = 0

    @classmethod
    def from_register(cls, value):
        return cls(bool(value & 1), (value >> 8) & 0x1F, (value >> 16) & 0x1FF)

    def to_register(self):
        return int(self.enable) | self.size << 8 | self.base << 16

    def region(self):
        start = self.base * 8
        return start, start + 48 * self.size


@dataclass
class Superframe:
    subchannel: int
    first_slot: int
    size: int
    data: list
    uncorrectable: bool


@dataclass
class Subchannel:
    config: SubchannelConfig = field(default_factory=SubchannelConfig)
    deferred: object = None
    started: bool = False
    frame_length: int = 0
    frame_complete: bool = False
    slot: int = 0
    next_slot: int = 0
    slots: dict = field(default_factory=dict)
    locked: bool = False
    first_slot: int = 0
    frames_counted: int = 0
    misses: int = 0
    owned: object = None


@dataclass
class Beat:
    tdata: int
    tkeep: int
    tlast: int
    tuser: int

    def to_line(self):
        return self.tdata | self.tkeep << 32 | self.tlast << 36 | self.tuser << 37


class SfdecModel:

    def __init__(self):
        self.reset()

    # -------------------------------------------------------------------------
    # Reset and configuration
    # -------------------------------------------------------------------------

    def reset(self):
        self.sub = [Subchannel() for _ in range(SUBCHANNELS)]
        self.cfg_misses = 0
        self.configured = False
        self.last_result = None
        self.dropped = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.superframes = 0
        self.stalled = False
        self.queue = []
        self.beats = []
        self.sent = []
        self.log = []

    def apply(self, registers, misses):
        """Apply eight SUBCH register values and LOCK_MISSES; returns the reason (0 accepted)."""
        new = [SubchannelConfig.from_register(value) for value in registers]
        reason = self._check_apply(new)
        self.last_result = reason
        if reason != ACCEPTED:
            self.log.append(("refused", reason))
            return reason

        self.configured = True
        self.cfg_misses = misses & 0xF
        for c in range(SUBCHANNELS):
            state = self.sub[c]
            if new[c] == state.config:
                state.deferred = None
            elif state.owned is not None:
                state.deferred = new[c]
            else:
                self._switch(c, new[c])
        self.log.append(("accepted",))
        return ACCEPTED

    def _check_apply(self, new):
        enabled = [c for c in range(SUBCHANNELS) if new[c].enable]

        if any(not 1 <= new[c].size <= 24 for c in enabled):
            return REFUSE_SIZE

        if any(new[c].region()[1] > WORDS for c in enabled):
            return REFUSE_RANGE

        for a in enabled:
            for b in enabled:
                if a < b and _overlap(new[a].region(), new[b].region()):
                    return REFUSE_OVERLAP

        for c in enabled:
            for d in range(SUBCHANNELS):
                if d != c and self.sub[d].owned is not None:
                    if _overlap(new[c].region(), self.sub[d].config.region()):
                        return REFUSE_BUSY

        return ACCEPTED

    def _switch(self, c, config):
        assert self.sub[c].owned is None
        self.sub[c] = Subchannel(config=config)
        self.log.append(("restart", c))

    # -------------------------------------------------------------------------
    # Writer
    # -------------------------------------------------------------------------

    def byte(self, data, erasure, subchannel, cif):
        if cif:
            self._strobe()

        state = self.sub[subchannel]
        if not state.config.enable:
            return
        if not state.started:
            self.dropped += 1
            return
        if state.frame_length >= ROWS * state.config.size:
            self.dropped += 1
            return

        self._write(subchannel, data & 0xFF, int(bool(erasure)))
        if state.frame_length == ROWS * state.config.size:
            state.frame_complete = True
            self._frame_done(subchannel)

    def _strobe(self):
        # Short frames are padded in ascending subchannel order
        for c in range(SUBCHANNELS):
            state = self.sub[c]
            if not state.config.enable:
                continue
            if state.started and not state.frame_complete:
                while state.frame_length < ROWS * state.config.size:
                    self._write(c, 0x00, 1)
                state.frame_complete = True
                self._frame_done(c)

        for c in range(SUBCHANNELS):
            state = self.sub[c]
            if not state.config.enable:
                continue
            state.started = True
            state.slot = state.next_slot
            state.next_slot = (state.next_slot + 1) % SLOTS
            state.frame_length = 0
            state.frame_complete = False

    def _write(self, c, data, erasure):
        state = self.sub[c]
        if state.owned is not None and self._slot_owned(c, state.slot):
            if self.stalled:
                raise WriterBlocked("subchannel %d slot %d is owned" % (c, state.slot))
            raise AssertionError("owned slot written while the stream runs")
        if state.frame_length == 0:
            state.slots[state.slot] = [None] * (ROWS * state.config.size)
        state.slots[state.slot][state.frame_length] = (data, erasure)
        state.frame_length += 1

    def _slot_owned(self, c, slot):
        first = self.sub[c].owned.first_slot
        return (slot - first) % SLOTS < FRAMES_PER_SUPERFRAME

    # -------------------------------------------------------------------------
    # Search and lock
    # -------------------------------------------------------------------------

    def _frame_done(self, c):
        state = self.sub[c]
        self.log.append(("frame", c, state.slot))

        if not state.locked:
            frame = state.slots[state.slot]
            if fire.header_passes([b[0] for b in frame[:11]], [b[1] for b in frame[:11]]):
                state.locked = True
                state.first_slot = state.slot
                state.frames_counted = 1
                state.misses = 0
                self.log.append(("lock", c, state.slot))
            return

        state.frames_counted += 1
        if state.frames_counted == FRAMES_PER_SUPERFRAME:
            first = state.first_slot
            state.first_slot = (first + FRAMES_PER_SUPERFRAME) % SLOTS
            state.frames_counted = 0

            # Untimed: decode, check and readout at once on the fifth frame
            self._superframe(c, first)

    # -------------------------------------------------------------------------
    # Decode, header check and readout
    # -------------------------------------------------------------------------

    def _superframe(self, c, first):
        state = self.sub[c]
        size = state.config.size
        frame_bytes = ROWS * size

        def location(n):
            return (first + n // frame_bytes) % SLOTS, n % frame_bytes

        # Codeword j holds superframe bytes k*s + j
        any_uncorrectable = False
        for j in range(size):
            places = [location(k * size + j) for k in range(rs.N)]
            received = [state.slots[slot][m][0] for slot, m in places]
            erasures = [k for k, (slot, m) in enumerate(places) if state.slots[slot][m][1]]
            result = rs.decode(received, erasures)
            if result.uncorrectable:
                self.uncorrectable += 1
                any_uncorrectable = True
                continue
            if result.corrected:
                self.corrected += 1
                for k in result.positions:
                    slot, m = places[k]
                    state.slots[slot][m] = (result.data[k], 0)

        # Corrected header
        header = [state.slots[slot][m] for slot, m in (location(n) for n in range(11))]
        passed = fire.header_passes([b[0] for b in header], [b[1] for b in header])
        self.log.append(("check", c, first, passed))
        if passed:
            state.misses = 0
        else:
            state.misses += 1
            if state.misses >= max(self.cfg_misses, 1):
                state.locked = False
                state.frames_counted = 0
                state.misses = 0
                self.log.append(("unlock", c))

        data = [state.slots[slot][m][0] for slot, m in (location(n) for n in range(rs.K * size))]
        superframe = Superframe(c, first, size, data, any_uncorrectable)
        state.owned = superframe
        self.queue.append(superframe)
        if not self.stalled:
            self._drain()

    def _drain(self):
        while self.queue:
            superframe = self.queue.pop(0)
            self.beats.extend(superframe_beats(superframe))
            self.sent.append(superframe)
            self.superframes += 1
            state = self.sub[superframe.subchannel]
            state.owned = None
            if state.deferred is not None:
                config = state.deferred
                self._switch(superframe.subchannel, config)

    # A stalled stream (m_axis_tready held low) keeps a superframe owned until
    # go(), so a script decides when ownership ends
    def stall(self):
        self.stalled = True

    def go(self):
        self.stalled = False
        self._drain()

    # -------------------------------------------------------------------------
    # Status
    # -------------------------------------------------------------------------

    def counters(self):
        return {
            "DROPPED": self.dropped & 0xFFFF,
            "CORRECTED": self.corrected & 0xFFFF,
            "UNCORRECTABLE": self.uncorrectable & 0xFFFF,
            "SUPERFRAMES": self.superframes & 0xFFFF,
        }

    def status(self):
        value = int(self.configured)
        if self.last_result is not None:
            value |= (4 if self.last_result else 8) | self.last_result << 4
        for c in range(SUBCHANNELS):
            value |= int(self.sub[c].locked) << (8 + c)
            value |= int(self.sub[c].deferred is not None) << (16 + c)
        return value


def _overlap(a, b):
    return a[0] < b[1] and b[0] < a[1]


def superframe_beats(superframe):
    data = superframe.data
    tuser = superframe.subchannel | int(superframe.uncorrectable) << 3
    beats = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        tdata = 0
        for i, byte in enumerate(chunk):
            tdata |= byte << (8 * i)
        last = start + 4 >= len(data)
        tkeep = (1 << len(chunk)) - 1
        beats.append(Beat(tdata, tkeep, int(last), tuser))
    return beats


# =============================================================================
# Hex files
# =============================================================================

END_INPUT = 1 << 15
END_OUTPUT = 1 << 47


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def run_hex(config_values, input_values):
    model = SfdecModel()
    model.apply(config_values[:SUBCHANNELS], config_values[SUBCHANNELS])
    for value in input_values:
        if value & END_INPUT:
            break
        model.byte(value & 0xFF, (value >> 8) & 1, (value >> 9) & 7, (value >> 12) & 1)
    else:
        raise ValueError("input list has no end line")
    return model


def write_output(path, model, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for beat in model.beats:
            handle.write("%012x\n" % beat.to_line())
        handle.write("%012x\n" % END_OUTPUT)


def write_counters(path, model, header):
    with open(path, "w") as handle:
        handle.write("// %s\n" % header)
        for value in model.counters().values():
            handle.write("%04x\n" % value)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected stream of sfdec for a configuration and an input list.")
    parser.add_argument("--cfg", required=True, help="nine lines: SUBCH0..7, LOCK_MISSES")
    parser.add_argument("--input", required=True, help="one 16-bit line per Viterbi byte")
    parser.add_argument("--output", required=True, help="expected beats")
    parser.add_argument("--counters", help="DROPPED, CORRECTED, UNCORRECTABLE, SUPERFRAMES")
    args = parser.parse_args(argv)

    config = read_hex(args.cfg)
    if len(config) != SUBCHANNELS + 1:
        parser.error("%s: expected 9 values, found %d" % (args.cfg, len(config)))
    model = run_hex(config, read_hex(args.input))
    header = "Generated by model/sfdec_model.py from %s and %s" % (args.cfg, args.input)
    write_output(args.output, model, header)
    if args.counters:
        write_counters(args.counters, model, header)
    counters = model.counters()
    print(" ".join("%s=%d" % item for item in counters.items()), "beats=%d" % len(model.beats))
    return 0


if __name__ == "__main__":
    sys.exit(main())
