"""Synthetic street scenes seen by the vehicle's 128-beam lidars."""

import math
import random

UNIT = 0.002
ORIGIN = 131072
BEAMS = 128
STEP_DEGREES = 0.2
STEPS = 1800
BACKDROP_RADIUS = 60.0

# Sensor mounts on the vehicle: x, y, height above the road, yaw in degrees
MOUNTS = [
    (1.2, 0.0, 1.85, 0.0),
    (-1.0, 0.0, 1.85, 180.0),
    (2.1, 0.8, 1.78, 37.0),
    (2.1, -0.8, 1.78, -41.0),
    (-2.0, 0.8, 1.76, 133.0),
    (-2.0, -0.8, 1.76, -128.0),
    (0.2, 0.9, 1.80, 83.0),
    (0.2, -0.9, 1.80, -95.0),
]


def elevations():
    """Beam elevations in degrees, rising, 0.125 degrees apart at the horizon."""
    slope = 0.125
    low, high = 1.0, 126.0
    for _ in range(60):
        below = (low + high) / 2
        above = 127 - below
        cubic_low = (25 - slope * below) / below ** 3
        cubic_high = (15 - slope * above) / above ** 3
        if cubic_low > cubic_high:
            low = below
        else:
            high = below
    cubic = (25 - slope * below) / below ** 3
    return [slope * (i - below) + cubic * (i - below) ** 3 for i in range(BEAMS)]


def calibration():
    """Rows of (tangent in 1/1024, vertical offset in units), lowest beam first."""
    rng = random.Random("gdec-lidar-offsets")
    rows = []
    for angle in elevations():
        tangent = round(math.tan(math.radians(angle)) * 1024)
        offset = max(-30, min(30, round(rng.gauss(0.0, 10.0))))
        rows.append((tangent, offset))
    return rows


# Ray intersections, all in the world frame with the road at z = 0

def hit_box(origin, direction, box):
    near, far = 0.0, math.inf
    for axis in range(3):
        low, high = box[axis], box[axis + 3]
        if abs(direction[axis]) < 1e-12:
            if not low <= origin[axis] <= high:
                return None
            continue
        t1 = (low - origin[axis]) / direction[axis]
        t2 = (high - origin[axis]) / direction[axis]
        if t1 > t2:
            t1, t2 = t2, t1
        near = max(near, t1)
        far = min(far, t2)
        if near > far:
            return None
    return near if near > 1e-6 else None


def hit_pole(origin, direction, pole):
    x, y, radius, height = pole
    ox, oy = origin[0] - x, origin[1] - y
    a = direction[0] ** 2 + direction[1] ** 2
    b = 2 * (ox * direction[0] + oy * direction[1])
    c = ox * ox + oy * oy - radius * radius
    disc = b * b - 4 * a * c
    if a < 1e-12 or disc < 0:
        return None
    t = (-b - math.sqrt(disc)) / (2 * a)
    if t <= 1e-6:
        return None
    z = origin[2] + t * direction[2]
    return t if 0.0 <= z <= height else None


def hit_ground(origin, direction):
    if direction[2] >= 0:
        return None
    return -origin[2] / direction[2]


def hit_backdrop(origin, direction):
    a = direction[0] ** 2 + direction[1] ** 2
    b = 2 * (origin[0] * direction[0] + origin[1] * direction[1])
    c = origin[0] ** 2 + origin[1] ** 2 - BACKDROP_RADIUS ** 2
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


class Scene:
    """A straight street along x with kerbs, facades, vehicles and poles."""

    def __init__(self, seed):
        self.seed = seed
        rng = random.Random("gdec-street-%d" % seed)
        self.boxes = []
        self.poles = []

        # Road, kerbs and sidewalks
        right_kerb = -rng.uniform(4.2, 5.0)
        left_kerb = rng.uniform(5.6, 6.6)
        kerb = rng.uniform(0.12, 0.17)
        right_facade = right_kerb - rng.uniform(2.5, 4.0)
        left_facade = left_kerb + rng.uniform(2.5, 4.0)
        self.boxes.append((-200.0, -200.0, 0.0, 200.0, right_kerb, kerb))
        self.boxes.append((-200.0, left_kerb, 0.0, 200.0, 200.0, kerb))

        # Facades with alleys between buildings
        for facade, outward in ((right_facade, -1.0), (left_facade, 1.0)):
            x = -90.0
            while x < 90.0:
                width = rng.uniform(8.0, 30.0)
                setback = rng.uniform(0.0, 0.8) * outward
                height = rng.uniform(6.0, 24.0)
                front = facade + setback
                back = front + 12.0 * outward
                self.boxes.append((x, min(front, back), 0.0, x + width, max(front, back), height))
                x += width + (rng.uniform(3.0, 8.0) if rng.random() < 0.35 else 0.0)

        # Parked vehicles along both kerbs
        for kerb_y, inward in ((right_kerb, 1.0), (left_kerb, -1.0)):
            x = -60.0 + rng.uniform(0.0, 6.0)
            while x < 60.0:
                length, width, height = self._vehicle(rng)
                if rng.random() < 0.8 and not -4.0 < x + length / 2 < 4.0:
                    near = kerb_y + inward * 0.3
                    far = near + inward * width
                    self.boxes.append((x, min(near, far), 0.15, x + length, max(near, far), height))
                x += length + rng.uniform(0.8, 7.0)

        # Moving vehicles in the two lanes
        for lane_y in (0.0, 3.4):
            for _ in range(rng.randint(2, 4)):
                x = rng.choice((-1.0, 1.0)) * rng.uniform(7.0, 45.0)
                length, width, height = self._vehicle(rng)
                y = lane_y + rng.uniform(-0.3, 0.3)
                box = (x, y - width / 2, 0.2, x + length, y + width / 2, height)
                if lane_y == 0.0 and box[0] < 4.0 and box[3] > -4.0:
                    continue
                if any(self._overlap(box, other) for other in self.boxes[2:]):
                    continue
                self.boxes.append(box)

        # Poles at the kerbs
        for kerb_y, inward in ((right_kerb, -1.0), (left_kerb, 1.0)):
            x = -70.0 + rng.uniform(0.0, 10.0)
            while x < 70.0:
                self.poles.append((x, kerb_y + inward * 0.6, rng.uniform(0.08, 0.15),
                                   rng.uniform(4.0, 9.0)))
                x += rng.uniform(12.0, 25.0)

        self.calibration = calibration()

    @staticmethod
    def _vehicle(rng):
        kind = rng.random()
        if kind < 0.65:
            return rng.uniform(4.0, 4.9), rng.uniform(1.7, 1.9), rng.uniform(1.4, 1.6)
        if kind < 0.9:
            return rng.uniform(5.0, 6.0), rng.uniform(1.9, 2.1), rng.uniform(2.0, 2.6)
        return rng.uniform(7.0, 10.0), rng.uniform(2.4, 2.55), rng.uniform(3.0, 3.6)

    @staticmethod
    def _overlap(a, b):
        return a[0] < b[3] + 1.0 and b[0] < a[3] + 1.0 and a[1] < b[4] + 0.3 and b[1] < a[4] + 0.3

    def trace_ray(self, origin, direction):
        best = hit_backdrop(origin, direction)
        ground = hit_ground(origin, direction)
        if ground is not None:
            best = min(best, ground)
        for box in self.boxes:
            t = hit_box(origin, direction, box)
            if t is not None and t < best:
                best = t
        for pole in self.poles:
            t = hit_pole(origin, direction, pole)
            if t is not None and t < best:
                best = t
        return best

    def slice_points(self, sensor, first_step, steps=4, lasers=range(BEAMS), noise=0.01):
        """Returns of one sensor over consecutive azimuth steps, in 18-bit sensor coordinates."""
        mount_x, mount_y, mount_z, yaw = MOUNTS[sensor]
        yaw = math.radians(yaw)
        rng = random.Random("gdec-noise-%d-%d-%d" % (self.seed, sensor, first_step))
        points = []
        for step in range(first_step, first_step + steps):
            azimuth = math.radians((step % STEPS) * STEP_DEGREES)
            for laser in lasers:
                tangent, offset = self.calibration[laser]
                elevation = math.atan(tangent / 1024.0)
                local = (math.cos(elevation) * math.cos(azimuth),
                         math.cos(elevation) * math.sin(azimuth),
                         math.sin(elevation))
                direction = (local[0] * math.cos(yaw) - local[1] * math.sin(yaw),
                             local[0] * math.sin(yaw) + local[1] * math.cos(yaw),
                             local[2])
                height = offset * UNIT
                origin = (mount_x, mount_y, mount_z + height)
                t = self.trace_ray(origin, direction) + rng.gauss(0.0, noise)
                point = (t * local[0], t * local[1], height + t * local[2])
                points.append(tuple(ORIGIN + round(c / UNIT) for c in point))
        return points

