import math
from dataclasses import dataclass, field

LANES = 2
CAMERAS = 8
CENTROIDS = 128
GROUP_TABLE_SIZE = 256
TRACKS = 256
CAL_WORDS = 512
CAL_USED = 348
ERROR_SATURATED = 4095
ERROR_BEHIND = 4096
HOMOGENEOUS = 1 << 14

# register addresses
CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
DIST_THRESHOLD = 0x010
LINE_FLOOR = 0x014
ERROR_LIMIT = 0x018
W_FLOOR = 0x01C
DET_FLOOR = 0x020
XMIN = 0x024
XMAX = 0x028
YMIN = 0x02C
YMAX = 0x030
ZMIN = 0x034
ZMAX = 0x038
TRACK_GATE = 0x03C
MISS_LIMIT = 0x040
FRAME_COUNT = 0x044
BEAT_DROPS = 0x048
GROUP_DROPS = 0x04C
TRI_DROPS = 0x050
OVERRUNS = 0x054
UNTRACKED = 0x058
ID = 0x05C
CAL_BASE = 0x800

WRITABLE_MASKS = {
    CTRL: 0x1,
    IRQ_ENABLE: 0x1F,
    DIST_THRESHOLD: 0xFFFF,
    LINE_FLOOR: 0x3FFFFFFF,
    ERROR_LIMIT: 0xFFF,
    W_FLOOR: 0xFFFFFFFF,
    DET_FLOOR: 0xFFFFFFFF,
    XMIN: 0x3FFFF,
    XMAX: 0x3FFFF,
    YMIN: 0x3FFFF,
    YMAX: 0x3FFFF,
    ZMIN: 0x3FFFF,
    ZMAX: 0x3FFFF,
    TRACK_GATE: 0x1FFFFF,
    MISS_LIMIT: 0xF,
}
COUNTER_ADDRESSES = (BEAT_DROPS, GROUP_DROPS, TRI_DROPS, OVERRUNS, UNTRACKED)

# irq status bits
FRAME_DONE_BIT = 0
OVERRUN_BIT = 1
BEAT_DROP_BIT = 2
GROUP_DROP_BIT = 3
UNTRACKED_BIT = 4

# stimulus operations
OP_END = 0x00
OP_APB_WRITE = 0x01
OP_APB_READ = 0x02
OP_BEAT = 0x03
OP_SYNC = 0x04
OP_WAIT_TRAILERS = 0x05
OP_IDLE = 0x06
OP_READY = 0x07
EXPECT_SENTINEL = (1 << 65) - 1


class ModelError(Exception):
    pass


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def normalizing_shift(values, width):
    shift = 0
    for value in values:
        magnitude = value if value >= 0 else ~value
        shift = max(shift, magnitude.bit_length() - (width - 1))
    return shift


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def pair_index(a, b):
    if not 0 <= a < b < CAMERAS:
        raise ValueError("camera pair needs a < b")
    return sum(7 - k for k in range(a)) + (b - a - 1)


def f_base(a, b):
    return 9 * pair_index(a, b)


def p_base(camera):
    return 252 + 12 * camera


@dataclass
class Config:
    dist_threshold: int = 0
    line_floor: int = 0
    error_limit: int = 0
    w_floor: int = 0
    det_floor: int = 0
    xmin: int = 0
    xmax: int = 0
    ymin: int = 0
    ymax: int = 0
    zmin: int = 0
    zmax: int = 0
    track_gate: int = 0
    miss_limit: int = 0

    def register_writes(self):
        return [
            (DIST_THRESHOLD, self.dist_threshold),
            (LINE_FLOOR, self.line_floor),
            (ERROR_LIMIT, self.error_limit),
            (W_FLOOR, self.w_floor),
            (DET_FLOOR, self.det_floor),
            (XMIN, self.xmin & 0x3FFFF),
            (XMAX, self.xmax & 0x3FFFF),
            (YMIN, self.ymin & 0x3FFFF),
            (YMAX, self.ymax & 0x3FFFF),
            (ZMIN, self.zmin & 0x3FFFF),
            (ZMAX, self.zmax & 0x3FFFF),
            (TRACK_GATE, self.track_gate),
            (MISS_LIMIT, self.miss_limit),
        ]

    @classmethod
    def from_registers(cls, registers):
        return cls(
            dist_threshold=registers[DIST_THRESHOLD],
            line_floor=registers[LINE_FLOOR],
            error_limit=registers[ERROR_LIMIT],
            w_floor=registers[W_FLOOR],
            det_floor=registers[DET_FLOOR],
            xmin=signed(registers[XMIN], 18),
            xmax=signed(registers[XMAX], 18),
            ymin=signed(registers[YMIN], 18),
            ymax=signed(registers[YMAX], 18),
            zmin=signed(registers[ZMIN], 18),
            zmax=signed(registers[ZMAX], 18),
            track_gate=registers[TRACK_GATE],
            miss_limit=registers[MISS_LIMIT],
        )

    def inside_box(self, point):
        return (self.xmin <= point[0] <= self.xmax
                and self.ymin <= point[1] <= self.ymax
                and self.zmin <= point[2] <= self.zmax)


class Calibration:
    def __init__(self, words=None):
        self.words = list(words) if words is not None else [None] * CAL_WORDS
        if len(self.words) != CAL_WORDS:
            raise ValueError("calibration holds 512 words")

    def word(self, address):
        value = self.words[address]
        if value is None:
            raise ModelError("calibration word %d used while undefined" % address)
        return signed(value, 24)

    def f_matrix(self, a, b):
        base = f_base(a, b)
        return [[self.word(base + 3 * r + k) for k in range(3)] for r in range(3)]

    def p_matrix(self, camera):
        base = p_base(camera)
        return [[self.word(base + 4 * r + k) for k in range(4)] for r in range(3)]

    def set_f(self, a, b, matrix):
        base = f_base(a, b)
        for r in range(3):
            for k in range(3):
                self.words[base + 3 * r + k] = matrix[r][k] & 0xFFFFFFFF

    def set_p(self, camera, matrix):
        base = p_base(camera)
        for r in range(3):
            for k in range(4):
                self.words[base + 4 * r + k] = matrix[r][k] & 0xFFFFFFFF


# line unit

@dataclass
class Line:
    m0: int
    m1: int
    m2: int
    threshold: int
    degenerate: bool
    shift: int = 0
    s: int = 0


def line_detail(F, x, y, dist_threshold, line_floor):
    l0, l1, l2 = (F[r][0] * x + F[r][1] * y + F[r][2] * HOMOGENEOUS for r in range(3))
    shift = normalizing_shift((l0, l1), 16)
    m0 = l0 >> shift
    m1 = l1 >> shift
    m2 = sat((l2 * HOMOGENEOUS) >> shift, 36)
    s = m0 * m0 + m1 * m1
    threshold = dist_threshold * math.isqrt(s)
    degenerate = shift == 0 and s < line_floor
    return Line(m0, m1, m2, threshold, degenerate, shift, s)


def line(F, x, y, dist_threshold, line_floor):
    result = line_detail(F, x, y, dist_threshold, line_floor)
    return (result.m0, result.m1, result.m2, result.threshold, result.degenerate)


def candidate(line_value, x, y):
    if isinstance(line_value, Line):
        m0, m1, m2, threshold, degenerate = (line_value.m0, line_value.m1, line_value.m2,
                                             line_value.threshold, line_value.degenerate)
    else:
        m0, m1, m2, threshold, degenerate = line_value
    e = abs(m0 * x + m1 * y + m2)
    return (not degenerate and e <= threshold, e)


def best_candidate(line_value, centroids, claimed):
    best = None
    best_error = None
    for j, (x, y) in enumerate(centroids):
        if claimed[j]:
            continue
        match, e = candidate(line_value, x, y)
        if match and (best is None or e < best_error):
            best = j
            best_error = e
    return best, best_error


# triangulation

def view_rows(P, u, v):
    a_values = [[u * P[2][k] - 16 * P[0][k] for k in range(4)],
                [v * P[2][k] - 16 * P[1][k] for k in range(4)]]
    shift = normalizing_shift(a_values[0] + a_values[1], 18)
    return [[value >> shift for value in row] for row in a_values]


def normal_equations(rows):
    M = [[0] * 3 for _ in range(3)]
    g = [0] * 3
    for row in rows:
        for j in range(3):
            for k in range(3):
                M[j][k] += row[j] * row[k]
            g[j] -= row[j] * row[3]
    return M, g


@dataclass
class Solve:
    point: tuple
    failed: bool
    D: int
    Q: tuple
    sm: int
    sc: int
    N: list
    h: list
    K: list
    small: bool = False


def solve_normal(M, g, det_floor):
    sm = normalizing_shift((M[0][0], M[0][1], M[0][2], M[1][1], M[1][2], M[2][2],
                            g[0], g[1], g[2]), 24)
    N00, N01, N02 = M[0][0] >> sm, M[0][1] >> sm, M[0][2] >> sm
    N11, N12, N22 = M[1][1] >> sm, M[1][2] >> sm, M[2][2] >> sm
    h = [value >> sm for value in g]

    C00 = N11 * N22 - N12 * N12
    C01 = N02 * N12 - N01 * N22
    C02 = N01 * N12 - N02 * N11
    C11 = N00 * N22 - N02 * N02
    C12 = N01 * N02 - N00 * N12
    C22 = N00 * N11 - N01 * N01
    sc = normalizing_shift((C00, C01, C02, C11, C12, C22), 24)
    K00, K01, K02 = C00 >> sc, C01 >> sc, C02 >> sc
    K11, K12, K22 = C11 >> sc, C12 >> sc, C22 >> sc
    K = [[K00, K01, K02], [K01, K11, K12], [K02, K12, K22]]

    D = N00 * K00 + N01 * K01 + N02 * K02
    Q = tuple(K[j][0] * h[0] + K[j][1] * h[1] + K[j][2] * h[2] for j in range(3))

    scaled = [HOMOGENEOUS * q for q in Q]
    small = D < det_floor * (1 << 16)
    failed = small or any(abs(value) >= (D << 17) for value in scaled)
    point = None if failed else tuple(divide_toward_zero(value, D) for value in scaled)
    N = [[N00, N01, N02], [N01, N11, N12], [N02, N12, N22]]
    return Solve(point, failed, D, Q, sm, sc, N, h, K, small)


def reprojection_error(P, u, v, point, w_floor, row_error=max):
    X = list(point) + [HOMOGENEOUS]
    w = sum(P[2][k] * X[k] for k in range(4))
    if w <= w_floor:
        return ERROR_BEHIND
    pu = sum(P[0][k] * X[k] for k in range(4))
    pv = sum(P[1][k] * X[k] for k in range(4))
    e = row_error(abs(16 * pu - u * w), abs(16 * pv - v * w))
    return min(ERROR_SATURATED, e // w)


@dataclass
class Triangulation:
    point: tuple = None
    mask: int = 0
    removed: list = field(default_factory=list)
    solves: int = 0
    errors: list = field(default_factory=list)
    reason: str = ""

    @property
    def dropped(self):
        return self.point is None

    def __iter__(self):
        return iter((self.point, self.removed, self.solves))


def triangulate(views, cal, cfg, row_error=max):
    """views maps each camera to its centroid (u, v); row_error combines the errors of the two rows"""
    cameras = sorted(views)
    matrices = {c: cal.p_matrix(c) for c in cameras}
    rows = {c: view_rows(matrices[c], views[c][0], views[c][1]) for c in cameras}
    active = list(cameras)
    result = Triangulation()

    while True:
        M, g = normal_equations([row for c in active for row in rows[c]])
        solved = solve_normal(M, g, cfg.det_floor)
        result.solves += 1
        if solved.failed:
            result.reason = "determinant" if solved.small else "range"
            return result

        errors = {c: reprojection_error(matrices[c], views[c][0], views[c][1],
                                        solved.point, cfg.w_floor, row_error)
                  for c in active}
        result.errors.append(errors)
        if all(errors[c] <= cfg.error_limit for c in active):
            if not cfg.inside_box(solved.point):
                result.reason = "box"
                return result
            result.point = solved.point
            result.mask = sum(1 << c for c in active)
            return result

        if len(active) <= 2:
            result.reason = "behind" if ERROR_BEHIND in errors.values() else "error"
            return result
        worst = max(active, key=lambda c: (errors[c], -c))
        active.remove(worst)
        result.removed.append(worst)


def point_entry(point, mask):
    return ((point[0] & 0x3FFFF) | ((point[1] & 0x3FFFF) << 18)
            | ((point[2] & 0x3FFFF) << 36) | ((mask & 0xFF) << 54))


# search and grouping

def group_entry(members):
    entry = 0
    for camera, index in members.items():
        entry |= (0x80 | index) << (8 * camera)
    return entry


def group_members(entry):
    members = {}
    for camera in range(CAMERAS):
        byte = (entry >> (8 * camera)) & 0xFF
        if byte & 0x80:
            members[camera] = byte & 0x7F
    return members


@dataclass
class FrameResult:
    groups: list = field(default_factory=list)
    triangulations: list = field(default_factory=list)
    points: list = field(default_factory=list)
    group_words: list = field(default_factory=list)
    point_words: list = field(default_factory=list)
    group_drops: int = 0
    tri_drops: int = 0
    solves: int = 0
    lines: int = 0


def triangulate_group(members, centroids, cal, cfg):
    views = {c: centroids[c][index] for c, index in members.items()}
    return triangulate(views, cal, cfg)


def search_frame(counts, centroids, cal, cfg, tri_callback=None):
    """centroids[c] lists the (x, y) of camera c, of which counts[c] are used"""
    if tri_callback is None:
        def tri_callback(members):
            return triangulate_group(members, centroids, cal, cfg)

    frame = FrameResult()
    claimed = [[False] * CENTROIDS for _ in range(CAMERAS)]
    release = [[False] * CENTROIDS for _ in range(CAMERAS)]
    finished = 0

    for a in range(CAMERAS - 1):
        for i in range(counts[a]):
            x, y = centroids[a][i]
            members = {}
            for b in range(a + 1, CAMERAS):
                F = cal.f_matrix(a, b)
                line_value = line_detail(F, x, y, cfg.dist_threshold, cfg.line_floor)
                frame.lines += 1
                best, _ = best_candidate(line_value, centroids[b][:counts[b]], claimed[b])
                if best is not None:
                    members[b] = best
            if not members or claimed[a][i]:
                continue
            members[a] = i
            if len(frame.groups) >= GROUP_TABLE_SIZE:
                frame.group_drops += 1
                continue
            frame.groups.append(dict(sorted(members.items())))
            frame.group_words.append(group_entry(members))
            for camera, index in members.items():
                claimed[camera][index] = True

        # camera boundary
        while finished < len(frame.groups):
            members = frame.groups[finished]
            result = tri_callback(members)
            frame.triangulations.append(result)
            frame.solves += result.solves
            if result.dropped:
                frame.tri_drops += 1
                released = list(members)
            else:
                frame.points.append((result.point, result.mask))
                frame.point_words.append(point_entry(result.point, result.mask))
                released = result.removed
            for camera in released:
                if camera > 0:
                    release[camera][members[camera]] = True
            finished += 1
        for camera in range(1, CAMERAS):
            for index in range(CENTROIDS):
                if release[camera][index]:
                    claimed[camera][index] = False
                    release[camera][index] = False

    return frame


# tracking

class Tracker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.position = [(0, 0, 0)] * TRACKS
        self.velocity = [(0, 0, 0)] * TRACKS
        self.misses = [0] * TRACKS
        self.valid = [False] * TRACKS
        self.taken = [False] * TRACKS
        self.untracked = 0

    def frame(self, points, cfg):
        """points are (X, Y, Z) in point-list order; returns the point beats"""
        beats = []
        untracked = 0
        for point in points:
            best = None
            best_distance = None
            for track in range(TRACKS):
                if not self.valid[track] or self.taken[track]:
                    continue
                p = self.position[track]
                q = self.velocity[track]
                distance = sum(abs(p[k] + q[k] - point[k]) for k in range(3))
                if distance <= cfg.track_gate and (best is None or distance < best_distance):
                    best = track
                    best_distance = distance
            new = False
            lost = False
            if best is not None:
                p = self.position[best]
                self.velocity[best] = tuple(sat(point[k] - p[k], 18) for k in range(3))
                self.position[best] = tuple(point)
                self.misses[best] = 0
                self.taken[best] = True
                number = best
            else:
                free = [track for track in range(TRACKS) if not self.valid[track]]
                if free:
                    number = free[0]
                    self.position[number] = tuple(point)
                    self.velocity[number] = (0, 0, 0)
                    self.misses[number] = 0
                    self.valid[number] = True
                    self.taken[number] = True
                    new = True
                else:
                    number = 0
                    lost = True
                    untracked += 1
            beats.append(point_beat(point, number, new, lost))

        # end of frame advance
        for track in range(TRACKS):
            if self.valid[track] and not self.taken[track]:
                p = self.position[track]
                q = self.velocity[track]
                self.position[track] = tuple(sat(p[k] + q[k], 18) for k in range(3))
                self.misses[track] = min(15, self.misses[track] + 1)
                if self.misses[track] > cfg.miss_limit:
                    self.valid[track] = False
            self.taken[track] = False
        self.untracked = untracked
        return beats


def point_beat(point, track, new, untracked):
    return ((point[0] & 0x3FFFF) | ((point[1] & 0x3FFFF) << 18) | ((point[2] & 0x3FFFF) << 36)
            | ((track & 0xFF) << 54) | (int(new) << 62) | (int(untracked) << 63))


def trailer_beat(frame_number, point_count):
    return (1 << 64) | (frame_number & 0xFFFFFFFF) | ((point_count & 0x1FF) << 32)


def decode_point_beat(beat):
    data = beat & ((1 << 64) - 1)
    return {
        "point": tuple(signed(data >> shift, 18) for shift in (0, 18, 36)),
        "track": (data >> 54) & 0xFF,
        "new": bool((data >> 62) & 1),
        "untracked": bool((data >> 63) & 1),
    }


# engine and register file

@dataclass
class FrameRecord:
    number: int
    counts: list
    result: FrameResult
    beats: list
    untracked: int


class Engine:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.tracker = Tracker()
        self.reset()

    def reset(self):
        self.registers = {address: 0 for address in WRITABLE_MASKS}
        self.frame_count = 0
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}
        self.irq_status = 0
        self.cal = [None] * CAL_WORDS
        self.write_half = 0
        self.write_centroids = [[] for _ in range(CAMERAS)]
        self.tracker.reset()
        self.beats = []
        self.frames = []
        self.trailers = 0
        self.running = None
        self.pending_events = []

    # state seen by software

    @property
    def enabled(self):
        return bool(self.registers[CTRL] & 1)

    @property
    def busy(self):
        return self.running is not None

    @property
    def cal_open(self):
        return not self.enabled and not self.busy

    @property
    def irq(self):
        return bool(self.irq_status & self.registers[IRQ_ENABLE])

    def count_event(self, address, bit=None):
        self.counters[address] = min(0xFFFF, self.counters[address] + 1)
        if bit is not None:
            self.irq_status |= 1 << bit

    def register_value(self, address):
        if address in WRITABLE_MASKS:
            return self.registers[address]
        if address == STATUS:
            return int(self.busy) | (int(self.cal_open) << 1) | (self.write_half << 2)
        if address == IRQ_STATUS:
            return self.irq_status
        if address == FRAME_COUNT:
            return self.frame_count
        if address in COUNTER_ADDRESSES:
            return self.counters[address]
        if address == ID:
            return (0x4D5201 << 8) | self.lanes
        return 0

    # apb

    def apb_write(self, address, strobe, data):
        """returns True for PSLVERR"""
        address &= 0xFFC
        byte_mask = sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)
        if address >= CAL_BASE:
            if not self.cal_open:
                return True
            index = (address - CAL_BASE) >> 2
            old = self.cal[index]
            if old is None:
                if byte_mask != 0xFFFFFFFF and byte_mask != 0:
                    raise ModelError("partial write to undefined calibration word %d" % index)
                if byte_mask == 0:
                    return False
                old = 0
            self.cal[index] = (old & ~byte_mask & 0xFFFFFFFF) | (data & byte_mask)
            return False
        if address in WRITABLE_MASKS:
            if self.busy and address not in (CTRL, IRQ_ENABLE):
                raise ModelError("configuration written while a frame runs")
            mask = WRITABLE_MASKS[address]
            old = self.registers[address]
            self.registers[address] = ((old & ~byte_mask) | (data & byte_mask)) & mask
            return False
        if address == IRQ_STATUS:
            if self.busy:
                raise ModelError("IRQ_STATUS cleared while a frame runs")
            self.irq_status &= ~(data & byte_mask & 0x1F)
            return False
        return False

    def apb_read(self, address):
        """returns (data, pslverr, certain)"""
        address &= 0xFFC
        if address >= CAL_BASE:
            if not self.cal_open:
                return 0, True, True
            value = self.cal[(address - CAL_BASE) >> 2]
            if value is None:
                return 0, False, False
            return value, False, True
        certain = True
        if self.busy and address in (IRQ_STATUS, GROUP_DROPS, TRI_DROPS, UNTRACKED):
            certain = False
        return self.register_value(address), False, certain

    # centroid input and frame control

    def beat(self, camera, data):
        centroids = self.write_centroids[camera & 7]
        if len(centroids) < CENTROIDS:
            centroids.append((data & 0xFFFF, (data >> 16) & 0xFFFF))
        else:
            self.count_event(BEAT_DROPS, BEAT_DROP_BIT)

    def sync(self):
        if self.busy:
            self.count_event(OVERRUNS, OVERRUN_BIT)
            self.write_centroids = [[] for _ in range(CAMERAS)]
            return "overrun"
        if not self.enabled:
            self.write_centroids = [[] for _ in range(CAMERAS)]
            return "cleared"
        self.start_frame()
        return "started"

    def start_frame(self):
        for address in range(0, CAL_USED):
            if self.cal[address] is None:
                raise ModelError("frame started with calibration word %d undefined" % address)
        cal = Calibration(self.cal)
        cfg = Config.from_registers(self.registers)
        centroids = self.write_centroids
        counts = [len(c) for c in centroids]
        self.write_centroids = [[] for _ in range(CAMERAS)]
        self.write_half ^= 1
        number = self.frame_count
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF

        result = search_frame(counts, centroids, cal, cfg)
        beats = self.tracker.frame([point for point, _ in result.points], cfg)
        untracked = self.tracker.untracked
        beats.append(trailer_beat(number, len(beats)))
        self.beats.extend(beats)
        record = FrameRecord(number, counts, result, beats, untracked)
        self.frames.append(record)

        # the frame counts as running until a wait covers its trailer
        self.running = record
        self.pending_events = ([(GROUP_DROPS, GROUP_DROP_BIT)] * result.group_drops
                               + [(TRI_DROPS, None)] * result.tri_drops
                               + [(UNTRACKED, UNTRACKED_BIT)] * untracked)
        self.trailers += 1
        self.running_trailer = self.trailers
        return record

    def finish_frame(self):
        for address, bit in self.pending_events:
            self.count_event(address, bit)
        self.pending_events = []
        self.irq_status |= 1 << FRAME_DONE_BIT
        self.running = None

    def wait_trailers(self, count):
        if count > self.trailers:
            raise ModelError("waiting for trailer %d of %d" % (count, self.trailers))
        if self.running is not None and count >= self.running_trailer:
            self.finish_frame()

    # stimulus playback

    def play(self, operations):
        """plays 96-bit stimulus words and returns the expected 65-bit beats"""
        for word in operations:
            op = (word >> 88) & 0xFF
            arg0 = (word >> 80) & 0xFF
            arg1 = (word >> 64) & 0xFFFF
            data = word & ((1 << 64) - 1)
            if op == OP_END:
                break
            if op == OP_APB_WRITE:
                error = self.apb_write(arg1 & 0xFFF, arg0 & 0xF, data & 0xFFFFFFFF)
                if error != bool(arg0 & 0x80):
                    raise ModelError("write 0x%03x response differs" % (arg1 & 0xFFF))
            elif op == OP_APB_READ:
                value, error, certain = self.apb_read(arg1 & 0xFFF)
                if error != bool(arg0 & 0x80):
                    raise ModelError("read 0x%03x response differs" % (arg1 & 0xFFF))
                checked = not (arg0 & 0x40)
                if checked and not certain:
                    raise ModelError("read 0x%03x checked while uncertain" % (arg1 & 0xFFF))
                if checked and value != (data & 0xFFFFFFFF):
                    raise ModelError("read 0x%03x gives 0x%08x, stimulus expects 0x%08x"
                                     % (arg1 & 0xFFF, value, data & 0xFFFFFFFF))
            elif op == OP_BEAT:
                self.beat(arg0 & 7, data)
            elif op == OP_SYNC:
                self.sync()
            elif op == OP_WAIT_TRAILERS:
                self.wait_trailers(data & 0xFFFFFFFF)
            elif op in (OP_IDLE, OP_READY):
                pass
            else:
                raise ModelError("unknown operation 0x%02x" % op)
        return list(self.beats)


def read_stim(path):
    with open(path) as stream:
        return [int(text, 16) for text in stream.read().split()]


def read_expect(path):
    with open(path) as stream:
        beats = [int(text, 16) for text in stream.read().split()]
    if not beats or beats[-1] != EXPECT_SENTINEL:
        raise ModelError("%s lacks the sentinel" % path)
    return beats[:-1]


# self-test

def synthetic_camera(center, target, focal=1000.0, principal=(640.0, 512.0)):
    """float projection matrix acting on [X, Y, Z, H] with X in 1/4 mm, giving pixels"""
    forward = [target[k] - center[k] for k in range(3)]
    norm = math.sqrt(sum(value * value for value in forward))
    forward = [value / norm for value in forward]
    up = (0.0, 0.0, 1.0)
    right = [forward[1] * up[2] - forward[2] * up[1],
             forward[2] * up[0] - forward[0] * up[2],
             forward[0] * up[1] - forward[1] * up[0]]
    norm = math.sqrt(sum(value * value for value in right))
    right = [value / norm for value in right]
    down = [forward[1] * right[2] - forward[2] * right[1],
            forward[2] * right[0] - forward[0] * right[2],
            forward[0] * right[1] - forward[1] * right[0]]
    rotation = [right, down, forward]
    translation = [-sum(rotation[r][k] * center[k] for k in range(3)) for r in range(3)]
    intrinsic = [[focal, 0, principal[0]], [0, focal, principal[1]], [0, 0, 1]]
    extrinsic = [rotation[r] + [translation[r] / HOMOGENEOUS] for r in range(3)]
    return [[sum(intrinsic[r][m] * extrinsic[m][k] for m in range(3)) for k in range(4)]
            for r in range(3)]


def exact_view(P, point):
    """centroid of a point that P images on whole sixteenths of a pixel"""
    X = list(point) + [HOMOGENEOUS]
    w = sum(P[2][k] * X[k] for k in range(4))
    return tuple(16 * sum(P[r][k] * X[k] for k in range(4)) // w for r in (0, 1))


def self_test():
    assert pair_index(0, 1) == 0 and pair_index(0, 7) == 6 and pair_index(1, 2) == 7
    assert pair_index(6, 7) == 27
    assert normalizing_shift([32767, -32768], 16) == 0
    assert normalizing_shift([32768], 16) == 1
    assert normalizing_shift([-32769], 16) == 1
    assert divide_toward_zero(-7, 2) == -3 and divide_toward_zero(7, 2) == 3
    assert sat(1 << 20, 18) == (1 << 17) - 1 and sat(-(1 << 20), 18) == -(1 << 17)

    # line x - y + H = 0 without a shift
    H = HOMOGENEOUS
    F = [[0, 0, 1], [0, 0, -1], [0, 0, 1]]
    detail = line_detail(F, 100, 200, 16, 0)
    assert (detail.m0, detail.m1, detail.m2, detail.shift) == (H, -H, H * H, 0)
    assert detail.s == 1 << 29 and detail.threshold == 16 * math.isqrt(1 << 29)
    assert candidate(detail, 100, 100 + H) == (True, 0)
    assert candidate(detail, 100, 101 + H) == (True, H)
    assert candidate(detail, 100, 122 + H) == (True, 22 * H)
    assert candidate(detail, 100, 123 + H) == (False, 23 * H)
    assert line(F, 100, 200, 16, (1 << 29) + 1)[4] and not line(F, 100, 200, 16, 1 << 29)[4]

    # shifted line and a saturated constant term
    detail = line_detail([[0, 0, 2], [0, 0, 0], [0, 0, 3]], 7, 9, 1, 0)
    assert (detail.m0, detail.m1, detail.m2, detail.shift) == (H, 0, 3 * H * H // 2, 1)
    top = (1 << 23) - 1
    detail = line_detail([[0, 0, 1], [0, 0, 0], [top, top, top]], 0xFFFF, 0xFFFF, 1, 0)
    assert detail.shift == 0 and detail.m2 == (1 << 35) - 1
    detail = line_detail([[0, 0, 1], [0, 0, 0], [-top, -top, -top]], 0xFFFF, 0xFFFF, 1, 0)
    assert detail.m2 == -(1 << 35)

    # a source at the epipole matches everything unless the floor rejects it
    F = [[1, 0, -1], [0, 1, -2], [2, -1, 0]]
    assert line(F, H, 2 * H, 16, 1)[4]
    detail = line_detail(F, H, 2 * H, 16, 0)
    assert not detail.degenerate and candidate(detail, 1234, 5678) == (True, 0)

    # exact point with integer cameras reprojects with err 0
    P = [[H, 0, 0, 1000], [0, H, 0, 2000], [0, 0, 0, 1]]
    Q = [[0, 0, H, 3000], [0, H, 0, 2000], [0, 0, 0, 1]]
    point = (-500, 250, 125)
    views = {}
    for camera, matrix in ((0, P), (1, Q)):
        views[camera] = exact_view(matrix, point)
        assert reprojection_error(matrix, *views[camera], point, 0) == 0
    assert views[0] == (16 * 500, 16 * 2250) and views[1] == (16 * 3125, 16 * 2250)
    assert reprojection_error(P, views[0][0] + 5, views[0][1] - 3, point, 0) == 5
    assert reprojection_error(P, *views[0], point, H) == ERROR_BEHIND
    assert reprojection_error(P, *views[0], point, H - 1) == 0
    cal = Calibration([0] * CAL_WORDS)
    cal.set_p(0, P)
    cal.set_p(1, Q)
    box = dict(xmin=-(1 << 17), xmax=(1 << 17) - 1, ymin=-(1 << 17), ymax=(1 << 17) - 1,
               zmin=-(1 << 17), zmax=(1 << 17) - 1)
    cfg = Config(error_limit=0, **box)
    result = triangulate(views, cal, cfg)
    assert result.point == point and result.mask == 0b11 and result.solves == 1
    assert group_members(group_entry({0: 5, 3: 127})) == {0: 5, 3: 127}

    # a false view is removed and the point survives
    R = [[0, H, 0, 500], [0, 0, H, 700], [0, 0, 0, 1]]
    cal.set_p(3, R)
    views[3] = (16 * (point[1] + 500 + 50), 16 * (point[2] + 700))
    result = triangulate(views, cal, cfg)
    assert result.removed == [3] and result.point == point and result.solves == 2
    del views[3]

    # failed solves: outside the box, behind the floor, small determinant, out of range
    two = {0: views[0], 1: views[1]}
    result = triangulate(two, cal, Config(error_limit=0))
    assert result.dropped and result.reason == "box"
    result = triangulate(two, cal, Config(error_limit=0, w_floor=H, **box))
    assert result.dropped and result.reason == "behind"
    M, g = normal_equations(view_rows(P, *views[0]) + view_rows(Q, *views[1]))
    solved = solve_normal(M, g, 0)
    assert solved.point == point
    floor = solved.D >> 16
    assert not solve_normal(M, g, floor).failed
    result = triangulate(two, cal, Config(det_floor=floor + 1, **box))
    assert result.dropped and result.reason == "determinant"
    far = {0: (16 * (1000 + 140000), views[0][1]), 1: views[1]}
    result = triangulate(far, cal, Config(error_limit=4095, **box))
    assert result.dropped and result.reason == "range"

    # rounded ring cameras: a point is found within a unit and a half
    cameras = [synthetic_camera((16000 * math.cos(angle), 16000 * math.sin(angle), 8000 + 800 * k),
                                (0, 0, 4000)) for k, angle in enumerate((0.0, 1.6, 3.3))]
    cal = Calibration([0] * CAL_WORDS)
    for camera, matrix in enumerate(cameras):
        scale = ((1 << 23) - 1) / max(abs(value) for row in matrix for value in row)
        cal.set_p(camera, [[round(value * scale) for value in row] for row in matrix])
    truth = (1200, -800, 4600)
    views = {}
    for camera in range(3):
        X = list(truth) + [1]
        projected = [sum(cameras[camera][r][k] * X[k] * (HOMOGENEOUS if k == 3 else 1)
                         for k in range(4)) for r in range(3)]
        views[camera] = tuple(round(16 * projected[r] / projected[2]) for r in (0, 1))
    result = triangulate(views, cal, Config(error_limit=16, **box))
    assert result.point is not None and result.solves == 1
    assert max(abs(result.point[k] - truth[k]) for k in range(3)) <= 1.5, result.point

    # tracker: new, update, untracked and freeing
    tracker = Tracker()
    cfg = Config(track_gate=40, miss_limit=1)
    beats = tracker.frame([(0, 0, 0), (100, 0, 0)], cfg)
    assert [decode_point_beat(b)["track"] for b in beats] == [0, 1]
    assert all(decode_point_beat(b)["new"] for b in beats)
    beats = tracker.frame([(110, 0, 0)], cfg)
    assert decode_point_beat(beats[0]) == {"point": (110, 0, 0), "track": 1, "new": False,
                                           "untracked": False}
    tracker.frame([], cfg)
    assert not tracker.valid[0] and tracker.position[1] == (120, 0, 0)

    # engine: reset values, ignored address bits, empty frame with frame number 0
    engine = Engine()
    assert engine.apb_read(STATUS) == (2, False, True)
    assert engine.apb_read(STATUS + 3) == (2, False, True)
    for address in range(CAL_USED):
        engine.apb_write(CAL_BASE + 4 * address, 0xF, 0)
    engine.apb_write(CTRL + 2, 0xF, 1)
    engine.sync()
    assert engine.beats == [trailer_beat(0, 0)] and engine.busy
    engine.wait_trailers(1)
    assert not engine.busy and engine.apb_read(IRQ_STATUS)[0] == 1
    assert engine.apb_read(FRAME_COUNT)[0] == 1
    assert engine.apb_read(ID + 1)[0] == 0x4D520100 | LANES

    # a saturated counter still sets its status bit
    engine.counters[BEAT_DROPS] = 0xFFFE
    engine.apb_write(IRQ_STATUS, 0xF, 0x1F)
    for index in range(CENTROIDS + 2):
        engine.beat(2, index)
    assert engine.apb_read(BEAT_DROPS)[0] == 0xFFFF
    engine.apb_write(IRQ_STATUS, 0xF, 1 << BEAT_DROP_BIT)
    engine.beat(2, 0)
    assert engine.apb_read(BEAT_DROPS)[0] == 0xFFFF
    assert engine.apb_read(IRQ_STATUS)[0] == 1 << BEAT_DROP_BIT
    return True


def check_case(stim_path):
    expect_path = stim_path[:-len(".stim")] + ".expect"
    beats = Engine().play(read_stim(stim_path))
    expected = read_expect(expect_path)
    if beats != expected:
        first = next((k for k in range(min(len(beats), len(expected)))
                      if beats[k] != expected[k]), min(len(beats), len(expected)))
        print("%s: beat %d differs (%d beats, %d expected)"
              % (stim_path, first, len(beats), len(expected)))
        return False
    print("%s: %d beats match" % (stim_path, len(beats)))
    return True


if __name__ == "__main__":
    import sys

    self_test()
    print("self-test passed")
    results = [check_case(path) for path in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)
