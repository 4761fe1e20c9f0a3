#!/usr/bin/env python3
"""Bit-exact model of the slice coding: decoder, encoder and bin trace."""

import os
import signal
import sys

ORIGIN = 131072
MAX_ENTRIES = 512
MASK64 = (1 << 64) - 1

PROB_INIT = 0x8000
PROB_MIN = 0x0100
PROB_MAX = 0xFF00

PLANAR = 1
ANGULAR = 2
DIRECT = 4


class Abort(Exception):
    reason = "abort"


class PayloadOverrun(Abort):
    reason = "overrun"


class QueueOverflow(Abort):
    reason = "overflow"


# Header and point words

def pack_header(sensor, depth, count, length):
    return (sensor & 7) << 61 | (depth & 31) << 56 | (count & 1023) << 46 | (length & 1023) << 36


def unpack_header(word):
    return {
        "sensor": word >> 61 & 7,
        "depth": word >> 56 & 31,
        "count": word >> 46 & 1023,
        "length": word >> 36 & 1023,
    }


def header_fault(fields):
    if not 1 <= fields["depth"] <= 18:
        return "depth"
    if not 1 <= fields["count"] <= 512:
        return "count"
    if not 1 <= fields["length"] <= 1023:
        return "length"
    return None


def point_word(x, y, z, laser, sensor):
    return x | y << 18 | z << 36 | laser << 54 | sensor << 61


def unpack_point(word):
    mask = (1 << 18) - 1
    return (word & mask, word >> 18 & mask, word >> 36 & mask, word >> 54 & 127, word >> 61)


# Calibration rows

def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def cal_word(tangent, offset):
    return (tangent & 0xFFF) | (offset & 0xFFF) << 12


def cal_from_words(words):
    return [(signed12(word), signed12(word >> 12)) for word in words]


def cal_checksum(cal):
    total = 0
    for index, (tangent, offset) in enumerate(cal):
        total += (tangent & 0xFFF) + (offset & 0xFFF) + index
    return total & 0xFFFF


# Laser search

RANGE_GAIN = 1686

def search_laser(cx, cy, cz, cal):
    dx = abs(cx - ORIGIN)
    dy = abs(cy - ORIGIN)
    dz = cz - ORIGIN

    # Six vectoring steps leave x at 1.6465 times the horizontal range
    x, y = max(dx, dy), min(dx, dy)
    for step in range(6):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
    r = max(x, 1)
    shift = max(r.bit_length() - 8, 0)
    m = r >> shift
    zs = (dz * RANGE_GAIN) >> shift
    zs = min(max(zs, -(1 << 19)), (1 << 19) - 1)

    k0 = 0
    for b in range(6, -1, -1):
        trial = k0 | 1 << b
        if zs >= cal[trial][0] * m:
            k0 = trial

    def beam(t):
        return cal[t][0] * m + ((cal[t][1] * RANGE_GAIN) >> shift)

    k = k0
    if k0 < 127 and beam(k0 + 1) - zs < zs - beam(k0):
        k = k0 + 1
    zpred = 1 if beam(k) > zs else 0
    return k, zpred


# Arithmetic coding

def adapt(p, bit):
    if bit:
        p += (0x10000 - p) >> 5
    else:
        p -= p >> 5
    return min(max(p, PROB_MIN), PROB_MAX)


class ArithmeticDecoder:
    def __init__(self, words, length, trace=None):
        words = list(words[:length]) + [0] * max(length - len(words), 0)
        # One spare word of zeros lets the bin that overruns finish its shift.
        self.bits = "".join(format(word & MASK64, "064b") for word in words) + "0" * 64
        self.limit = 64 * length
        self.position = 16
        self.range = 0xFFFF
        self.value = int(self.bits[:16], 2)
        self.contexts = [PROB_INIT] * 1024
        self.context_bins = 0
        self.bypass_bins = 0
        self.trace = trace

    def _split(self, r1, ctx):
        start = (self.range, self.value, self.position)
        if self.value < r1:
            bit = 1
            self.range = r1
        else:
            bit = 0
            self.value -= r1
            self.range -= r1
        n = 16 - self.range.bit_length()
        if n:
            self.range <<= n
            self.value = self.value << n | int(self.bits[self.position:self.position + n], 2)
            self.position += n
        if self.trace:
            self.trace.bin(ctx, bit, *start)
        return bit

    def context_bin(self, ctx, truth=None):
        p = self.contexts[ctx]
        bit = self._split((self.range >> 8) * (p >> 8), ctx)
        self.contexts[ctx] = adapt(p, bit)
        self.context_bins += 1
        if self.position > self.limit:
            raise PayloadOverrun()
        return bit

    def bypass_bin(self, truth=None):
        bit = self._split((self.range >> 8) << 7, None)
        self.bypass_bins += 1
        if self.position > self.limit:
            raise PayloadOverrun()
        return bit


class ArithmeticEncoder:
    def __init__(self):
        self.low = 0
        self.range = 0xFFFF
        self.shifts = 0
        self.contexts = [PROB_INIT] * 1024
        self.context_bins = 0
        self.bypass_bins = 0

    def _split(self, r1, bit):
        if bit:
            self.range = r1
        else:
            self.low += r1
            self.range -= r1
        n = 16 - self.range.bit_length()
        self.range <<= n
        self.low <<= n
        self.shifts += n

    def context_bin(self, ctx, truth):
        p = self.contexts[ctx]
        self._split((self.range >> 8) * (p >> 8), truth)
        self.contexts[ctx] = adapt(p, truth)
        self.context_bins += 1
        return truth

    def bypass_bin(self, truth):
        self._split((self.range >> 8) << 7, truth)
        self.bypass_bins += 1
        return truth

    def finish(self):
        bits = 16 + self.shifts
        length = -(-bits // 64)
        code = self.low << (64 * length - bits)
        return [code >> (64 * (length - 1 - i)) & MASK64 for i in range(length)], bits


# Encoder oracle

class Oracle:
    def __init__(self, points, depth):
        self.depth = depth
        self.cells = []
        for level in range(depth + 1):
            shift = depth - level
            cells = {}
            for point in points:
                key = (point[0] >> shift, point[1] >> shift, point[2] >> shift)
                cells.setdefault(key, []).append(point)
            self.cells.append(cells)

    def node(self, level, p):
        points = self.cells[level][p]
        below = self.cells[level + 1]
        children = []
        for i in range(8):
            key = (2 * p[0] + (i >> 2 & 1), 2 * p[1] + (i >> 1 & 1), 2 * p[2] + (i & 1))
            if key in below:
                children.append(i)
        return points, children


# Node traversal

def code_levels(depth, profile, cal, coder, work, oracle=None, trace=None):
    """Run the breadth-first node coding with `coder` as the bin source."""
    planar_on = profile & PLANAR
    angular_on = profile & ANGULAR
    direct_on = profile & DIRECT

    planar_buffer = [None] * 256
    last_azimuth = [None] * 128

    # entry: (x, y, z, laser, terminal, only child)
    queue = [(0, 0, 0, 0, False, True)]
    for level in range(depth):
        shift = depth - level
        half = 1 << (shift - 1)
        occupied = {(e[0] >> shift, e[1] >> shift, e[2] >> shift) for e in queue if not e[4]}
        following = []

        for entry in queue:
            if entry[4]:
                following.append(entry)
                if len(following) > MAX_ENTRIES:
                    raise QueueOverflow()
                continue

            x, y, z = entry[0], entry[1], entry[2]
            p = (x >> shift, y >> shift, z >> shift)
            work["nodes"] += 1
            if oracle:
                truth_points, truth_children = oracle.node(level, p)

            # Neighbors
            cube = (p[0] >> 5, p[1] >> 5, p[2] >> 5)
            nb = 0
            for axis in range(3):
                for side in range(2):
                    q = list(p)
                    q[axis] += 2 * side - 1
                    q = tuple(q)
                    if q in occupied and (q[0] >> 5, q[1] >> 5, q[2] >> 5) == cube:
                        nb |= 1 << (2 * axis + side)
            dense = 1 if bin(nb).count("1") >= 3 else 0

            # Laser
            center = (x + half, y + half, z + half)
            laser, zpred = search_laser(center[0], center[1], center[2], cal)

            planar_index = ((p[0] & 15) << 4) | (p[1] & 15)
            if trace:
                trace.node(level, (x, y, z), laser, nb, planar_index if planar_on else None)

            # Direct coding
            if direct_on and nb == 0 and entry[5] and shift >= 2:
                truth = (1 if len(truth_points) == 1 else 0) if oracle else None
                if coder.context_bin(min(shift - 2, 7), truth):
                    offset = [0, 0, 0]
                    for axis in range(3):
                        for b in range(shift - 1, -1, -1):
                            truth = (truth_points[0][axis] >> b & 1) if oracle else None
                            offset[axis] = offset[axis] << 1 | coder.bypass_bin(truth)
                    point = (x + offset[0], y + offset[1], z + offset[2])
                    following.append((point[0], point[1], point[2], laser, True, False))
                    if len(following) > MAX_ENTRIES:
                        raise QueueOverflow()
                    last_azimuth[laser] = (point[0], point[1])
                    continue

            # Planar coding
            flags = [0, 0, 0]
            planes = [0, 0, 0]
            if planar_on:
                stored = planar_buffer[planar_index]
                hit = stored is not None and stored[3] == level
                for axis in range(3):
                    near = 0
                    ptype = 0
                    pp = 0
                    if hit:
                        near = 1 if (p[axis] - stored[0][axis]) & 0xFFFF in (0, 1, 0xFFFF) else 0
                        ptype = 1 + stored[1][axis]
                        if stored[1][axis]:
                            pp = 1 + stored[2][axis]
                    truth = None
                    if oracle:
                        sides = {i >> (2 - axis) & 1 for i in truth_children}
                        truth = 1 if len(sides) == 1 else 0
                    flags[axis] = coder.context_bin(16 + 8 * axis + 2 * ptype + near, truth)
                    if flags[axis]:
                        ang = 0
                        if angular_on:
                            if axis == 2:
                                ang = 1 + zpred
                            elif last_azimuth[laser] is not None:
                                ang = 1 + (1 if last_azimuth[laser][axis] >= center[axis] else 0)
                        truth = sides.pop() if oracle else None
                        planes[axis] = coder.context_bin(64 + 32 * axis + 8 * ang + 2 * pp + near, truth)
                planar_buffer[planar_index] = (
                    (p[0] & 0xFFFF, p[1] & 0xFFFF, p[2] & 0xFFFF), tuple(flags), tuple(planes), level)

            # Occupancy
            allowed = [i for i in range(8)
                       if all(not flags[a] or (i >> (2 - a) & 1) == planes[a] for a in range(3))]
            count = 0
            children = []
            for j, i in enumerate(allowed):
                if j == len(allowed) - 1 and count == 0:
                    bit = 1
                else:
                    bx, by, bz = i >> 2 & 1, i >> 1 & 1, i & 1
                    nbc = (nb >> bx & 1) << 2 | (nb >> (2 + by) & 1) << 1 | (nb >> (4 + bz) & 1)
                    truth = (1 if i in truth_children else 0) if oracle else None
                    bit = coder.context_bin(512 + 256 * dense + 32 * nbc + 8 * min(count, 3) + i, truth)
                if bit:
                    count += 1
                    children.append(i)

            # Children
            only = len(children) == 1
            for i in children:
                following.append((x + (i >> 2 & 1) * half, y + (i >> 1 & 1) * half, z + (i & 1) * half,
                                  laser, False, only))
            if len(following) > MAX_ENTRIES:
                raise QueueOverflow()
            last_azimuth[laser] = (center[0], center[1])

        queue = following
    return queue


# Slice decoding

def decode_slice(header, payload_words, profile, cal, tlast_count=None, trace=None):
    """Decode one slice as a lane would. tlast_count is the number of payload
    words up to and including the one that carried tlast."""
    fields = unpack_header(header)
    result = {
        "sensor": fields["sensor"], "depth": fields["depth"], "count": fields["count"],
        "length": fields["length"], "outcome": "decoded", "reason": None, "points": [],
        "context_bins": 0, "bypass_bins": 0, "nodes": 0, "bits": 0, "exact": True,
    }
    fault = header_fault(fields)
    if fault:
        result.update(outcome="dropped", reason="header " + fault)
        return result

    if tlast_count is None:
        tlast_count = len(payload_words)
    length = fields["length"]
    coder = ArithmeticDecoder(payload_words, length, trace)
    work = {"nodes": 0}
    entries = None
    try:
        entries = code_levels(fields["depth"], profile, cal, coder, work, trace=trace)
        if len(entries) != fields["count"]:
            result.update(outcome="dropped", reason="count")
            entries = None
    except Abort as abort:
        result.update(outcome="dropped", reason=abort.reason)

    result.update(context_bins=coder.context_bins, bypass_bins=coder.bypass_bins,
                  nodes=work["nodes"], bits=coder.position)

    # A wrong length drops the slice after a timing-dependent amount of work.
    if tlast_count != length:
        result.update(outcome="dropped", reason="tlast", exact=False, points=[])
        return result

    if entries is not None:
        result["points"] = [point_word(e[0], e[1], e[2], e[3], fields["sensor"]) for e in entries]
    return result


# Slice encoding

def encode_slice(points, sensor, depth, profile, cal):
    """Return the header word and payload words of a slice that holds `points`."""
    points = sorted(set(tuple(point) for point in points))
    if not 1 <= len(points) <= MAX_ENTRIES:
        raise ValueError("a slice holds 1 to 512 points, got %d" % len(points))
    if not 1 <= depth <= 18:
        raise ValueError("depth %d out of range" % depth)
    limit = 1 << depth
    for point in points:
        if not all(0 <= c < limit for c in point):
            raise ValueError("point %r outside the root cube of depth %d" % (point, depth))

    coder = ArithmeticEncoder()
    code_levels(depth, profile, cal, coder, {"nodes": 0}, oracle=Oracle(points, depth))
    words, _ = coder.finish()
    if len(words) > 1023:
        raise ValueError("payload of %d words is too long" % len(words))
    return pack_header(sensor, depth, len(points), len(words)), words


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def split_slices(lines):
    """Cut input.hex lines into (header, payload words) at every tlast."""
    slices = []
    current = []
    for line in lines:
        current.append(line & MASK64)
        if line >> 64:
            slices.append((current[0], current[1:]))
            current = []
    if current:
        raise ValueError("input ends without tlast")
    return slices


class Trace:
    def __init__(self, out=sys.stdout):
        self.out = out
        self.node_number = -1
        self.level = 0
        self.bin_number = 0

    def node(self, level, corner, laser, nb, planar_index):
        self.node_number += 1
        self.level = level
        entry = "-" if planar_index is None else "%d" % planar_index
        self.out.write("node %d level %d corner %d %d %d laser %d nb %s planar %s\n" % (
            self.node_number, level, corner[0], corner[1], corner[2], laser,
            format(nb, "06b"), entry))

    def bin(self, ctx, bit, range_before, value_before, position):
        kind = "bypass" if ctx is None else "ctx %d" % ctx
        self.out.write("  bin %d node %d level %d %s bit %d R %04x V %04x pos %d\n" % (
            self.bin_number, self.node_number, self.level, kind, bit,
            range_before, value_before, position))
        self.bin_number += 1


def trace_case(case_dir, index):
    slices = split_slices(read_hex(os.path.join(case_dir, "input.hex")))
    cal = cal_from_words(read_hex(os.path.join(case_dir, "cal.hex")))
    profile = read_hex(os.path.join(case_dir, "meta.hex"))[2] & 7
    header, payload = slices[index]
    fields = unpack_header(header)
    print("slice %d sensor %d D %d N %d L %d payload words %d profile %d" % (
        index, fields["sensor"], fields["depth"], fields["count"], fields["length"],
        len(payload), profile))
    print("pos is the number of payload bits consumed before the bin")
    result = decode_slice(header, payload, profile, cal, len(payload), trace=Trace())
    print("outcome %s%s context bins %d bypass bins %d nodes %d bits %d" % (
        result["outcome"], " (%s)" % result["reason"] if result["reason"] else "",
        result["context_bins"], result["bypass_bins"], result["nodes"], result["bits"]))
    for number, word in enumerate(result["points"]):
        x, y, z, laser, sensor = unpack_point(word)
        print("point %d %016x x %d y %d z %d laser %d" % (number, word, x, y, z, laser))


def main(argv):
    if len(argv) == 4 and argv[1] == "trace":
        signal.signal(signal.SIGPIPE, signal.SIG_DFL)
        trace_case(argv[2], int(argv[3], 0))
        return 0
    sys.stderr.write("usage: gdec_model.py trace CASE_DIR SLICE_INDEX\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
