import dataclasses
import os
import sys

import numpy as np

import mre_model as model
import scenes

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

CONFIG = model.Config(
    dist_threshold=12,
    line_floor=(1 << 30) - 1,
    error_limit=24,
    w_floor=1 << 24,
    det_floor=1 << 20,
    xmin=-8400,
    xmax=8400,
    ymin=-8400,
    ymax=8400,
    zmin=-400,
    zmax=8400,
    track_gate=120,
    miss_limit=3,
)
FULL_BOX = dict(xmin=-(1 << 17), xmax=(1 << 17) - 1, ymin=-(1 << 17), ymax=(1 << 17) - 1,
                zmin=-(1 << 17), zmax=(1 << 17) - 1)

# a point within 10 mm of a marker counts as that marker
MATCH_RADIUS = 40


def encode(op, arg0=0, arg1=0, data=0):
    return (op << 88) | (arg0 << 80) | (arg1 << 64) | (data & ((1 << 64) - 1))


def cal_word(index, value):
    # bits 31:24 carry a tag that the engine must ignore
    tag = (index * 37 + 11) & 0xFF
    return (value & 0xFFFFFF) | (tag << 24)


class Case:
    def __init__(self, name):
        self.name = name
        self.engine = model.Engine()
        self.operations = []
        self.notes = []

    def write(self, address, data, strobe=0xF):
        error = self.engine.apb_write(address, strobe, data)
        self.operations.append(encode(model.OP_APB_WRITE, strobe | (0x80 if error else 0),
                                      address, data & 0xFFFFFFFF))
        return error

    def read(self, address, check=True):
        value, error, certain = self.engine.apb_read(address)
        if check and not certain:
            raise model.ModelError("%s: read 0x%03x has no certain value" % (self.name, address))
        arg0 = (0x80 if error else 0) | (0 if check else 0x40)
        data = value if check and not error else 0
        self.operations.append(encode(model.OP_APB_READ, arg0, address, data))
        return value

    def beat(self, camera, data):
        self.engine.beat(camera, data)
        self.operations.append(encode(model.OP_BEAT, camera, 0, data))

    def sync(self):
        outcome = self.engine.sync()
        self.operations.append(encode(model.OP_SYNC))
        return outcome

    def wait(self):
        count = self.engine.trailers
        self.engine.wait_trailers(count)
        self.operations.append(encode(model.OP_WAIT_TRAILERS, data=count))

    def idle(self, cycles):
        self.operations.append(encode(model.OP_IDLE, data=cycles))

    def ready(self, percent):
        self.operations.append(encode(model.OP_READY, percent))

    def save(self, directory):
        operations = self.operations + [encode(model.OP_END)]
        replay = model.Engine().play(operations)
        if replay != self.engine.beats:
            raise model.ModelError("%s: replay differs from generation" % self.name)
        with open(os.path.join(directory, self.name + ".stim"), "w") as stream:
            for word in operations:
                stream.write("%024x\n" % word)
        with open(os.path.join(directory, self.name + ".expect"), "w") as stream:
            for beat in self.engine.beats:
                stream.write("%017x\n" % beat)
            stream.write("%017x\n" % model.EXPECT_SENTINEL)


# set-up and frames

def configure(case, cfg):
    for address, value in cfg.register_writes():
        case.write(address, value)


def load_calibration(case, cal, readback=()):
    for index in range(model.CAL_USED):
        case.write(model.CAL_BASE + 4 * index, cal_word(index, cal.words[index]))
    for index in readback:
        case.read(model.CAL_BASE + 4 * index)


def send_frame(case, centroids, upper=None):
    """beats of every camera, interleaved one camera at a time"""
    queues = [list(camera) for camera in centroids]
    position = 0
    while any(queues):
        for camera in range(model.CAMERAS):
            if position < len(queues[camera]):
                data = scenes.beat_data(queues[camera][position])
                if upper is not None:
                    data |= upper(camera, position) << 32
                case.beat(camera, data)
        position += 1
        if all(position >= len(queue) for queue in queues):
            break


def start_case(name, cal, cfg=CONFIG, readback=(0, 137, 251, 252, 263, 347)):
    case = Case(name)
    configure(case, cfg)
    load_calibration(case, cal, readback)
    case.write(model.CTRL, 1)
    return case


# figures

class Figures:
    def __init__(self):
        self.rows = []

    def frame(self, case, label, scene=None, observed=None):
        record = case.engine.frames[-1]
        result = record.result
        markers_in = found = false = 0
        errors = []
        if scene is not None:
            visible = {o.marker for camera in observed for o in camera if o.marker >= 0}
            seen = {}
            for camera in observed:
                for o in camera:
                    if o.marker >= 0:
                        seen[o.marker] = seen.get(o.marker, 0) + 1
            markers_in = sum(1 for count in seen.values() if count >= 2)
            hit = set()
            for point, _ in result.points:
                distance = np.linalg.norm(scene.positions - np.array(point), axis=1)
                nearest = int(distance.argmin())
                if distance[nearest] <= MATCH_RADIUS:
                    hit.add(nearest)
                    errors.append(distance[nearest] / 4)
                else:
                    false += 1
            found = len(hit & visible)
        self.rows.append((case.name, label, record.number, sum(record.counts), len(result.groups),
                          result.group_drops, result.tri_drops, result.solves, len(result.points),
                          record.untracked, markers_in, found, false,
                          float(np.mean(errors)) if errors else 0.0,
                          max(errors) if errors else 0.0))

    def print(self, stream=sys.stdout):
        header = ("case", "frame", "number", "centroids", "groups", "gdrops", "tdrops", "solves",
                  "points", "untracked", "markers", "found", "false", "mean_mm", "max_mm")
        stream.write("%-12s %-22s" % header[:2] + " %8s" * (len(header) - 2) % header[2:] + "\n")
        for row in self.rows:
            stream.write("%-12s %-22s" % row[:2] + " %8d" * 11 % row[2:13]
                         + " %8.2f %8.2f\n" % row[13:15])


FIGURES = Figures()


def tracks_kept(case, scene_frames):
    """markers whose track number stays the same from one frame to the next"""
    kept = total = 0
    previous = {}
    for record, scene_positions in zip(case.engine.frames, scene_frames):
        current = {}
        for beat in record.beats[:-1]:
            decoded = model.decode_point_beat(beat)
            if decoded["untracked"]:
                continue
            distance = np.linalg.norm(scene_positions - np.array(decoded["point"]), axis=1)
            nearest = int(distance.argmin())
            if distance[nearest] <= MATCH_RADIUS:
                current.setdefault(nearest, decoded["track"])
        for marker, track in current.items():
            if marker in previous:
                total += 1
                kept += previous[marker] == track
        previous = current
    return kept, total


# scene helpers

def project(camera, point):
    uv, w = camera.project(point)
    return scenes.quantize(uv), w


def ray_point(camera, target, t):
    center = np.array(camera.center, dtype=float)
    return center + t * (np.array(target, dtype=float) - center)


def inside_volume(point, margin=200):
    return bool(np.all(point >= scenes.VOLUME_LOW + margin)
                and np.all(point <= scenes.VOLUME_HIGH - margin))


def empty_lists():
    return [[] for _ in range(model.CAMERAS)]


def scene_frame(scene):
    observed = scene.observe()
    positions = scene.positions.copy()
    scene.step()
    return observed, positions


def truth(seed, positions):
    replay = scenes.Scene(seed=seed, markers=len(positions))
    replay.positions = positions
    return replay


def pair_markers(seed, count):
    """markers that only camera pairs (0, 1), (2, 3), (4, 5) and (6, 7) see"""
    random = np.random.default_rng(seed)
    cameras = scenes.ring_rig()
    centroids = empty_lists()
    for pair in range(4):
        placed = 0
        while placed < count:
            point = random.uniform(scenes.VOLUME_LOW + 200, scenes.VOLUME_HIGH - 200)
            if not all(scenes.visible(cameras[c], point) for c in (2 * pair, 2 * pair + 1)):
                continue
            views = [project(cameras[c], point)[0] for c in (2 * pair, 2 * pair + 1)]
            centroids[2 * pair].append(views[0])
            centroids[2 * pair + 1].append(views[1])
            placed += 1
    return centroids


def random_calibration(seed):
    random = np.random.default_rng(seed)
    cal = model.Calibration([0] * model.CAL_WORDS)
    for index in range(model.CAL_USED):
        cal.words[index] = int(random.integers(-(1 << 23), 1 << 23)) & 0xFFFFFFFF

    # a small third row puts some solved points behind the floor and some in front
    for camera in range(model.CAMERAS):
        P = cal.p_matrix(camera)
        P[2] = [int(random.integers(-(1 << 12), 1 << 12)) for _ in range(3)]
        P[2].append(int(random.integers(1 << 12, 1 << 15)))
        cal.set_p(camera, P)

    # camera 7 nearly camera 6, and F(6, 7) passes through the source itself, so that a
    # camera 7 copy of a camera 6 centroid gives a determinant near zero of either sign
    P = cal.p_matrix(6)
    P[0][1] += -(1 << 16) if P[0][1] > 0 else 1 << 16
    cal.set_p(7, P)
    cal.set_f(6, 7, [[0, 1, 0], [-1, 0, 0], [0, 0, 0]])

    # rows 0 and 1 of F(0, 1) and F(2, 5) small, so lines need no shift and m2 saturates
    top = (1 << 23) - 1
    cal.set_f(0, 1, [[0, 0, 1], [0, 0, -1], [top, top, top]])
    cal.set_f(2, 5, [[1, 0, 0], [0, 1, -1], [top, top, top]])
    return cal


def random_centroids(seed, count):
    random = np.random.default_rng(seed)
    return [[(int(random.integers(0, 1 << 16)), int(random.integers(0, 1 << 16)))
             for _ in range(count)] for _ in range(model.CAMERAS)]


# cases

def workload(cal):
    case = start_case("workload", cal)
    scene = scenes.Scene(seed=11, markers=150)
    frames = []
    positions = []
    for _ in range(3):
        frames.append(scene.observe())
        positions.append(scene.positions.copy())
        scene.step()

    send_frame(case, scenes.centroid_lists(frames[0]))
    for index in range(3):
        case.sync()
        if index + 1 < 3:
            send_frame(case, scenes.centroid_lists(frames[index + 1]))
        case.wait()
        FIGURES.frame(case, "load %d" % index, truth(11, positions[index]), frames[index])
        case.idle(4)

    for address in (model.FRAME_COUNT, model.GROUP_DROPS, model.TRI_DROPS, model.OVERRUNS,
                    model.UNTRACKED, model.BEAT_DROPS, model.IRQ_STATUS, model.STATUS):
        case.read(address)
    case.kept = tracks_kept(case, positions)
    case.notes.append("tracks kept %d of %d" % case.kept)
    for record in case.engine.frames:
        case.notes.append("frame %d: groups %d, solves %d, points %d"
                          % (record.number, len(record.result.groups), record.result.solves,
                             len(record.result.points)))
    return case


def review(cal, cameras):
    case = start_case("review", cal)
    centers = [np.array(camera.center) for camera in cameras]

    def run(label, centroids, markers):
        send_frame(case, centroids)
        case.sync()
        case.wait()
        FIGURES.frame(case, label)
        record = case.engine.frames[-1]
        views = [sorted(groups) for groups in record.result.groups]
        masks = [[c for c in range(8) if mask >> c & 1] for _, mask in record.result.points]
        case.notes.append("%s: groups %s, points %s, views %s, removed %s, dropped %s"
                          % (label, views, [p for p, _ in record.result.points], masks,
                             [t.removed for t in record.result.triangulations],
                             [t.reason for t in record.result.triangulations if t.dropped]))
        for point, _ in record.result.points:
            nearest = min(np.linalg.norm(np.array(point) - x) for x in markers) / 4
            case.notes.append("  point %s within %.2f mm of a marker" % (point, nearest))
        return record

    def outcome(centroids):
        return model.search_frame([len(c) for c in centroids], centroids, cal, CONFIG)

    def found(result, marker, views):
        return any(np.linalg.norm(np.array(point) - marker) <= MATCH_RADIUS
                   and mask == sum(1 << c for c in views) for point, mask in result.points)

    def choose(label, trials):
        for centroids, markers, wanted in trials:
            if wanted(outcome(centroids)):
                return run(label, centroids, markers)
        raise model.ModelError("review: no geometry gives the %s case" % label)

    def markers_seen_by(seed, views, count=300):
        random = np.random.default_rng(seed)
        for point in random.uniform(scenes.VOLUME_LOW + 400, scenes.VOLUME_HIGH - 400, (count, 3)):
            if all(scenes.visible(cameras[c], point) for c in views):
                yield point

    def views_of(point, views):
        centroids = empty_lists()
        for c in views:
            centroids[c] = [project(cameras[c], point)[0]]
        return centroids

    # two markers on one camera-0 epipolar line in camera 2
    def epipolar_pairs():
        for first in markers_seen_by(51, (0, 1, 2)):
            for t in (0.12, -0.12, 0.2, -0.2):
                second = first + t * (centers[2] - centers[0])
                if not (inside_volume(second)
                        and all(scenes.visible(cameras[c], second) for c in (0, 1, 2))):
                    continue
                centroids = empty_lists()
                for c in (0, 1, 2):
                    a, _ = project(cameras[c], first)
                    b, _ = project(cameras[c], second)
                    if c == 2:
                        # the true view moves off the line, so the second marker's view is nearer
                        line = model.line_detail(cal.f_matrix(0, 2), *project(cameras[0], first)[0],
                                                 CONFIG.dist_threshold, CONFIG.line_floor)
                        norm = float(np.hypot(line.m0, line.m1))
                        a = (a[0] + round(3 * line.m0 / norm), a[1] + round(3 * line.m1 / norm))
                    centroids[c] = [a, b]
                yield centroids, [first, second], lambda result, first=first, second=second: (
                    result.groups[0].get(2) == 1
                    and any(np.linalg.norm(np.array(p) - first) <= MATCH_RADIUS
                            for p, _ in result.points)
                    and any(np.linalg.norm(np.array(p) - second) <= MATCH_RADIUS
                            for p, _ in result.points))

    choose("epipolar pair", epipolar_pairs())

    # reflection in camera 0 meets a marker of cameras 4 and 6 behind camera 4
    def reflections():
        for marker in markers_seen_by(52, (4, 6)):
            for t in np.linspace(-0.1, -3.0, 30):
                ghost, _ = project(cameras[0], ray_point(cameras[4], marker, t))
                if not scenes.inside_image(ghost):
                    continue
                centroids = views_of(marker, (4, 6))
                centroids[0] = [ghost]
                yield centroids, [marker], lambda result, marker=marker: (
                    result.groups[0] == {0: 0, 4: 0}
                    and result.triangulations[0].reason == "behind"
                    and found(result, marker, (4, 6)))

    choose("reflection behind", reflections())

    # false pair that meets below the box, and a marker outside the box
    def outside_points():
        random = np.random.default_rng(53)
        for marker in markers_seen_by(54, (3, 5)):
            ghost_point = None
            for t in np.linspace(1.05, 2.0, 20):
                point = ray_point(cameras[3], marker, t)
                if point[2] < CONFIG.zmin - 400 and scenes.visible(cameras[1], point):
                    ghost_point = point
                    break
            if ghost_point is None:
                continue
            outside = np.array([CONFIG.xmax + random.uniform(400, 2000),
                                random.uniform(-6000, 6000), random.uniform(1000, 7000)])
            if not all(scenes.visible(cameras[c], outside) for c in (2, 4, 6)):
                continue
            centroids = views_of(marker, (3, 5))
            centroids[1] = [project(cameras[1], ghost_point)[0]]
            for c in (2, 4, 6):
                centroids[c] = [project(cameras[c], outside)[0]]
            yield centroids, [marker, outside], lambda result, marker=marker: (
                [sorted(group) for group in result.groups][:2] == [[1, 3], [2, 4, 6]]
                and [t.reason for t in result.triangulations][:2] == ["box", "box"]
                and found(result, marker, (3, 5)))

    choose("outside box", outside_points())

    # four views with one false view
    def false_views():
        for marker in markers_seen_by(55, (1, 3, 5)):
            for t in (0.8, 0.85, 0.9):
                ghost, _ = project(cameras[6], ray_point(cameras[1], marker, t))
                if not scenes.inside_image(ghost):
                    continue
                centroids = views_of(marker, (1, 3, 5))
                centroids[6] = [ghost]
                yield centroids, [marker], lambda result, marker=marker: (
                    len(result.groups) == 1 and sorted(result.groups[0]) == [1, 3, 5, 6]
                    and result.triangulations[0].removed == [6]
                    and found(result, marker, (1, 3, 5)))

    choose("false fourth view", false_views())

    # dropped group releases a view for a later camera
    def releases():
        for marker in markers_seen_by(56, (1, 2, 3)):
            for t in np.linspace(1.1, 3.0, 20):
                ghost_point = ray_point(cameras[2], marker, t)
                if inside_volume(ghost_point, -800):
                    continue
                ghost, _ = project(cameras[0], ghost_point)
                valid, _ = project(cameras[0], ray_point(cameras[2], marker, 0.9))
                if not (scenes.inside_image(ghost) and scenes.inside_image(valid)):
                    continue
                centroids = views_of(marker, (1, 2, 3))
                centroids[0] = [ghost, valid]
                yield centroids, [marker], lambda result, marker=marker: (
                    result.groups == [{0: 0, 2: 0}, {1: 0, 2: 0, 3: 0}]
                    and result.triangulations[0].dropped
                    and found(result, marker, (1, 2, 3)))

    choose("release at boundary", releases())

    # source at the exact epipole of cameras 0 and 4, ahead of a marker of cameras 0, 2, 4
    epipole = scenes.epipole_centroid(cameras[0], cameras[4])
    line = model.line_detail(cal.f_matrix(0, 4), *epipole, CONFIG.dist_threshold, CONFIG.line_floor)
    if not line.degenerate or line.s != 0:
        raise model.ModelError("review: the epipole source does not meet the line floor")

    def epipole_sources():
        for marker in markers_seen_by(57, (0, 2, 4)):
            centroids = views_of(marker, (0, 2, 4))
            centroids[0] = [epipole] + centroids[0]
            yield centroids, [marker], lambda result, marker=marker: (
                result.groups == [{0: 1, 2: 0, 4: 0}] and found(result, marker, (0, 2, 4)))

    choose("epipole source", epipole_sources())

    for address in (model.FRAME_COUNT, model.TRI_DROPS, model.GROUP_DROPS, model.UNTRACKED):
        case.read(address)
    return case


def frames(cal):
    case = start_case("frames", cal)
    scene = scenes.Scene(seed=21, markers=40)

    # syncs while disabled clear the write counts
    case.write(model.CTRL, 0)
    for index in range(3):
        observed, positions = scene_frame(scene)
        send_frame(case, scenes.centroid_lists(observed))
        if index < 2:
            case.sync()
    case.write(model.CTRL, 1)
    case.read(model.STATUS)
    case.sync()
    case.wait()
    FIGURES.frame(case, "after disabled syncs", truth(21, positions), observed)

    # beats past 128 in camera 3, upper bits set
    observed, positions = scene_frame(scene)
    centroids = scenes.centroid_lists(observed)
    random = np.random.default_rng(22)
    extra = 140 - len(centroids[3])
    centroids[3] = centroids[3] + [(int(random.integers(0, scenes.IMAGE_WIDTH)),
                                    int(random.integers(0, scenes.IMAGE_HEIGHT)))
                                   for _ in range(extra)]
    send_frame(case, centroids, upper=lambda camera, position: (position * 0x9E3779B1) & 0xFFFFFFFF)
    case.sync()
    case.wait()
    FIGURES.frame(case, "beats past 128", truth(21, positions), observed)
    case.read(model.BEAT_DROPS)

    # overrun shortly after a loaded frame starts
    observed, positions = scene_frame(scene)
    send_frame(case, scenes.centroid_lists(observed))
    case.sync()
    discarded, _ = scene_frame(scene)
    send_frame(case, [camera[:2] for camera in scenes.centroid_lists(discarded)])
    if case.sync() != "overrun":
        raise model.ModelError("frames: overrun expected")
    next_observed, next_positions = scene_frame(scene)
    send_frame(case, scenes.centroid_lists(next_observed))
    case.wait()
    FIGURES.frame(case, "overrun running", truth(21, positions), observed)
    case.read(model.OVERRUNS)
    case.sync()
    case.wait()
    FIGURES.frame(case, "after overrun", truth(21, next_positions), next_observed)

    # back-to-back sync after the trailer, then empty frames until the tracks are freed
    for _ in range(CONFIG.miss_limit + 1):
        case.sync()
        case.wait()
    FIGURES.frame(case, "empty")
    observed, positions = scene_frame(scene)
    send_frame(case, scenes.centroid_lists(observed))
    case.sync()
    case.wait()
    FIGURES.frame(case, "tracks freed", truth(21, positions), observed)

    # more than 256 groups, then more than 256 live tracks
    send_frame(case, pair_markers(23, 100))
    case.sync()
    case.wait()
    FIGURES.frame(case, "group table full")
    send_frame(case, pair_markers(24, 40))
    case.sync()
    case.wait()
    FIGURES.frame(case, "track table full")
    for address in (model.FRAME_COUNT, model.BEAT_DROPS, model.GROUP_DROPS, model.TRI_DROPS,
                    model.OVERRUNS, model.UNTRACKED, model.IRQ_STATUS):
        case.read(address)
    case.write(model.IRQ_STATUS, 0x1F)
    case.read(model.IRQ_STATUS)

    # random calibration and centroids drive every operand
    stress = model.Config(dist_threshold=2000, line_floor=(1 << 29) + 1, error_limit=4095,
                          w_floor=1 << 26, det_floor=1 << 8, track_gate=(1 << 21) - 1,
                          miss_limit=15, **FULL_BOX)
    case.write(model.CTRL, 0)
    configure(case, stress)
    load_calibration(case, random_calibration(25), readback=(9, 10, 200))
    case.write(model.CTRL, 1)
    for seed in (26, 27):
        centroids = random_centroids(seed, 24)
        centroids[7] = list(centroids[6])
        send_frame(case, centroids)
        case.sync()
        case.wait()
        FIGURES.frame(case, "random %d" % seed)
        record = case.engine.frames[-1].result
        reasons = [t.reason or "point" for t in record.triangulations]
        case.notes.append("random %d: %s" % (seed, ", ".join(
            "%s %d" % (reason, reasons.count(reason)) for reason in sorted(set(reasons)))))
    for address in (model.FRAME_COUNT, model.GROUP_DROPS, model.TRI_DROPS, model.UNTRACKED):
        case.read(address)
    return case


def apb(cal):
    case = Case("apb")
    registers = [address for address in range(0, 0x60, 4)]

    # reset values and unmapped addresses
    for address in registers:
        case.read(address)
    for address in (0x060, 0x400, 0x7FC):
        case.read(address)
        case.write(address, 0xFFFFFFFF)
        case.read(address)

    # address bits 1..0 are ignored
    for address in (model.STATUS + 1, model.STATUS + 2, model.STATUS + 3, model.ID + 2):
        case.read(address)
    case.write(model.DIST_THRESHOLD + 3, 0x1234)
    case.read(model.DIST_THRESHOLD)
    case.read(model.DIST_THRESHOLD + 1)

    # every writable bit, then partial strobes
    for address in registers:
        case.write(address, 0xFFFFFFFF)
    for address in registers:
        case.read(address)
    case.write(model.CTRL, 0)
    for strobe, data in ((0x1, 0x12345600), (0x2, 0x0000AB00), (0x4, 0x00CD0000),
                         (0x8, 0x15000000), (0x5, 0x00EF0012), (0xA, 0x2A003400), (0x0, 0)):
        for address in (model.DIST_THRESHOLD, model.LINE_FLOOR, model.W_FLOOR, model.XMIN,
                        model.TRACK_GATE, model.MISS_LIMIT):
            case.write(address, data, strobe)
            case.read(address)
    case.write(model.CTRL, 1, 0x2)
    case.read(model.CTRL)
    case.write(model.IRQ_ENABLE, 0x00, 0x0)
    case.read(model.IRQ_ENABLE)

    # calibration while idle and disabled, byte strobes
    for index in (348, 400, 511):
        case.write(model.CAL_BASE + 4 * index, 0xFFFFFFFF)
    for strobe, data in ((0x1, 0x000000AB), (0x4, 0x00CD0000), (0x2, 0x00001200),
                         (0x8, 0x34000000), (0x9, 0x56000078), (0x6, 0x009A5B00), (0x0, 0)):
        case.write(model.CAL_BASE + 4 * 400, data, strobe)
        case.read(model.CAL_BASE + 4 * 400)
    case.read(model.CAL_BASE + 4 * 348)
    case.read(model.CAL_BASE + 4 * 511)
    case.write(model.CAL_BASE + 4 * 511 + 2, 0x5A5AA5A5, 0x6)
    case.read(model.CAL_BASE + 4 * 511 + 1)

    configure(case, CONFIG)
    load_calibration(case, cal, readback=(1, 300))
    case.write(model.IRQ_ENABLE, 0x1F)

    # calibration refused while enabled
    case.write(model.CTRL, 1)
    case.read(model.STATUS)
    case.read(model.CAL_BASE + 4 * 400)
    case.write(model.CAL_BASE + 4 * 400, 0x11111111)
    case.read(model.CAL_BASE + 4 * 5)

    # enable cleared mid-frame: calibration stays closed until the trailer
    scene = scenes.Scene(seed=31, markers=50)
    observed, positions = scene_frame(scene)
    centroids = scenes.centroid_lists(observed)
    centroids[5] = centroids[5] + [(1000 + 16 * k, 2000) for k in range(131 - len(centroids[5]))]
    send_frame(case, centroids)
    case.sync()
    case.write(model.CTRL, 0)
    case.read(model.CTRL)
    case.read(model.STATUS)
    case.write(model.CAL_BASE + 4 * 400, 0x22222222)
    case.read(model.CAL_BASE + 4 * 400)
    case.read(model.CAL_BASE + 4 * 9)
    case.wait()
    FIGURES.frame(case, "enable cleared", truth(31, positions), observed)
    case.read(model.STATUS)
    case.read(model.CAL_BASE + 4 * 400)
    case.write(model.CAL_BASE + 4 * 400, 0x33333333)
    case.read(model.CAL_BASE + 4 * 400)

    # status bits: write one to clear, strobes honoured
    case.read(model.IRQ_STATUS)
    case.write(model.IRQ_STATUS, 0x04, 0x0)
    case.read(model.IRQ_STATUS)
    case.write(model.IRQ_STATUS, 0x04, 0x1)
    case.read(model.IRQ_STATUS)
    case.write(model.IRQ_STATUS, 0xFFFFFFFF)
    case.read(model.IRQ_STATUS)

    # sync while idle and disabled starts nothing
    send_frame(case, centroids)
    case.sync()
    case.read(model.FRAME_COUNT)
    case.read(model.STATUS)

    # overrun status
    case.write(model.CTRL, 1)
    observed, positions = scene_frame(scene)
    send_frame(case, scenes.centroid_lists(observed))
    case.sync()
    case.sync()
    case.wait()
    FIGURES.frame(case, "overrun", truth(31, positions), observed)
    for address in (model.IRQ_STATUS, model.OVERRUNS, model.FRAME_COUNT, model.BEAT_DROPS,
                    model.STATUS, model.ID):
        case.read(address)
    case.write(model.IRQ_ENABLE, 0x02)
    case.write(model.IRQ_STATUS, 0x02)
    case.read(model.IRQ_STATUS)
    case.write(model.CTRL, 0)
    case.read(model.STATUS)
    return case


def backpressure(cal):
    case = start_case("backpressure", cal)
    scene = scenes.Scene(seed=41, markers=80)
    observed, positions = scene_frame(scene)
    send_frame(case, scenes.centroid_lists(observed))
    for index, percent in enumerate((50, 50, 90, 100, 0)):
        case.ready(percent)
        case.sync()
        next_observed, next_positions = scene_frame(scene)
        if index < 4:
            send_frame(case, scenes.centroid_lists(next_observed))
        # a long stop fills the output stage and stalls the track unit behind it
        if percent == 100:
            case.idle(30000)
            case.ready(0)
        case.wait()
        FIGURES.frame(case, "ready low %d%%" % percent, truth(41, positions), observed)
        observed, positions = next_observed, next_positions
    for address in (model.FRAME_COUNT, model.IRQ_STATUS, model.OVERRUNS):
        case.read(address)
    return case


def marker_seen_by(cameras, random, views, margin=800):
    while True:
        point = random.uniform(scenes.VOLUME_LOW + margin, scenes.VOLUME_HIGH - margin)
        if all(scenes.visible(cameras[c], point) for c in views):
            return point


def row_error_views(cal, cameras):
    """three views of a marker, one moved along u until its u row error lies just above a
    multiple of w and its v row error below it, and the error limit below that multiple"""
    random = np.random.default_rng(61)
    matrices = [cal.p_matrix(c) for c in range(model.CAMERAS)]

    # the divider loads bits 60..13 and 12..0 of the larger error separately
    def split(larger, smaller):
        return larger >> 13 << 13 | smaller & 0x1FFF

    def row_errors(camera, centroid, point):
        P = matrices[camera]
        X = list(point) + [model.HOMOGENEOUS]
        w, pu, pv = (sum(P[r][k] * X[k] for k in range(4)) for r in (2, 0, 1))
        return abs(16 * pu - centroid[0] * w), abs(16 * pv - centroid[1] * w), w

    while True:
        marker = random.uniform(scenes.VOLUME_LOW + 800, scenes.VOLUME_HIGH - 800)
        seen = [c for c in range(model.CAMERAS) if scenes.visible(cameras[c], marker)]
        if len(seen) < 3:
            continue
        chosen = sorted(random.choice(seen, 3, replace=False).tolist())
        exact = {c: project(cameras[c], marker)[0] for c in chosen}
        for moved in chosen:
            for shift in range(24, 64):
                views = dict(exact)
                views[moved] = (exact[moved][0] + shift, exact[moved][1])
                rows = [row for c in chosen for row in model.view_rows(matrices[c], *views[c])]
                solved = model.solve_normal(*model.normal_equations(rows), CONFIG.det_floor)
                if solved.failed:
                    continue
                error_u, error_v, w = row_errors(moved, views[moved], solved.point)
                quotient = error_u // w
                if quotient < 1 or error_v // w >= quotient or split(error_u, error_v) // w >= quotient:
                    continue
                cfg = dataclasses.replace(CONFIG, error_limit=quotient - 1)
                result = model.triangulate(views, cal, cfg)
                if result.dropped or result.removed != [moved]:
                    continue
                if all(model.triangulate(views, cal, cfg, rule).point != result.point
                       for rule in (min, split)):
                    return views, moved, quotient - 1


def directed(cal, cameras):
    case = start_case("directed", cal)
    random = np.random.default_rng(71)

    # two identical sources of camera a whose lines fall only in camera b, where many
    # centroids keep the first line's scan going until the second line is ready, and the
    # second must find the marker's view claimed by the first source's group
    for a, b in ((0, 1), (2, 3), (6, 7)):
        marker = marker_seen_by(cameras, random, (a, b))
        source, _ = project(cameras[a], marker)
        view, _ = project(cameras[b], marker)
        line = model.line_detail(cal.f_matrix(a, b), *source, CONFIG.dist_threshold, CONFIG.line_floor)
        for count in range(32, 129, 16):
            centroids = empty_lists()
            centroids[a] = [source, source]
            centroids[b] = [view]
            while len(centroids[b]) < count:
                centroid = (int(random.integers(0, scenes.IMAGE_WIDTH)),
                            int(random.integers(0, scenes.IMAGE_HEIGHT)))
                if model.candidate(line, *centroid)[1] > 4 * line.threshold:
                    centroids[b].append(centroid)
            send_frame(case, centroids)
            case.sync()
            case.wait()
            FIGURES.frame(case, "claim %d-%d, %d" % (a, b, count))
            result = case.engine.frames[-1].result
            if result.groups != [{a: 0, b: 0}] or len(result.points) != 1:
                raise model.ModelError("directed: sources of camera %d in %d centroids of camera %d give %s"
                                       % (a, count, b, result.groups))

    # a view whose u row fails the limit and whose v row passes, with a line band wide
    # enough to group the moved view
    views, moved, limit = row_error_views(cal, cameras)
    centroids = empty_lists()
    for camera, view in views.items():
        centroids[camera] = [view]
    case.write(model.DIST_THRESHOLD, 400)
    case.write(model.ERROR_LIMIT, limit)
    send_frame(case, centroids)
    case.sync()
    case.wait()
    FIGURES.frame(case, "row error")
    result = case.engine.frames[-1].result
    if result.triangulations[0].removed != [moved] or len(result.points) != 1:
        raise model.ModelError("directed: the moved view of camera %d was not removed" % moved)
    case.notes.append("row error: views %s, camera %d moved, limit %d, point %s"
                      % (sorted(views), moved, limit, result.points[0][0]))
    for address in (model.FRAME_COUNT, model.TRI_DROPS, model.GROUP_DROPS):
        case.read(address)
    return case


def check_accuracy(workload_case):
    """points of the workload near their markers, tracks kept from frame to frame"""
    rows = [row for row in FIGURES.rows if row[0] == "workload"]
    for row in rows:
        markers, found, mean_error = row[10], row[11], row[13]
        if found < 0.98 * markers or mean_error > 1.0:
            raise model.ModelError("workload %s: %d of %d markers found, mean error %.2f mm"
                                   % (row[1], found, markers, mean_error))
    kept, total = workload_case.kept
    if kept < 0.95 * total:
        raise model.ModelError("workload: tracks kept %d of %d" % (kept, total))


def main():
    directory = os.path.normpath(CASES_DIRECTORY)
    os.makedirs(directory, exist_ok=True)
    cameras = scenes.ring_rig()
    cal = scenes.calibration(cameras)

    cases = [workload(cal), review(cal, cameras), frames(cal), apb(cal), backpressure(cal),
             directed(cal, cameras)]
    for case in cases:
        case.save(directory)
    check_accuracy(cases[0])

    FIGURES.print()
    for case in cases:
        for note in case.notes:
            print("%s: %s" % (case.name, note))


if __name__ == "__main__":
    main()
