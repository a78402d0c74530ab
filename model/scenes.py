import math
import sys
from dataclasses import dataclass, field

import numpy as np

import mre_model as model

H = model.HOMOGENEOUS
IMAGE_WIDTH = 1280 * 16
IMAGE_HEIGHT = 1024 * 16
WORD_TOP = (1 << 23) - 1
NEAR = 2000.0

# ring rig in 1/4 mm, origin on the floor at the centre of the capture volume
RING_RADII = (16000, 15600, 16400, 15800, 16200, 15700, 16300, 15900)
RING_ANGLES = (0.0, 46.0, 89.0, 136.0, 181.0, 224.0, 271.0, 314.0)
HEIGHTS = (6000, 10400, 8000, 12000, 6800, 11200, 8800, 9600)
FOCALS = (1000.0, 1012.0, 994.0, 1006.0, 1003.0, 991.0, 1009.0, 997.0)
PRINCIPALS = ((640.0, 512.0), (643.5, 509.0), (636.0, 515.5), (641.0, 506.5),
              (638.5, 513.0), (645.0, 511.0), (634.5, 508.5), (639.0, 517.0))
AIM = (0.0, 0.0, 4000.0)
VOLUME_LOW = np.array([-8000.0, -8000.0, 0.0])
VOLUME_HIGH = np.array([8000.0, 8000.0, 8000.0])

# the pair whose epipole is made exact, so that a source there meets the line floor
EPIPOLE_PAIR = (0, 4)


@dataclass
class Camera:
    center: tuple
    projection: np.ndarray

    def project(self, point):
        """(u, v) in 1/16 pixel and the depth, for a point given as floats"""
        h = self.projection @ np.append(np.asarray(point, dtype=float), 1.0)
        if h[2] == 0:
            return None, 0.0
        return (16.0 * h[0] / h[2], 16.0 * h[1] / h[2]), h[2]


def aimed_camera(center, target, focal, principal):
    """pinhole camera in pixels acting on [X, Y, Z, 1]"""
    center = np.asarray(center, dtype=float)
    forward = np.asarray(target, dtype=float) - center
    forward /= np.linalg.norm(forward)
    right = np.cross(forward, (0.0, 0.0, 1.0))
    right /= np.linalg.norm(right)
    down = np.cross(forward, right)
    rotation = np.array([right, down, forward])
    intrinsic = np.array([[focal, 0.0, principal[0]], [0.0, focal, principal[1]], [0.0, 0.0, 1.0]])
    extrinsic = np.hstack([rotation, -(rotation @ center)[:, None]])
    return Camera(tuple(center), intrinsic @ extrinsic)


def ring_rig():
    cameras = []
    for c in range(model.CAMERAS):
        angle = math.radians(RING_ANGLES[c])
        center = (RING_RADII[c] * math.cos(angle), RING_RADII[c] * math.sin(angle), HEIGHTS[c])
        cameras.append(aimed_camera(center, AIM, FOCALS[c], PRINCIPALS[c]))
    return cameras


def scaled_integers(matrix):
    matrix = np.asarray(matrix, dtype=float)
    scale = WORD_TOP / np.abs(matrix).max()
    return [[int(round(value)) for value in row] for row in matrix * scale]


def projection_words(camera):
    """P on [X, Y, Z, H] giving pixels, largest entry 2^23 - 1"""
    matrix = camera.projection.copy()
    matrix[:, 3] /= H
    return scaled_integers(matrix)


def fundamental_float(source, target):
    """pixel F with l_target = F [U, V, 1] of the source"""
    P = source.projection
    Q = target.projection
    center = np.append(np.asarray(source.center, dtype=float), 1.0)
    epipole = Q @ center
    cross = np.array([[0.0, -epipole[2], epipole[1]],
                      [epipole[2], 0.0, -epipole[0]],
                      [-epipole[1], epipole[0], 0.0]])
    return cross @ Q @ np.linalg.pinv(P)


def fundamental_words(source, target):
    """F on [x, y, H] in 1/16 pixel, largest entry 2^23 - 1"""
    inverse = np.diag([1.0 / 16, 1.0 / 16, 1.0 / H])
    return scaled_integers(inverse @ fundamental_float(source, target) @ inverse)


def epipole_centroid(source, target):
    """centroid of the source camera nearest the image of the target camera, x odd"""
    uv, _ = source.project(target.center)
    x = 2 * math.floor(uv[0] / 2) + 1
    return x, int(round(uv[1]))


def snap_to_epipole(F, centroid):
    """smallest changes of each row that make F [x, y, H] exactly zero"""
    x, y = centroid
    inverse = pow(x, -1, H)
    snapped = []
    for a, b, c in F:
        target = -(a * x + b * y) % H
        best = None
        for change_b in range(-256, 257):
            change_a = (target - change_b * y) * inverse % H
            if change_a >= H // 2:
                change_a -= H
            size = max(abs(change_a), abs(change_b))
            if best is None or size < best[0]:
                best = (size, change_a, change_b)
        a += best[1]
        b += best[2]
        snapped.append([a, b, -(a * x + b * y) // H])
    for row in snapped:
        if row[0] * x + row[1] * y + row[2] * H != 0 or max(map(abs, row)) > WORD_TOP:
            raise ValueError("epipole snap failed")
    return snapped


def calibration(cameras):
    cal = model.Calibration([0] * model.CAL_WORDS)
    for a in range(model.CAMERAS):
        for b in range(a + 1, model.CAMERAS):
            F = fundamental_words(cameras[a], cameras[b])
            if (a, b) == EPIPOLE_PAIR:
                F = snap_to_epipole(F, epipole_centroid(cameras[a], cameras[b]))
            cal.set_f(a, b, F)
    for c, camera in enumerate(cameras):
        cal.set_p(c, projection_words(camera))
    return cal


def inside_image(uv):
    return 0 <= uv[0] < IMAGE_WIDTH and 0 <= uv[1] < IMAGE_HEIGHT


def visible(camera, point):
    uv, depth = camera.project(point)
    return uv is not None and depth > NEAR and inside_image(uv)


def quantize(uv):
    return (int(min(max(round(uv[0]), 0), 0xFFFF)), int(min(max(round(uv[1]), 0), 0xFFFF)))


@dataclass
class Observation:
    camera: int
    centroid: tuple
    marker: int


@dataclass
class Scene:
    seed: int
    markers: int
    speed: float = 8.0
    jitter: float = 1.0
    noise: float = 2.4
    dropout: float = 0.08
    ghosts: int = 3
    cameras: list = None
    positions: np.ndarray = field(init=False)
    velocities: np.ndarray = field(init=False)

    def __post_init__(self):
        self.random = np.random.default_rng(self.seed)
        if self.cameras is None:
            self.cameras = ring_rig()
        margin = np.array([200.0, 200.0, 200.0])
        self.positions = self.random.uniform(VOLUME_LOW + margin, VOLUME_HIGH - margin,
                                             (self.markers, 3))
        self.velocities = self.random.normal(0.0, self.speed, (self.markers, 3))

    def step(self):
        jitter = self.random.normal(0.0, self.jitter, self.positions.shape)
        self.positions = self.positions + self.velocities + jitter
        for axis in range(3):
            low = VOLUME_LOW[axis] + 40
            high = VOLUME_HIGH[axis] - 40
            outside = (self.positions[:, axis] < low) | (self.positions[:, axis] > high)
            self.velocities[outside, axis] *= -1
            self.positions[:, axis] = np.clip(self.positions[:, axis], low, high)

    def observe(self, limit=model.CENTROIDS):
        frame = []
        for c, camera in enumerate(self.cameras):
            observations = []
            for m, position in enumerate(self.positions):
                if self.random.random() < self.dropout:
                    continue
                if not visible(camera, position):
                    continue
                uv, _ = camera.project(position)
                noisy = (uv[0] + self.random.normal(0.0, self.noise),
                         uv[1] + self.random.normal(0.0, self.noise))
                observations.append(Observation(c, quantize(noisy), m))
            for _ in range(self.ghosts):
                uv = self.random.uniform([0, 0], [IMAGE_WIDTH, IMAGE_HEIGHT])
                observations.append(Observation(c, quantize(uv), -1))
            observations.sort(key=lambda o: (o.centroid[1], o.centroid[0]))
            frame.append(observations[:limit])
        return frame


def centroid_lists(frame):
    return [[o.centroid for o in observations] for observations in frame]


def beat_data(centroid):
    return centroid[0] | (centroid[1] << 16)


# precision of the rounded calibration

def line_distance(line_value, uv):
    """distance in 1/16 pixel of a point from a line on [x, y, H]"""
    return abs(line_value[0] * uv[0] + line_value[1] * uv[1] + line_value[2] * H) / math.hypot(
        line_value[0], line_value[1])


def precision(samples=2000, seed=5, stream=sys.stdout):
    random = np.random.default_rng(seed)
    cameras = ring_rig()
    cal = calibration(cameras)
    points = random.uniform(VOLUME_LOW, VOLUME_HIGH, (samples, 3))
    line_rounding = []
    line_engine = []
    reprojection = []
    point_error = []
    for point in points:
        seen = [c for c in range(model.CAMERAS) if visible(cameras[c], point)]
        exact = {c: cameras[c].project(point)[0] for c in seen}
        views = {c: quantize(exact[c]) for c in seen}
        for c in seen:
            X = list(point) + [H]
            P = cal.p_matrix(c)
            h = [sum(P[r][k] * X[k] for k in range(4)) for r in range(3)]
            reprojection.append(math.hypot(16 * h[0] / h[2] - exact[c][0],
                                           16 * h[1] / h[2] - exact[c][1]))
        for a in seen:
            for b in seen:
                if b <= a:
                    continue
                F = np.array(cal.f_matrix(a, b), dtype=float)
                source = np.array([exact[a][0], exact[a][1], H])
                line_rounding.append(line_distance(F @ source, exact[b]))
                detail = model.line_detail(cal.f_matrix(a, b), *views[a], 16, 0)
                e = abs(detail.m0 * exact[b][0] + detail.m1 * exact[b][1] + detail.m2)
                line_engine.append(e / math.sqrt(detail.s))
        if len(seen) >= 2:
            result = model.triangulate(views, cal, model.Config(
                error_limit=4095, xmin=-(1 << 17), xmax=(1 << 17) - 1, ymin=-(1 << 17),
                ymax=(1 << 17) - 1, zmin=-(1 << 17), zmax=(1 << 17) - 1))
            if result.point is not None:
                point_error.append(float(np.linalg.norm(np.array(result.point) - point)))

    def row(label, values, unit, factor):
        values = np.array(values) * factor
        stream.write("%-44s %8.4f %8.4f %8.4f %s\n" % (label, np.median(values),
                                                       np.percentile(values, 99),
                                                       values.max(), unit))

    stream.write("%-44s %8s %8s %8s\n" % ("quantity", "median", "99%", "max"))
    row("epipolar distance, F rounding", line_rounding, "px", 1 / 16)
    row("epipolar distance, line unit (1/16 px input)", line_engine, "px", 1 / 16)
    row("reprojection, P rounding", reprojection, "px", 1 / 16)
    row("triangulated point, no noise", point_error, "mm", 0.25)
    visible_counts = [sum(visible(camera, point) for camera in cameras) for point in points]
    stream.write("views per point: %s\n" % np.bincount(visible_counts, minlength=9).tolist())
    return line_rounding, line_engine, reprojection, point_error


if __name__ == "__main__":
    precision()
