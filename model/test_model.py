# =============================================================================
# test_model.py : self-test of the reference model
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fire
import gf256
import rs
import traffic
from sfdec_model import (SfdecModel, SubchannelConfig, WriterBlocked, superframe_beats,
                         ACCEPTED, REFUSE_SIZE, REFUSE_RANGE, REFUSE_OVERLAP, REFUSE_BUSY)


def register(size, base, enable=True):
    return SubchannelConfig(enable, size, base).to_register()


def configure(model, entries, misses=3):
    registers = [0] * 8
    for c, (size, base) in entries.items():
        registers[c] = register(size, base)
    return model.apply(registers, misses)


def send_cif(model, parts, strobe=True):
    """parts: list of (subchannel, [(data, erasure), ...]), sent in order."""
    first = strobe
    for c, pairs in parts:
        for data, erasure in pairs:
            model.byte(data, erasure, c, int(first))
            first = False


def send_frames(model, c, frames):
    for frame in frames:
        send_cif(model, [(c, frame)])


def clean_superframes(rng, size, count):
    return [traffic.superframe(rng, size) for _ in range(count)]


# =============================================================================
# Field and codes
# =============================================================================

class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        self.assertEqual(len(set(gf256.EXP[:255])), 255)
        self.assertEqual(gf256.EXP[255], 1)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf256.mul(a, gf256.inv(a)), 1)

    def test_multiply_matches_shift_and_add(self):
        def slow(a, b):
            product = 0
            while b:
                if b & 1:
                    product ^= a
                b >>= 1
                a <<= 1
                if a & 0x100:
                    a ^= 0x11D
            return product
        rng = random.Random(3)
        for _ in range(2000):
            a, b = rng.randrange(256), rng.randrange(256)
            self.assertEqual(gf256.mul(a, b), slow(a, b))


def brute_syndromes(codeword):
    # Sum of byte_k * alpha^(i*(119-k)), power by power
    result = []
    for i in range(rs.ROOTS):
        value = 0
        for k, byte in enumerate(codeword):
            value ^= gf256.mul(byte, gf256.alpha_power(i * (rs.N - 1 - k)))
        result.append(value)
    return result


class ReedSolomonTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(11)

    def random_codeword(self):
        return rs.encode([self.rng.randrange(256) for _ in range(rs.K)])

    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), 11)
        for i in range(10):
            self.assertEqual(gf256.poly_eval(rs.GENERATOR, gf256.alpha_power(i)), 0)
        self.assertNotEqual(gf256.poly_eval(rs.GENERATOR, gf256.alpha_power(10)), 0)

    def test_encoder_against_brute_force_syndromes(self):
        for _ in range(50):
            codeword = self.random_codeword()
            self.assertEqual(brute_syndromes(codeword), [0] * 10)
            damaged = list(codeword)
            damaged[self.rng.randrange(rs.N)] ^= self.rng.randrange(1, 256)
            self.assertEqual(rs.syndromes(damaged), brute_syndromes(damaged))
            self.assertTrue(any(brute_syndromes(damaged)))

    def test_systematic(self):
        data = [self.rng.randrange(256) for _ in range(rs.K)]
        self.assertEqual(rs.encode(data)[:rs.K], data)

    def test_random_patterns_within_limit(self):
        for trial in range(1500):
            codeword = self.random_codeword()
            erasures = self.rng.randint(0, 10)
            errors = self.rng.randint(0, (10 - erasures) // 2)
            received = list(codeword)
            picked = self.rng.sample(range(rs.N), errors + erasures)
            for k in picked[:errors]:
                received[k] ^= self.rng.randrange(1, 256)
            for k in picked[errors:]:
                received[k] = self.rng.randrange(256)
            result = rs.decode(received, picked[errors:])
            self.assertFalse(result.uncorrectable, trial)
            self.assertEqual(result.data, codeword, trial)
            self.assertEqual(result.corrected, errors + erasures > 0)
            self.assertEqual(sorted(result.positions), sorted(picked) if result.corrected else [])

    def test_limit_cases(self):
        for errors, erasures in ((5, 0), (0, 10), (4, 2), (1, 8), (3, 4)):
            codeword = self.random_codeword()
            received = list(codeword)
            picked = self.rng.sample(range(rs.N), errors + erasures)
            for k in picked:
                received[k] ^= self.rng.randrange(1, 256)
            result = rs.decode(received, picked[errors:])
            self.assertTrue(result.corrected, (errors, erasures))
            self.assertEqual(result.data, codeword)
            self.assertEqual((result.errors, result.erasures), (errors, erasures))

    def test_eleven_erasures(self):
        codeword = self.random_codeword()
        received = list(codeword)
        picked = self.rng.sample(range(rs.N), 11)
        for k in picked:
            received[k] ^= self.rng.randrange(1, 256)
        result = rs.decode(received, picked)
        self.assertTrue(result.uncorrectable)
        self.assertEqual(result.data, received)

    def test_beyond_limit(self):
        # Six errors, or five errors with one erasure, are uncorrectable or decode to another codeword
        failures = 0
        for trial in range(300):
            codeword = self.random_codeword()
            received = list(codeword)
            erasures = trial % 2
            picked = self.rng.sample(range(rs.N), 6)
            for k in picked:
                received[k] ^= self.rng.randrange(1, 256)
            result = rs.decode(received, picked[6 - erasures:])
            if result.uncorrectable:
                failures += 1
                self.assertEqual(result.data, received)
            else:
                self.assertEqual(brute_syndromes(result.data), [0] * 10)
                self.assertNotEqual(result.data, codeword)
        self.assertGreater(failures, 290)

    def test_clean_codeword_untouched(self):
        codeword = self.random_codeword()
        result = rs.decode(codeword)
        self.assertFalse(result.corrected or result.uncorrectable)

    def test_erasure_with_right_value_counts_as_located(self):
        codeword = self.random_codeword()
        result = rs.decode(codeword, [5, 60])
        self.assertTrue(result.corrected)
        self.assertEqual(result.positions, [5, 60])
        self.assertEqual(result.data, codeword)


def polynomial_remainder(value, value_bits, divisor):
    degree = divisor.bit_length() - 1
    for bit in range(value_bits - 1, degree - 1, -1):
        if value >> bit & 1:
            value ^= divisor << (bit - degree)
    return value


class FireTest(unittest.TestCase):

    def test_against_polynomial_division(self):
        rng = random.Random(5)
        generator = 0x1782F
        for _ in range(200):
            payload = [rng.randrange(256) for _ in range(9)]
            message = int.from_bytes(bytes(payload), "big")
            expected = polynomial_remainder(message << 16, 72 + 16, generator)
            self.assertEqual(fire.fire_code(payload), expected)

    def test_generator_terms(self):
        terms = [16, 14, 13, 12, 11, 5, 3, 2, 1, 0]
        self.assertEqual(sum(1 << t for t in terms), 0x1782F)

    def test_header_rules(self):
        rng = random.Random(6)
        stream = traffic.superframe(rng, 1)
        data = [b for b, _ in stream[:11]]
        erasure = [0] * 11
        self.assertTrue(fire.header_passes(data, erasure))

        self.assertFalse(fire.header_passes(data, [0] * 10 + [1]))

        wrong = list(data)
        wrong[7] ^= 1
        self.assertFalse(fire.header_passes(wrong, erasure))

        zero = list(data)
        zero[3] = zero[4] = 0
        zero[0:2] = fire.header_bytes(zero[2:11])
        self.assertFalse(fire.header_passes(zero, erasure))

        one_zero = list(data)
        one_zero[3] = 0
        one_zero[4] = 1
        one_zero[0:2] = fire.header_bytes(one_zero[2:11])
        self.assertTrue(fire.header_passes(one_zero, erasure))

    def test_padding_would_match_without_rules(self):
        self.assertEqual(fire.fire_code([0] * 9), 0)
        self.assertFalse(fire.header_passes([0] * 11, [1] * 11))
        self.assertFalse(fire.header_passes([0] * 11, [0] * 11))


# =============================================================================
# Stream model
# =============================================================================

class StreamTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(21)
        self.model = SfdecModel()

    def test_clean_superframes(self):
        size = 2
        configure(self.model, {3: (size, 10)})
        superframes = clean_superframes(self.rng, size, 3)
        for stream in superframes:
            send_frames(self.model, 3, traffic.frames(stream, size))
        self.assertEqual([s.data for s in self.model.sent], [traffic.payload(s, size) for s in superframes])
        self.assertEqual(self.model.counters(),
                         {"DROPPED": 0, "CORRECTED": 0, "UNCORRECTABLE": 0, "SUPERFRAMES": 3})
        self.assertEqual([s.first_slot for s in self.model.sent], [0, 5, 4])

    def test_lock_at_true_phase(self):
        size = 1
        configure(self.model, {0: (size, 0)})
        superframes = clean_superframes(self.rng, size, 4)
        frames = sum((traffic.frames(s, size) for s in superframes), [])
        send_frames(self.model, 0, frames[2:])
        locks = [entry for entry in self.model.log if entry[0] == "lock"]
        self.assertEqual(locks, [("lock", 0, 3)])
        self.assertEqual([s.data for s in self.model.sent], [traffic.payload(s, size) for s in superframes[1:]])

    def test_idle_subchannel_never_locks(self):
        # Enabled with no bytes: every frame is padded with erased zeros
        configure(self.model, {0: (1, 0), 1: (2, 8)})
        superframes = clean_superframes(self.rng, 2, 3)
        frames = sum((traffic.frames(s, 2) for s in superframes), [])
        for frame in frames[3:]:
            send_cif(self.model, [(1, frame)])
        self.assertFalse(any(entry[:2] == ("lock", 0) for entry in self.model.log))
        padded = [entry for entry in self.model.log if entry[:2] == ("frame", 0)]
        self.assertEqual(len(padded), len(frames) - 4)
        self.assertEqual([entry for entry in self.model.log if entry[0] == "lock"], [("lock", 1, 2)])

    def test_short_frame_padding_is_corrected(self):
        size = 8
        configure(self.model, {5: (size, 100)})
        stream = traffic.superframe(self.rng, size)
        frames = traffic.frames(stream, size)
        frames[2] = frames[2][:-size]
        send_frames(self.model, 5, frames)
        send_cif(self.model, [])
        self.assertEqual(self.model.sent[0].data, traffic.payload(stream, size))
        self.assertEqual(self.model.counters()["CORRECTED"], size)

    def test_padding_is_erased(self):
        # Eight padded bytes in one codeword: fine as erasures, fatal as errors
        size = 1
        configure(self.model, {5: (size, 100)})
        stream = traffic.superframe(self.rng, size)
        frames = traffic.frames(stream, size)
        frames[2] = frames[2][:-8]
        send_frames(self.model, 5, frames)
        self.assertFalse(self.model.sent[0].uncorrectable)
        self.assertEqual(self.model.sent[0].data, traffic.payload(stream, size))

    def test_short_frame_beyond_limit(self):
        size = 1
        configure(self.model, {5: (size, 100)})
        stream = traffic.superframe(self.rng, size)
        frames = traffic.frames(stream, size)
        frames[3] = frames[3][:13]
        send_frames(self.model, 5, frames)
        send_cif(self.model, [])
        self.assertTrue(self.model.sent[0].uncorrectable)
        self.assertEqual(self.model.counters()["UNCORRECTABLE"], 1)
        self.assertEqual(superframe_beats(self.model.sent[0])[0].tuser, 0b1101)

    def test_long_frame_and_early_bytes_dropped(self):
        size = 1
        configure(self.model, {2: (size, 0)})
        stream = traffic.superframe(self.rng, size)
        frames = traffic.frames(stream, size)
        send_cif(self.model, [(2, [(1, 0)] * 7), (6, [(2, 0)] * 5)], strobe=False)
        frames[1] = frames[1] + [(9, 0)] * 4
        send_frames(self.model, 2, frames)
        self.assertEqual(self.model.counters()["DROPPED"], 11)
        self.assertEqual(self.model.sent[0].data, traffic.payload(stream, size))

    def test_random_errors_corrected(self):
        size = 3
        configure(self.model, {7: (size, 16)})
        streams = clean_superframes(self.rng, size, 2)
        for index, stream in enumerate(streams):
            payload = traffic.payload(stream, size)
            keep = range(11) if index == 0 else ()
            for j in range(size):
                traffic.corrupt(stream, size, j, 3, 4, self.rng, keep)
            send_frames(self.model, 7, traffic.frames(stream, size))
            self.assertEqual(self.model.sent[-1].data, payload)
        self.assertEqual(self.model.counters()["CORRECTED"], 2 * size)

    def test_beats(self):
        for size, last_keep, beats in ((1, 0x3, 28), (2, 0xF, 55), (24, 0xF, 660)):
            configure(self.model, {4: (size, 0)})
            stream = traffic.superframe(self.rng, size)
            send_frames(self.model, 4, traffic.frames(stream, size))
            sent = superframe_beats(self.model.sent[-1])
            self.assertEqual(len(sent), beats)
            self.assertEqual(sent[-1].tkeep, last_keep)
            self.assertEqual([b.tlast for b in sent], [0] * (beats - 1) + [1])
            self.assertTrue(all(b.tuser == 4 for b in sent))
            payload = traffic.payload(stream, size)
            self.assertEqual(sent[0].tdata, payload[0] | payload[1] << 8 | payload[2] << 16 | payload[3] << 24)
            configure(self.model, {})


class LockTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(31)
        self.model = SfdecModel()

    def run_headers(self, misses, bad):
        """Send one superframe per entry of bad; a true entry spoils its header beyond repair."""
        size = 1
        configure(self.model, {0: (size, 0)}, misses)
        for spoil in bad:
            stream = traffic.superframe(self.rng, size)
            if spoil:
                for n in range(11):
                    stream[n] = (stream[n][0], 1)
            send_frames(self.model, 0, traffic.frames(stream, size))
        return [entry[3] for entry in self.model.log if entry[0] == "check"]

    def test_drop_after_three_misses(self):
        checks = self.run_headers(3, [False, True, True, True, False])
        self.assertEqual(checks, [True, False, False, False, True])
        events = [entry[0] for entry in self.model.log if entry[0] in ("lock", "unlock")]
        self.assertEqual(events, ["lock", "unlock", "lock"])
        self.assertEqual(self.model.counters()["SUPERFRAMES"], 5)

    def test_miss_counter_clears_on_pass(self):
        checks = self.run_headers(3, [False, True, True, False, True, True, False])
        self.assertEqual(checks, [True, False, False, True, False, False, True])
        self.assertNotIn(("unlock", 0), self.model.log)

    def test_zero_misses_acts_as_one(self):
        checks = self.run_headers(0, [False, True, False])
        self.assertEqual(checks, [True, False, True])
        events = [entry[0] for entry in self.model.log if entry[0] in ("lock", "unlock")]
        self.assertEqual(events, ["lock", "unlock", "lock"])

    def test_uncorrected_header_never_locks(self):
        # One erasure in the header: the corrected header would pass, the search must not lock
        size = 1
        configure(self.model, {0: (size, 0)})
        stream = traffic.superframe(self.rng, size)
        stream[6] = (stream[6][0], 1)
        send_frames(self.model, 0, traffic.frames(stream, size))
        self.assertEqual(self.model.sent, [])

    def test_corrected_header_passes_in_lock(self):
        size = 1
        configure(self.model, {0: (size, 0)})
        streams = clean_superframes(self.rng, size, 2)
        streams[1][4] = (streams[1][4][0] ^ 0x55, 0)
        for stream in streams:
            send_frames(self.model, 0, traffic.frames(stream, size))
        self.assertEqual([entry[3] for entry in self.model.log if entry[0] == "check"], [True, True])


class ApplyTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(41)
        self.model = SfdecModel()

    def test_refusals(self):
        self.assertEqual(configure(self.model, {0: (0, 0)}), REFUSE_SIZE)
        self.assertEqual(configure(self.model, {0: (25, 0)}), REFUSE_SIZE)
        self.assertEqual(configure(self.model, {0: (24, 369)}), REFUSE_RANGE)
        self.assertEqual(configure(self.model, {0: (24, 368)}), ACCEPTED)
        self.assertEqual(configure(self.model, {0: (2, 0), 1: (1, 11)}), REFUSE_OVERLAP)
        self.assertEqual(configure(self.model, {0: (2, 0), 1: (1, 12)}), ACCEPTED)
        self.assertEqual(self.model.status() & 0x7D, 0x09)

    def test_disabled_fields_not_checked(self):
        registers = [SubchannelConfig(False, 31, 511).to_register()] + [0] * 7
        self.assertEqual(self.model.apply(registers, 3), ACCEPTED)

    def own_superframe(self, c, size, base):
        configure(self.model, {c: (size, base)})
        self.model.stall()
        stream = traffic.superframe(self.rng, size)
        send_frames(self.model, c, traffic.frames(stream, size))
        self.assertIsNotNone(self.model.sub[c].owned)
        return stream

    def test_busy_and_deferral(self):
        stream = self.own_superframe(0, 24, 0)

        # Subchannel 3 takes the region that subchannel 0 still owns
        self.assertEqual(configure(self.model, {3: (24, 0)}), REFUSE_BUSY)
        self.assertEqual(self.model.status() >> 4 & 7, REFUSE_BUSY)

        # Shrinking subchannel 0 is deferred until its readout ends
        self.assertEqual(configure(self.model, {0: (12, 0)}), ACCEPTED)
        self.assertEqual(self.model.sub[0].config.size, 24)
        self.assertEqual(self.model.status() >> 16 & 0xFF, 0x01)

        # A later apply replaces the deferred value
        self.assertEqual(configure(self.model, {0: (6, 0)}), ACCEPTED)
        self.model.go()
        self.assertEqual(self.model.sent[0].data, traffic.payload(stream, 24))
        self.assertEqual(self.model.sub[0].config, SubchannelConfig(True, 6, 0))
        self.assertFalse(self.model.sub[0].locked)
        self.assertEqual(self.model.status() >> 16 & 0xFF, 0)

    def test_other_subchannel_switches_at_once(self):
        self.own_superframe(0, 2, 0)
        self.assertEqual(configure(self.model, {0: (2, 0), 1: (4, 12)}), ACCEPTED)
        self.assertTrue(self.model.sub[1].config.enable)
        self.assertIn(("restart", 1), self.model.log)

    def test_writer_waits_for_owned_slot(self):
        size = 1
        self.own_superframe(2, size, 0)
        stream = traffic.superframe(self.rng, size)
        frames = traffic.frames(stream, size)
        send_frames(self.model, 2, frames[:1])
        with self.assertRaises(WriterBlocked):
            send_frames(self.model, 2, frames[1:2])


if __name__ == "__main__":
    unittest.main()
