"""Unit tests of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gdec_model as gm  # noqa: E402
import scene  # noqa: E402


def random_cal(rng):
    return sorted((rng.randint(-477, 274), rng.randint(-30, 30)) for _ in range(128))


def encode_bins(bins):
    coder = gm.ArithmeticEncoder()
    for ctx, bit in bins:
        if ctx is None:
            coder.bypass_bin(bit)
        else:
            coder.context_bin(ctx, bit)
    return coder


def decode_bins(words, length, bins):
    coder = gm.ArithmeticDecoder(words, length)
    out = []
    for ctx, _ in bins:
        out.append(coder.bypass_bin() if ctx is None else coder.context_bin(ctx))
    return coder, out


class ArithmeticCoderTest(unittest.TestCase):
    def test_adapt_clamps(self):
        self.assertEqual(gm.adapt(0xFF00, 1), 0xFF00)
        self.assertEqual(gm.adapt(0x0100, 0), 0x0100)
        self.assertEqual(gm.adapt(0x8000, 1), 0x8000 + 0x400)
        self.assertEqual(gm.adapt(0x8000, 0), 0x8000 - 0x400)
        p = 0x8000
        for _ in range(400):
            p = gm.adapt(p, 1)
        self.assertEqual(p, 0xFF00)

    def test_round_trip_mixed(self):
        rng = random.Random(11)
        for _ in range(20):
            bins = []
            for _ in range(rng.randint(1, 3000)):
                if rng.random() < 0.3:
                    bins.append((None, rng.randint(0, 1)))
                else:
                    ctx = rng.randrange(1024)
                    bins.append((ctx, 1 if rng.random() < (ctx / 1024.0) else 0))
            encoder = encode_bins(bins)
            words, bits = encoder.finish()
            decoder, out = decode_bins(words, len(words), bins)
            self.assertEqual(out, [bit for _, bit in bins])
            self.assertEqual(decoder.position, bits)
            self.assertEqual(decoder.range, encoder.range)

    def test_probabilities_at_the_clamps(self):
        # Drive two contexts to the clamps, then code the unlikely value,
        # which shifts a full 8 bits in.
        bins = [(3, 1)] * 300 + [(4, 0)] * 300
        encoder = encode_bins(bins)
        self.assertEqual((encoder.contexts[3], encoder.contexts[4]), (0xFF00, 0x0100))
        tail = [(3, 0), (4, 1), (3, 0), (4, 1), (3, 1), (4, 0)] * 5
        for ctx, bit in tail:
            encoder.context_bin(ctx, bit)
        bins += tail
        words, bits = encoder.finish()
        decoder, out = decode_bins(words, len(words), bins)
        self.assertEqual(out, [bit for _, bit in bins])
        self.assertEqual(decoder.position, bits)

        coder = gm.ArithmeticDecoder([0xFFFF << 48], 1)
        coder.contexts[9] = 0x0100
        self.assertEqual(coder.context_bin(9), 0)
        coder = gm.ArithmeticDecoder([0], 1)
        coder.contexts[9] = 0x0100
        self.assertEqual(coder.context_bin(9), 1)
        self.assertEqual(coder.position, 16 + 8)

    def test_last_bit_of_the_payload(self):
        rng = random.Random(5)
        for _ in range(20):
            bins = [(rng.randrange(16), rng.randint(0, 1)) for _ in range(rng.randint(1, 400))]
            encoder = encode_bins(bins)
            while (16 + encoder.shifts) % 64:
                bit = rng.randint(0, 1)
                encoder.bypass_bin(bit)
                bins.append((None, bit))
            words, bits = encoder.finish()
            self.assertEqual(bits, 64 * len(words))
            decoder, out = decode_bins(words, len(words), bins)
            self.assertEqual(out, [bit for _, bit in bins])
            self.assertEqual(decoder.position, 64 * len(words))

            # One more bin reads past 64 L, aborts and is counted.
            with self.assertRaises(gm.PayloadOverrun):
                decoder.bypass_bin()
            self.assertEqual(decoder.context_bins + decoder.bypass_bins, len(bins) + 1)

    def test_overrun_on_short_length(self):
        rng = random.Random(6)
        bins = [(rng.randrange(64), rng.randint(0, 1)) for _ in range(600)]
        words, bits = encode_bins(bins).finish()
        self.assertGreater(len(words), 1)
        with self.assertRaises(gm.PayloadOverrun):
            decode_bins(words, len(words) - 1, bins)


class LaserSearchTest(unittest.TestCase):
    def test_on_beam(self):
        # A point on a beam
        # finds that beam when the offsets are zero.
        cal = [(tangent, 0) for tangent, _ in scene.calibration()]
        for laser in range(128):
            z = gm.ORIGIN + cal[laser][0] * 7680 // 1024
            self.assertEqual(gm.search_laser(gm.ORIGIN + 7680, gm.ORIGIN, z, cal)[0], laser)
            self.assertEqual(gm.search_laser(gm.ORIGIN - 7680, gm.ORIGIN + 1, z, cal)[0], laser)

    def test_street_accuracy(self):
        # Points of a street scene find their own laser, or a neighbor
        cal = scene.calibration()
        street = scene.Scene(1)
        exact = near = total = 0
        for sensor in range(8):
            for step in (0, 300, 900):
                for index, point in enumerate(street.slice_points(sensor, step)):
                    laser = index % scene.BEAMS
                    found = gm.search_laser(point[0], point[1], point[2], cal)[0]
                    total += 1
                    exact += found == laser
                    near += abs(found - laser) <= 1
        print("\nlaser search on %d street points: %.1f%% exact, %.1f%% within one" % (total, 100.0 * exact / total, 100.0 * near / total))
        self.assertGreater(exact / total, 0.80)
        self.assertGreater(near / total, 0.95)

    def test_saturation(self):
        cal = scene.calibration()
        self.assertEqual(gm.search_laser(gm.ORIGIN, gm.ORIGIN, 0, cal), (0, 1))
        self.assertEqual(gm.search_laser(gm.ORIGIN + 1, gm.ORIGIN, (1 << 18) - 1, cal), (127, 0))

    def test_any_table(self):
        rng = random.Random(3)
        cal = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(128)]
        for _ in range(500):
            k, zpred = gm.search_laser(rng.randrange(1 << 18), rng.randrange(1 << 18), rng.randrange(1 << 18), cal)
            self.assertTrue(0 <= k <= 127 and zpred in (0, 1))


class SliceTest(unittest.TestCase):
    def check_round_trip(self, points, depth, profile, cal):
        header, words = gm.encode_slice(points, 2, depth, profile, cal)
        result = gm.decode_slice(header, words, profile, cal)
        self.assertEqual(result["outcome"], "decoded")
        decoded = sorted(gm.unpack_point(word)[:3] for word in result["points"])
        self.assertEqual(decoded, sorted(set(points)))
        self.assertTrue(all(gm.unpack_point(word)[4] == 2 for word in result["points"]))
        self.assertLessEqual(result["bits"], 64 * len(words))
        self.assertGreater(result["bits"], 64 * (len(words) - 1))
        return header, words, result

    def test_random_clouds_all_profiles(self):
        rng = random.Random(7)
        cal = random_cal(rng)
        for profile in range(8):
            for depth in (1, 2, 3, 7, 12, 18):
                limit = 1 << depth
                count = rng.randint(1, min(120, limit ** 3))
                if depth > 6 and rng.random() < 0.5:
                    center = [rng.randrange(limit) for _ in range(3)]
                    points = [tuple(min(max(c + rng.randint(-20, 20), 0), limit - 1) for c in center)
                              for _ in range(count)]
                else:
                    points = [tuple(rng.randrange(limit) for _ in range(3)) for _ in range(count)]
                self.check_round_trip(points, depth, profile, cal)

    def test_single_and_full(self):
        rng = random.Random(8)
        cal = random_cal(rng)
        self.check_round_trip([(5, 6, 7)], 18, 7, cal)
        self.check_round_trip([(1, 0, 1)], 1, 7, cal)
        points = set()
        while len(points) < 512:
            points.add(tuple(rng.randrange(1 << 10) for _ in range(3)))
        self.check_round_trip(sorted(points), 10, 7, cal)

    def test_street_slice(self):
        cal = scene.calibration()
        points = scene.Scene(9).slice_points(3, 400)
        self.check_round_trip(points, 18, 7, cal)

    def test_drops(self):
        rng = random.Random(9)
        cal = random_cal(rng)
        points = [tuple(rng.randrange(1 << 14) for _ in range(3)) for _ in range(50)]
        header, words, good = self.check_round_trip(points, 14, 7, cal)
        fields = gm.unpack_header(header)

        result = gm.decode_slice(header, words[:-1], 7, cal)
        self.assertEqual((result["outcome"], result["reason"], result["exact"]), ("dropped", "tlast", False))
        result = gm.decode_slice(header, words + [0], 7, cal)
        self.assertEqual(result["reason"], "tlast")

        wrong = gm.pack_header(fields["sensor"], fields["depth"], fields["count"] + 1, fields["length"])
        result = gm.decode_slice(wrong, words, 7, cal)
        self.assertEqual(result["reason"], "count")
        self.assertEqual(result["nodes"], good["nodes"])
        self.assertEqual(result["context_bins"], good["context_bins"])

        for depth, count, length in ((0, 5, 1), (19, 5, 1), (5, 0, 1), (5, 513, 1), (5, 5, 0)):
            result = gm.decode_slice(gm.pack_header(0, depth, count, length), words, 7, cal)
            self.assertTrue(result["reason"].startswith("header"))
            self.assertEqual(result["context_bins"] + result["bypass_bins"] + result["nodes"], 0)

    def test_queue_overflow(self):
        rng = random.Random(10)
        cal = random_cal(rng)
        points = sorted({tuple(rng.randrange(1 << 12) for _ in range(3)) for _ in range(600)})[:520]
        saved = gm.MAX_ENTRIES
        gm.MAX_ENTRIES = 1024
        try:
            header, words = gm.encode_slice(points, 0, 12, 3, cal)
        finally:
            gm.MAX_ENTRIES = saved
        header = gm.pack_header(0, 12, 512, gm.unpack_header(header)["length"])
        result = gm.decode_slice(header, words, 3, cal)
        self.assertEqual(result["reason"], "overflow")

        # The node whose children pass 512 entries is the last one counted,
        # with every one of its bins.
        trace = BinsPerNode()
        coder = gm.ArithmeticDecoder(words, len(words), trace)
        gm.MAX_ENTRIES = 1024
        try:
            gm.code_levels(12, 3, cal, coder, {"nodes": 0}, trace=trace)
        finally:
            gm.MAX_ENTRIES = saved
        self.assertLess(result["nodes"], len(trace.bins))
        self.assertEqual(result["context_bins"] + result["bypass_bins"], sum(trace.bins[:result["nodes"]]))


class BinsPerNode:
    def __init__(self):
        self.bins = []

    def node(self, *args):
        self.bins.append(0)

    def bin(self, *args):
        self.bins[-1] += 1


if __name__ == "__main__":
    unittest.main()
