#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/, or checks them with --check."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gdec_model as gm  # noqa: E402
import scene as sc  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
UNKNOWN = 0xFFFFFFFF


class Slice:
    def __init__(self, header, words, label):
        self.header = header
        self.words = list(words)
        self.label = label


class BinProbe:
    """Keeps the first and last context index of a decode."""

    def __init__(self):
        self.first = None
        self.last = None

    def node(self, *args):
        pass

    def bin(self, ctx, *args):
        if ctx is not None:
            if self.first is None:
                self.first = ctx
            self.last = ctx


def encode(points, sensor, depth, profile, cal, label):
    header, words = gm.encode_slice(points, sensor, depth, profile, cal)
    result = gm.decode_slice(header, words, profile, cal)
    decoded = sorted(gm.unpack_point(word)[:3] for word in result["points"])
    if result["outcome"] != "decoded" or decoded != sorted(set(points)):
        raise RuntimeError("round trip failed for " + label)
    return Slice(header, words, label)


def full_window(scene, sensor, step):
    """First window at or after `step` whose 512 returns are all distinct."""
    while True:
        points = scene.slice_points(sensor, step)
        if len(set(points)) == 512:
            return step, points
        step += 4


def with_header(item, label, **fields):
    current = gm.unpack_header(item.header)
    current.update(fields)
    header = gm.pack_header(current["sensor"], current["depth"], current["count"], current["length"])
    return Slice(header, item.words, label)


def flip(words, bit):
    words = list(words)
    words[bit // 64] ^= 1 << (63 - bit % 64)
    return words


# Cases

# Three street slices for each lane, chosen so that the lanes finish close
# together and every lane is busy to the end of the window
SUSTAINED_STARTS = {
    3: [0, 212, 437, 668, 900, 1124, 1352, 1580, 1710],
    4: [0, 212, 437, 668, 900, 1124, 1352, 1580, 1710, 800, 1100, 1600],
}


def sustained_case(lanes):
    def build(cal):
        scene = sc.Scene(1)
        slices = []
        for index, start in enumerate(SUSTAINED_STARTS[lanes]):
            sensor = index % 8
            step, points = full_window(scene, sensor, start)
            slices.append(encode(points, sensor, 18, 7, cal, "street sensor %d step %d" % (sensor, step)))
        return 7, slices
    return build


def one_lane_case(cal):
    # The first two slices must end on a direct flag, because the root's
    # direct flag (context 7) opens every slice and shares context row 0.
    scene = sc.Scene(2)
    chosen = []
    for step in range(0, 1800, 20):
        for sensor in range(8):
            if len(chosen) == 2 or any(c[0] == sensor for c in chosen):
                continue
            points = scene.slice_points(sensor, step)
            if len(set(points)) != 512:
                continue
            header, words = gm.encode_slice(points, sensor, 18, 7, cal)
            probe = BinProbe()
            gm.decode_slice(header, words, 7, cal, trace=probe)
            if probe.last >> 3 == 0:
                chosen.append((sensor, step, points))
        if len(chosen) == 2:
            break
    if len(chosen) != 2:
        raise RuntimeError("no street slice ends on a direct flag")

    slices = [encode(points, sensor, 18, 7, cal, "street sensor %d step %d, ends on row 0" % (sensor, step))
              for sensor, step, points in chosen]
    step, points = full_window(scene, 5, 700)
    slices.append(encode(points, 5, 18, 7, cal, "street sensor 5 step %d" % step))

    probes = []
    for item in slices:
        probes.append(BinProbe())
        gm.decode_slice(item.header, item.words, 7, cal, trace=probes[-1])
    for before, after in zip(probes, probes[1:]):
        if before.last >> 3 != after.first >> 3:
            raise RuntimeError("one_lane slices do not share a context row")
    return 7, slices


def small_case(cal):
    scene = sc.Scene(3)
    rng = random.Random("gdec-small")
    slices = []
    for index in range(24):
        sensor = index % 8
        count = rng.randint(8, 64)
        step = rng.randrange(sc.STEPS)
        if index % 2:
            first = rng.randint(0, 128 - count)
            points = scene.slice_points(sensor, step, steps=1, lasers=range(first, first + count))
        else:
            per_step = max(2, count // 4)
            first = rng.randint(0, 128 - per_step)
            points = scene.slice_points(sensor, step, lasers=range(first, first + per_step))
        slices.append(encode(points, sensor, 18, 7, cal, "street sensor %d step %d" % (sensor, step)))
    return 7, slices


def profile_slices(cal, profile):
    scene = sc.Scene(5)
    rng = random.Random("gdec-profiles")
    slices = []
    for sensor in (0, 3, 5, 6):
        per_step = rng.randint(32, 100)
        first = rng.randint(0, 128 - per_step)
        step = rng.randrange(sc.STEPS)
        points = scene.slice_points(sensor, step, steps=2, lasers=range(first, first + per_step))
        slices.append(encode(points, sensor, 18, profile, cal,
                             "street sensor %d step %d lasers %d to %d" % (sensor, step, first, first + per_step - 1)))
    return profile, slices


def depths_cal():
    rng = random.Random("gdec-depths-cal")
    rows = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(128)]
    rows[0] = (-2048, -2048)
    rows[64] = (0, 0)
    rows[127] = (2047, 2047)
    return rows


def blob(rng, count, depth, center, spread):
    limit = (1 << depth) - 1
    return [tuple(min(max(int(rng.gauss(center[a], spread)), 0), limit) for a in range(3))
            for _ in range(count)]


def depths_case(cal):
    rng = random.Random("gdec-depths")
    slices = []
    for depth in range(1, 18):
        limit = (1 << depth) - 1
        if depth == 5:
            points = [(rng.randint(0, limit), rng.randint(0, limit), rng.randint(0, limit))]
        elif depth <= 3:
            count = {1: 5, 2: 24, 3: 100}[depth]
            cells = [(x, y, z) for x in range(limit + 1) for y in range(limit + 1) for z in range(limit + 1)]
            points = rng.sample(cells, count)
        elif depth == 17:
            # Nodes just beside the sensor axis drive the elevation into saturation.
            points = [(limit - rng.randint(0, 300), limit - rng.randint(0, 300), rng.randint(0, 3000))
                      for _ in range(60)]
        else:
            center = tuple(rng.randint(0, limit) for _ in range(3))
            points = blob(rng, rng.randint(20, 150), depth, center, max(1, 1 << (depth - 3)))
            points += [tuple(rng.randint(0, limit) for _ in range(3)) for _ in range(rng.randint(0, 40))]
        sensor = depth % 8
        slices.append(encode(points, sensor, depth, 7, cal, "cloud D %d" % depth))

    # Points straight above the sensor saturate the elevation the other way.
    points = [(sc.ORIGIN + rng.randint(-200, 200), sc.ORIGIN + rng.randint(-200, 200),
               sc.ORIGIN + rng.randint(1000, 4000)) for _ in range(60)]
    slices.append(encode(points, 0, 18, 7, cal, "cloud D 18 above the sensor"))
    return 7, slices


def dense_case(cal):
    scene = sc.Scene(6)
    # A van parked close beside the vehicle and another just ahead of it
    scene.boxes.append((-2.5, 2.1, 0.2, 3.0, 4.1, 2.4))
    scene.boxes.append((4.0, 1.4, 0.2, 9.0, 3.4, 2.3))
    slices = []
    points = scene.slice_points(6, 0)
    slices.append(encode(points, 6, 18, 7, cal, "van side at 1.2 m, sensor 6 step 0"))
    points = scene.slice_points(2, 1701)
    slices.append(encode(points, 2, 18, 7, cal, "van corner at 2.0 m, sensor 2 step 1701"))

    # A jittered 8 by 8 by 8 lattice fills the queue at level 6 and keeps it
    # full to the last level.
    rng = random.Random("gdec-lattice")
    points = [(4096 * i + rng.randint(0, 4095), 4096 * j + rng.randint(0, 4095), 4096 * k + rng.randint(0, 4095))
              for i in range(8) for j in range(8) for k in range(8)]
    points = [(x + 98304, y + 98304, z + 98304) for x, y, z in points]
    slices.append(encode(points, 1, 18, 7, cal, "lattice, queue full from level 6"))
    return 7, slices


def malformed_case(cal):
    scene = sc.Scene(4)
    rng = random.Random("gdec-malformed")

    def good(index):
        sensor = index % 8
        per_step = rng.randint(8, 32)
        first = rng.randint(0, 128 - per_step)
        step = rng.randrange(sc.STEPS)
        points = scene.slice_points(sensor, step, lasers=range(first, first + per_step))
        return encode(points, sensor, 18, 7, cal, "good, sensor %d step %d" % (sensor, step))

    step, points = full_window(scene, 3, 500)
    base = encode(points, 3, 18, 7, cal, "base")
    base_fields = gm.unpack_header(base.header)
    base_result = gm.decode_slice(base.header, base.words, 7, cal)
    used_bits = base_result["bits"]

    damaged = []
    damaged.append(with_header(base, "bad header D 0", depth=0))
    damaged.append(with_header(base, "bad header D 19", depth=19))
    damaged.append(with_header(base, "bad header N 0", count=0))
    damaged.append(with_header(base, "bad header N 513", count=513))
    damaged.append(Slice(gm.pack_header(2, 18, 40, 0), [], "bad header L 0, tlast on the header"))

    # Flipped payload bits
    wanted = ["overrun", "overflow"]
    for bit in range(16, used_bits, 37):
        words = flip(base.words, bit)
        result = gm.decode_slice(base.header, words, 7, cal)
        if result["outcome"] == "dropped" and result["reason"] in wanted:
            wanted.remove(result["reason"])
            damaged.append(Slice(base.header, words, "bit %d flipped, lane abort (%s)" % (bit, result["reason"])))
        if not wanted:
            break
    for bit in range(used_bits - 1, used_bits - 400, -1):
        words = flip(base.words, bit)
        result = gm.decode_slice(base.header, words, 7, cal)
        if result["outcome"] == "decoded" and result["points"] != base_result["points"]:
            damaged.append(Slice(base.header, words, "bit %d flipped, decodes to other points" % bit))
            break

    damaged.append(Slice(base.header, base.words[:-3], "truncated, tlast 3 words early"))
    damaged.append(Slice(base.header, base.words + [0x0123456789ABCDEF, 0], "overlong by 2 words"))
    damaged.append(with_header(base, "N one below the last level", count=base_fields["count"] - 1))
    short = good(len(damaged) + 1)
    damaged.append(with_header(short, "N one above the last level",
                               count=gm.unpack_header(short.header)["count"] + 1))

    slices = [good(0)]
    for index, item in enumerate(damaged):
        slices.append(item)
        slices.append(good(index + 1))
    slices.append(base)
    return 7, slices


def aborts_case(cal):
    """Lane aborts only, so that the bin and node counts stay exact."""
    scene = sc.Scene(8)
    rng = random.Random("gdec-aborts")

    def good(index):
        sensor = index % 8
        per_step = rng.randint(8, 24)
        first = rng.randint(0, 128 - per_step)
        step = rng.randrange(sc.STEPS)
        points = scene.slice_points(sensor, step, lasers=range(first, first + per_step))
        return encode(points, sensor, 18, 7, cal, "good, sensor %d step %d" % (sensor, step))

    # A lattice longer than the payload ring, with an early flip: the lane
    # aborts while most of its payload is still to come.
    lattice_rng = random.Random("gdec-aborts-lattice")
    points = [(4096 * i + lattice_rng.randint(0, 4095), 4096 * j + lattice_rng.randint(0, 4095),
               4096 * k + lattice_rng.randint(0, 4095)) for i in range(8) for j in range(8) for k in range(8)]
    points = [(x + 98304, y + 98304, z + 98304) for x, y, z in points]
    lattice = encode(points, 5, 18, 7, cal, "lattice")
    if len(lattice.words) <= 256:
        raise RuntimeError("the aborting lattice must be longer than the payload ring")

    damaged = []
    for bit in range(16, 2000):
        words = flip(lattice.words, bit)
        result = gm.decode_slice(lattice.header, words, 7, cal)
        if result["outcome"] == "dropped" and result["bits"] < 4000:
            damaged.append(Slice(lattice.header, words, "lattice of %d words, bit %d flipped, abort (%s) after %d bits"
                                 % (len(words), bit, result["reason"], result["bits"])))
            break
    if not damaged:
        raise RuntimeError("no early abort found in the lattice")

    step, points = full_window(scene, 1, 200)
    base = encode(points, 1, 18, 7, cal, "base")
    base_fields = gm.unpack_header(base.header)
    used_bits = gm.decode_slice(base.header, base.words, 7, cal)["bits"]
    wanted = ["overrun", "overflow"]
    for bit in range(40, used_bits, 29):
        words = flip(base.words, bit)
        result = gm.decode_slice(base.header, words, 7, cal)
        if result["outcome"] == "dropped" and result["reason"] in wanted:
            wanted.remove(result["reason"])
            damaged.append(Slice(base.header, words, "bit %d flipped, lane abort (%s)" % (bit, result["reason"])))
        if not wanted:
            break
    damaged.append(with_header(base, "N two below the last level", count=base_fields["count"] - 2))

    slices = [good(0)]
    for index, item in enumerate(damaged):
        slices.append(item)
        slices.append(good(index + 1))
    return 7, slices


def lanes_case(cal):
    """Short slices that the bench sends to every lane in turn."""
    scene = sc.Scene(9)
    rng = random.Random("gdec-lanes")
    slices = []

    # A lone point is coded directly from the root, in bypass runs of D bits.
    for depth, sensor in ((18, 0), (17, 1), (16, 2)):
        limit = (1 << depth) - 1
        point = tuple(rng.randint(0, limit) for _ in range(3))
        slices.append(encode([point], sensor, depth, 7, cal, "one point, D %d" % depth))

    # Two points in opposite octants are coded directly one level down.
    limit = (1 << 18) - 1
    pair = [(rng.randint(0, 1000), rng.randint(0, 1000), rng.randint(0, 1000)),
            (limit - rng.randint(0, 1000), limit - rng.randint(0, 1000), limit - rng.randint(0, 1000))]
    slices.append(encode(pair, 3, 18, 7, cal, "two points in opposite octants"))

    # Scattered points end their direct runs at every level.
    scatter = [tuple(rng.randint(0, limit) for _ in range(3)) for _ in range(40)]
    slices.append(encode(scatter, 4, 18, 7, cal, "40 scattered points"))

    # Every cell of a depth 3 cube, so the last level holds 512 entries
    cube = [(x, y, z) for x in range(8) for y in range(8) for z in range(8)]
    slices.append(encode(cube, 5, 3, 7, cal, "full cube, D 3"))
    slices.append(encode([(0, 1, 1), (1, 0, 0)], 6, 1, 7, cal, "two points, D 1"))

    # Street returns in both parities of the payload length
    parities = set()
    for step in range(0, sc.STEPS, 37):
        points = scene.slice_points(7, step, steps=2, lasers=range(40, 100))
        item = encode(points, 7, 18, 7, cal, "street sensor 7 step %d, lasers 40 to 99" % step)
        if len(item.words) % 2 not in parities:
            parities.add(len(item.words) % 2)
            slices.append(item)
        if len(parities) == 2:
            break

    # Longer than the payload ring, so the input waits on the lane and the next slice waits behind it
    scatter = [tuple(rng.randint(0, limit) for _ in range(3)) for _ in range(360)]
    item = encode(scatter, 0, 18, 7, cal, "360 scattered points")
    if len(item.words) <= 256:
        raise RuntimeError("the scattered slice must be longer than the payload ring")
    slices.append(item)
    return 7, slices


def headers_case(cal):
    """Bad headers between good slices, with exact bin and node counts."""
    scene = sc.Scene(10)
    rng = random.Random("gdec-headers")

    def good(index):
        sensor = index % 8
        per_step = rng.randint(8, 24)
        first = rng.randint(0, 128 - per_step)
        step = rng.randrange(sc.STEPS)
        points = scene.slice_points(sensor, step, lasers=range(first, first + per_step))
        return encode(points, sensor, 18, 7, cal, "good, sensor %d step %d" % (sensor, step))

    # Each bad header carries a real payload, which a lane would decode if the header passed.
    carrier = good(100)
    fields = gm.unpack_header(carrier.header)
    damaged = [
        with_header(carrier, "bad header D 0", depth=0),
        with_header(carrier, "bad header D 19", depth=19),
        with_header(carrier, "bad header D 31", depth=31),
        with_header(carrier, "bad header N 0", count=0),
        with_header(carrier, "bad header N 513", count=513),
        with_header(carrier, "bad header N 1023", count=1023),
        Slice(gm.pack_header(1, 18, fields["count"], 0), [], "bad header L 0, tlast on the header"),
    ]
    slices = [good(0)]
    for index, item in enumerate(damaged):
        slices.append(item)
        slices.append(good(index + 1))
    return 7, slices


def tails_case(cal):
    """Small slices whose last word the bench holds back, one of them overlong and one without payload."""
    scene = sc.Scene(11)
    rng = random.Random("gdec-tails")

    def good(index):
        sensor = index % 8
        per_step = rng.randint(6, 12)
        first = rng.randint(0, 128 - per_step)
        step = rng.randrange(sc.STEPS)
        points = scene.slice_points(sensor, step, lasers=range(first, first + per_step))
        return encode(points, sensor, 18, 7, cal, "good, sensor %d step %d" % (sensor, step))

    overlong = good(1)
    headless = good(3)
    return 7, [
        good(0),
        Slice(overlong.header, overlong.words + [0x0123456789ABCDEF], "overlong by 1 word"),
        good(2),
        Slice(headless.header, [], "good header, tlast on the header"),
        good(4),
    ]


def adjoin_case(cal):
    """Aborted slices, each followed by the same slice intact, for one lane."""
    scene = sc.Scene(12)
    step, _ = full_window(scene, 2, 900)
    points = scene.slice_points(2, step, lasers=range(20, 84))
    base = encode(points, 2, 18, 7, cal, "base, sensor 2 step %d, lasers 20 to 83" % step)
    base_fields = gm.unpack_header(base.header)
    used_bits = gm.decode_slice(base.header, base.words, 7, cal)["bits"]

    # The count abort comes after the whole decode, the others late in it.
    damaged = [with_header(base, "N one below the last level, drop after the last level",
                           count=base_fields["count"] - 1)]
    for reason in ("overrun", "overflow"):
        for bit in range(used_bits - 1, 16, -7):
            words = flip(base.words, bit)
            result = gm.decode_slice(base.header, words, 7, cal)
            if result["outcome"] == "dropped" and result["reason"] == reason and result["bits"] > used_bits // 2:
                damaged.append(Slice(base.header, words, "bit %d flipped, abort (%s) after %d bits"
                                     % (bit, reason, result["bits"])))
                break

    slices = []
    for item in damaged:
        slices.append(item)
        slices.append(Slice(base.header, base.words, "base again"))
    points = scene.slice_points(2, step + 4, lasers=range(20, 84))
    slices.append(encode(points, 2, 18, 7, cal, "next window, sensor 2 step %d" % (step + 4)))
    return 7, slices


def many_case(cal):
    """Hundreds of tiny slices and header drops, past 256 of each."""
    rng = random.Random("gdec-many")
    slices = []
    for index in range(270):
        depth = rng.randint(1, 18)
        limit = (1 << depth) - 1
        count = min(rng.randint(1, 3), (limit + 1) ** 3)
        points = set()
        while len(points) < count:
            points.add(tuple(rng.randint(0, limit) for _ in range(3)))
        slices.append(encode(sorted(points), index % 8, depth, 7, cal, "%d points, D %d" % (count, depth)))
        if index < 260:
            slices.append(Slice(gm.pack_header(index % 8, 0, 1, 0), [], "bad header D 0, tlast on the header"))
    return 7, slices


def unbalanced_case(cal):
    """One long slice ahead of short ones, so that the lanes behind it finish first and wait."""
    scene = sc.Scene(13)
    points = scene.slice_points(0, 300, lasers=range(20, 68))
    slices = [encode(points, 0, 18, 7, cal, "long, sensor 0 step 300, lasers 20 to 67")]

    # Short slices of about half the long one's nodes
    for sensor in (1, 2, 3):
        step = 200 + 300 * sensor
        points = scene.slice_points(sensor, step, steps=2, lasers=range(40, 85))
        slices.append(encode(points, sensor, 18, 7, cal, "short, sensor %d step %d, lasers 40 to 84" % (sensor, step)))

    # At four lanes the first of these takes the lane that the merger buffer frees, and the second
    # waits for the long slice
    for sensor in (4, 5):
        step = 200 + 300 * sensor
        points = scene.slice_points(sensor, step, steps=1, lasers=range(40, 85))
        slices.append(encode(points, sensor, 18, 7, cal, "extra, sensor %d step %d, lasers 40 to 84" % (sensor, step)))
    return 7, slices


def unbalanced_drop_case(cal):
    """The unbalanced case with a header drop as its fifth slice. The drop needs
    no lane, so slice LANES + 1 goes in while the long slice still decodes, and
    the unbalanced run must fail on it."""
    profile, slices = unbalanced_case(cal)
    dropped = with_header(slices[4], "bad header D 0, dropped without a lane", depth=0)
    return profile, slices[:4] + [dropped] + slices[4:]


def profile_case(profile):
    return lambda cal: profile_slices(cal, profile)


CASES = [
    ("sustained_3", sustained_case(3), None),
    ("sustained_4", sustained_case(4), None),
    ("one_lane", one_lane_case, None),
    ("small", small_case, None),
    ("malformed", malformed_case, None),
    ("profile_0", profile_case(0), None),
    ("profile_1", profile_case(1), None),
    ("profile_3", profile_case(3), None),
    ("profile_4", profile_case(4), None),
    ("profile_5", profile_case(5), None),
    ("depths", depths_case, depths_cal),
    ("dense", dense_case, None),
    ("aborts", aborts_case, None),
    ("lanes", lanes_case, None),
    ("headers", headers_case, None),
    ("tails", tails_case, None),
    ("adjoin", adjoin_case, None),
    ("many", many_case, None),
    ("unbalanced", unbalanced_case, None),
    ("unbalanced_drop", unbalanced_drop_case, None),
]


# Case files

def evaluate(profile, cal, slices):
    """Decode a case as the block would and return its files' contents."""
    inputs = []
    expects = []
    meta = [0] * 16
    rows = []
    exact = True
    largest = 0
    totals = [0, 0, 0, 0]
    for index, (header, words) in enumerate(slices):
        inputs.append(header)
        inputs.extend(words)
        result = gm.decode_slice(header, words, profile, cal, len(words))
        fields = gm.unpack_header(header)
        meta[3] += 1
        if result["outcome"] == "decoded":
            meta[4] += 1
            for number, point in enumerate(result["points"]):
                expects.append((number == len(result["points"]) - 1) << 64 | point)
        else:
            meta[5] += 1
        if not result["reason"] or not result["reason"].startswith("header"):
            largest = max(largest, fields["length"])
            exact = exact and result["exact"]
            bins = result["context_bins"] + result["bypass_bins"]
            totals[0] += bins
            totals[1] += result["nodes"]
            totals[2] += result["context_bins"]
            totals[3] += result["bypass_bins"]
        rows.append((index, fields, len(words), result))

    meta[0] = len(inputs)
    meta[1] = len(expects)
    meta[2] = profile
    meta[6:10] = totals if exact else [UNKNOWN] * 4
    meta[10] = gm.cal_checksum(cal)
    meta[11] = largest
    return inputs, expects, meta, rows


def input_lines(slices):
    lines = []
    for header, words in slices:
        stream = [header] + words
        for number, word in enumerate(stream):
            lines.append("%d%016x" % (number == len(stream) - 1, word))
    return lines


def listing(rows, labels):
    text = ["slice sensor  D    N    L  words  outcome             ctx_bins  bypass_bins  nodes  cycles  label"]
    for (index, fields, words, result), label in zip(rows, labels):
        outcome = result["outcome"] if not result["reason"] else "dropped " + result["reason"]
        if result["reason"] and result["reason"].startswith("header"):
            work = "%8s  %11s  %5s  %6s" % ("-", "-", "-", "-")
        elif not result["exact"]:
            work = "%8s  %11s  %5s  %6s" % ("?", "?", "?", "?")
        else:
            work = "%8d  %11d  %5d  %6d" % (result["context_bins"], result["bypass_bins"], result["nodes"],
                                            3 * result["context_bins"] + result["bypass_bins"])
        text.append("%5d %6d %2d %4d %4d %6d  %-18s %s  %s" % (
            index, fields["sensor"], fields["depth"], fields["count"], fields["length"], words,
            outcome, work, label))
    return "\n".join(text) + "\n"


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(root, name, profile, cal, slices):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    pairs = [(item.header, item.words) for item in slices]
    inputs, expects, meta, rows = evaluate(profile, cal, pairs)
    write_lines(os.path.join(folder, "input.hex"), input_lines(pairs))
    write_lines(os.path.join(folder, "expect.hex"), ["%017x" % line for line in expects])
    write_lines(os.path.join(folder, "cal.hex"), ["%06x" % gm.cal_word(t, o) for t, o in cal])
    write_lines(os.path.join(folder, "meta.hex"), ["%08x" % value for value in meta])
    with open(os.path.join(folder, "slices.txt"), "w") as handle:
        handle.write(listing(rows, [item.label for item in slices]))
    return meta, rows


def summary(name, meta, rows):
    decoded = [r for _, _, _, r in rows if r["outcome"] == "decoded"]
    points = sum(len(r["points"]) for r in decoded)
    bits = sum(64 * r["length"] for r in decoded)
    work = "bins %d nodes %d ctx %d bypass %d" % tuple(meta[6:10]) if meta[6] != UNKNOWN else "counts timing-dependent"
    return "%-10s slices %3d decoded %3d dropped %2d points %5d input lines %5d (%.1f bits/point) %s" % (
        name, meta[3], meta[4], meta[5], points, meta[0], bits / max(points, 1), work)


def generate(root):
    street = sc.calibration()
    for name, build, make_cal in CASES:
        cal = make_cal() if make_cal else street
        profile, slices = build(cal)
        meta, rows = write_case(root, name, profile, cal, slices)
        print(summary(name, meta, rows))


def check(root):
    failures = 0
    names = [name for name, _, _ in CASES]
    for name in names:
        folder = os.path.join(root, name)
        try:
            cal = gm.cal_from_words(gm.read_hex(os.path.join(folder, "cal.hex")))
            stored_meta = gm.read_hex(os.path.join(folder, "meta.hex"))
            stored_expect = gm.read_hex(os.path.join(folder, "expect.hex"))
            slices = gm.split_slices(gm.read_hex(os.path.join(folder, "input.hex")))
        except (OSError, ValueError) as error:
            print("FAIL %s: cannot read the case: %s" % (name, error))
            failures += 1
            continue
        if len(cal) != 128 or len(stored_meta) != 16:
            print("FAIL %s: cal.hex has %d rows and meta.hex %d lines" % (name, len(cal), len(stored_meta)))
            failures += 1
            continue
        inputs, expects, meta, _ = evaluate(stored_meta[2] & 7, cal, slices)
        problems = []
        for line, (want, got) in enumerate(zip(meta, stored_meta)):
            if want != got:
                problems.append("meta line %d is %08x, the model gives %08x" % (line, got, want))
        if len(expects) != len(stored_expect):
            problems.append("expect.hex has %d points, the model gives %d" % (len(stored_expect), len(expects)))
        for line, (want, got) in enumerate(zip(expects, stored_expect)):
            if want != got:
                problems.append("expect.hex line %d is %017x, the model gives %017x" % (line + 1, got, want))
                break
        if problems:
            failures += 1
            for problem in problems:
                print("FAIL %s: %s" % (name, problem))
        else:
            print("ok   %s: %d slices, %d points" % (name, len(slices), len(expects)))
    print("%d passed, %d failed" % (len(names) - failures, failures))
    return 1 if failures else 0


def main(argv):
    args = argv[1:]
    root = CASES_DIR
    if args and args[0] == "--check":
        if len(args) > 1:
            root = args[1]
        return check(root)
    if args:
        root = args[0]
    generate(root)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
