#!/usr/bin/env python3
import argparse
import math
import random
import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = Path(__file__).resolve().parent
MODEL = ROOT / "build" / "model" / "ktp_model"

NOISE_WORDS = 16
TRACKS = 128
DT = 0.05
TOLERANCE = 1e-4


def f32(value):
    return struct.unpack("<f", struct.pack("<f", value))[0]


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


# STREAM WORDS

def header(tag, dt):
    return (1 << 126) | (tag << 96) | bits(dt)


def measurement(track, x, y, track_class=0, init=False, drop=False):
    return ((2 << 126) | (int(drop) << 109) | (int(init) << 108) | (track_class << 104) | (track << 96)
            | (bits(y) << 32) | bits(x))


def trailer(tag):
    return (3 << 126) | (tag << 96)


def reserved():
    return (0x5A << 96) | 0x1234


# NOISE TABLE

CLASSES = {  # q, r_x, r_y, gate, initial velocity variance, initial acceleration variance
    0: (0.5, 0.25, 0.25, 4.0, 100.0, 10.0),
    1: (1.0, 0.5, 0.3, 4.5, 50.0, 20.0),
    2: (0.2, 0.1, 0.2, 3.5, 200.0, 5.0),
    3: (2.0, 1.0, 1.0, 5.0, 100.0, 50.0),
}


def noise_table(classes):
    table = [0] * (16 * NOISE_WORDS)
    for track_class, values in classes.items():
        for word, value in enumerate(values):
            table[track_class * NOISE_WORDS + word] = bits(value)
        # words 7 to 15 are stored but unused, so give them a pattern the engines must never read
        for word in range(7, NOISE_WORDS):
            table[track_class * NOISE_WORDS + word] = 0x7F800001
    return table


# DEEP CANCELLATION
# With zero initial velocity and acceleration variances, the predict of a new
# track forms P00 = q * (dt^5/20) + r_x with nothing else added. A class whose
# r_x is the FP32 product q * (dt^5/20) negated leaves only the product's
# rounding error, and q is chosen so that error is 2^bit units of the product's
# last place. Every bit from 0 to 21 gives another normalization shift.

def fifth_power_constant(dt):
    """Frame constant dt^5/20 as the start-up program forms it."""
    square = f32(f32(dt) * f32(dt))
    cube = f32(square * f32(dt))
    fourth = f32(cube * f32(dt))
    fifth = f32(fourth * f32(dt))
    return f32(fifth * from_bits(0x3D4CCCCD))


def cancelling_class(bit, dt):
    constant = fifth_power_constant(dt)
    mantissa = (bits(constant) & 0x7FFFFF) | 0x800000
    trailing_zeros = (mantissa & -mantissa).bit_length() - 1
    if bit < trailing_zeros:
        raise SystemExit("dt %r cannot cancel down to bit %d" % (dt, bit))
    modulus = 1 << (24 - trailing_zeros)
    inverse = pow(mantissa >> trailing_zeros, -1, modulus)
    for low in range(0, min(1 << bit, 4096), 1 << trailing_zeros):
        residue = (1 << bit) + low
        base = ((residue >> trailing_zeros) * inverse) % modulus
        for multiple in range(1 << trailing_zeros):
            q_mantissa = base + multiple * modulus
            if 1 << 23 <= q_mantissa < 1 << 24:
                q = -q_mantissa * 8.0    # about -1e8, so that r_x is near 1
                r_x = -f32(q * constant)
                r_y = f32(r_x * (1 + 2.0 ** -23))
                return (f32(q), r_x, r_y, 4.0, 0.0, 0.0)
    raise SystemExit("no q cancels down to bit %d" % bit)


# DOUBLE-PRECISION FILTER

class Track:
    def __init__(self):
        self.active = False
        self.track_class = 0
        self.x = [0.0] * 6
        self.p = [[0.0] * 6 for _ in range(6)]


def predict(track, q, dt):
    f = [[0.0] * 6 for _ in range(6)]
    for axis in (0, 3):
        for i in range(3):
            f[axis + i][axis + i] = 1.0
        f[axis][axis + 1] = f[axis + 1][axis + 2] = dt
        f[axis][axis + 2] = dt * dt / 2
    block = [[dt ** 5 / 20, dt ** 4 / 8, dt ** 3 / 6], [dt ** 4 / 8, dt ** 3 / 3, dt ** 2 / 2],
             [dt ** 3 / 6, dt ** 2 / 2, dt]]
    x = [sum(f[i][k] * track.x[k] for k in range(6)) for i in range(6)]
    fp = [[sum(f[i][k] * track.p[k][j] for k in range(6)) for j in range(6)] for i in range(6)]
    p = [[sum(fp[i][k] * f[j][k] for k in range(6)) for j in range(6)] for i in range(6)]
    for axis in (0, 3):
        for i in range(3):
            for j in range(3):
                p[axis + i][axis + j] += q * block[i][j]
    track.x, track.p = x, p


def update(track, zx, zy, r_x, r_y, gate):
    """Returns (taken, d, margin to the gate)."""
    p = track.p
    yx = zx - track.x[0]
    yy = zy - track.x[3]
    s00 = p[0][0] + r_x
    s11 = p[3][3] + r_y
    s01 = p[0][3]
    det = s00 * s11 - s01 * s01
    if det <= 0:
        return False, float("nan"), 0.0
    si = [[s11 / det, -s01 / det], [-s01 / det, s00 / det]]
    d = math.sqrt(yx * (si[0][0] * yx + si[0][1] * yy) + yy * (si[1][0] * yx + si[1][1] * yy))
    margin = abs(d - gate) / max(gate, 1.0)
    if not d <= gate:
        return False, d, margin
    k = [[p[i][0] * si[0][0] + p[i][3] * si[1][0], p[i][0] * si[0][1] + p[i][3] * si[1][1]] for i in range(6)]
    track.x = [track.x[i] + k[i][0] * yx + k[i][1] * yy for i in range(6)]
    track.p = [[p[i][j] - k[i][0] * p[0][j] - k[i][1] * p[3][j] for j in range(6)] for i in range(6)]
    return True, d, margin


def reference(stream, classes, unchecked=()):
    """Frame rules and filter in double precision: per frame, reports and innovations by track id."""
    tracks = [Track() for _ in range(TRACKS)]
    frames = []
    current = None

    def close(frame):
        dt = frame["dt"]
        reports = []
        innovations = []
        for track_id in range(TRACKS):
            if track_id in unchecked:
                continue
            track = tracks[track_id]
            meas = frame["meas"].get(track_id)
            was_active = track.active
            if was_active:
                predict(track, classes[track.track_class][0], dt)
            if meas is None:
                if was_active:
                    reports.append((track_id, 0, list(track.x), [math.sqrt(max(track.p[i][i], 0.0)) for i in range(6)]))
                continue
            zx, zy, track_class, init, drop = meas
            if drop:
                if was_active:
                    reports.append((track_id, 4, list(track.x), [math.sqrt(max(track.p[i][i], 0.0)) for i in range(6)]))
                    track.active = False
                continue
            if init:
                track.active = True
                track.track_class = track_class
                _, r_x, r_y, _, p_vel, p_acc = classes[track_class]
                track.x = [zx, 0.0, 0.0, zy, 0.0, 0.0]
                track.p = [[0.0] * 6 for _ in range(6)]
                for index, value in enumerate([r_x, p_vel, p_acc, r_y, p_vel, p_acc]):
                    track.p[index][index] = value
                reports.append((track_id, 3, list(track.x), [math.sqrt(max(track.p[i][i], 0.0)) for i in range(6)]))
                continue
            if not was_active:
                continue
            _, r_x, r_y, gate, _, _ = classes[track.track_class]
            taken, d, margin = update(track, zx, zy, r_x, r_y, gate)
            innovations.append((track_id, taken, d, margin))
            reports.append((track_id, 1 if taken else 2, list(track.x), [math.sqrt(max(track.p[i][i], 0.0)) for i in range(6)]))
        frames.append({"tag": frame["tag"], "reports": reports, "innovations": innovations})

    for word in stream:
        kind = word >> 126
        if kind == 1:
            if current is not None:
                close(current)
            current = {"tag": (word >> 96) & 0xFFFF, "dt": from_bits(word & 0xFFFFFFFF), "meas": {}}
        elif kind == 2 and current is not None:
            track_id = (word >> 96) & 0x7F
            if track_id not in current["meas"]:
                current["meas"][track_id] = (from_bits(word & 0xFFFFFFFF), from_bits((word >> 32) & 0xFFFFFFFF),
                                             (word >> 104) & 0xF, bool((word >> 108) & 1), bool((word >> 109) & 1))
        elif kind == 3 and current is not None:
            close(current)
            current = None
    return frames


# CASES

class Case:
    def __init__(self, name, description, classes=None):
        self.name = name
        self.description = description
        self.classes = dict(CLASSES if classes is None else classes)
        self.stream = []
        self.tag = 0x0100
        self.unchecked = set()      # tracks whose FP32 arithmetic is meant to differ from the filter
        self.filter_frames = None   # frames held to the filter, all when None

    def frame(self, words, close=True, dt=DT):
        self.stream.append(header(self.tag, f32(dt)))
        self.stream += words
        if close:
            self.stream.append(trailer(self.tag))
        self.tag += 1


class Target:
    def __init__(self, generator):
        self.state = [generator.uniform(-200, 200), generator.uniform(-25, 25), generator.uniform(-3, 3),
                      generator.uniform(-200, 200), generator.uniform(-25, 25), generator.uniform(-3, 3)]

    def step(self, dt):
        for axis in (0, 3):
            p, v, a = self.state[axis:axis + 3]
            self.state[axis:axis + 3] = [p + v * dt + a * dt * dt / 2, v + a * dt, a]


def measured(target, track_class, generator, classes):
    _, r_x, r_y, _, _, _ = classes[track_class]
    return (f32(target.state[0] + generator.gauss(0, math.sqrt(r_x))),
            f32(target.state[3] + generator.gauss(0, math.sqrt(r_y))))


def make_workload():
    case = Case("workload", "Four back-to-back frames of all 128 tracks. The first initializes every track, "
                "the others update them from constant-acceleration targets with measurement noise, and a few "
                "clutter measurements lie far beyond the gate.")
    generator = random.Random(20261222)
    targets = [Target(generator) for _ in range(TRACKS)]
    classes = [track_id % 4 for track_id in range(TRACKS)]
    words = []
    for track_id in range(TRACKS):
        x, y = measured(targets[track_id], classes[track_id], generator, case.classes)
        words.append(measurement(track_id, x, y, classes[track_id], init=True))
    case.frame(words)
    for _ in range(3):
        for target in targets:
            target.step(DT)
        clutter = set(generator.sample(range(TRACKS), 5))
        order = list(range(TRACKS))
        generator.shuffle(order)
        words = []
        for track_id in order:
            x, y = measured(targets[track_id], classes[track_id], generator, case.classes)
            if track_id in clutter:
                x = f32(x + generator.choice([-1, 1]) * generator.uniform(40, 80))
                y = f32(y + generator.choice([-1, 1]) * generator.uniform(40, 80))
            words.append(measurement(track_id, x, y, classes[track_id]))
        case.frame(words)
    return case


def init_all(case, generator, track_ids, extra=()):
    targets = {}
    words = []
    for track_id in track_ids:
        targets[track_id] = Target(generator)
        x, y = measured(targets[track_id], track_id % 4, generator, case.classes)
        words.append(measurement(track_id, x, y, track_id % 4, init=True))
    case.frame(words + list(extra))
    return targets


CANCEL_DT = 0.04    # its dt^5/20 has an odd mantissa, so the cancellation reaches bit 0


def init_cancelling(case, generator, local_tracks, classes, cancel_bits):
    """Init words for tracks of every engine whose next predict cancels P00 down to the given bits."""
    words = []
    for local_track, track_class, bit in zip(local_tracks, classes, cancel_bits):
        case.classes[track_class] = cancelling_class(bit, CANCEL_DT)
        for engine in range(4):
            track_id = 32 * engine + local_track
            case.unchecked.add(track_id)
            words.append(measurement(track_id, f32(generator.uniform(-200, 200)), f32(generator.uniform(-200, 200)),
                                     track_class, init=True))
    return words


def updates(case, generator, targets, track_ids):
    words = []
    for track_id in track_ids:
        targets[track_id].step(DT)
        x, y = measured(targets[track_id], track_id % 4, generator, case.classes)
        words.append(measurement(track_id, x, y, track_id % 4))
    return words


def make_coasting():
    case = Case("coasting", "Every track is initialized, and in the second frame every track coasts. Local "
                "tracks 20 to 31 of each engine have classes whose predict cancels P00 down to bits 0 to 11 of "
                "the product.")
    generator = random.Random(11)
    cancelling = init_cancelling(case, generator, range(20, 32), range(4, 16), range(0, 12))
    init_all(case, generator, [k for k in range(TRACKS) if k % 32 < 20], cancelling)
    case.frame([], dt=CANCEL_DT)
    return case


def make_one_engine():
    case = Case("one_engine", "Only tracks 0 to 31, which engine 0 owns, are initialized and updated.")
    generator = random.Random(12)
    targets = init_all(case, generator, range(32))
    for _ in range(2):
        case.frame(updates(case, generator, targets, range(32)))
    return case


def make_init_drop():
    case = Case("init_drop", "Tracks are initialized, dropped, initialized again while active, and sent "
                "plain measurements and drops while inactive. Local track 24 of each engine has a class with "
                "zero R and zero initial covariance, so its P00 after two coasting frames is made only of the "
                "frame constants. Local track 25 starts at x = 2^120 and y = -2^120 and coasts.")
    # Only q feeds the covariance of class 4, so every frame constant shows in P00.
    case.classes[4] = (1.0, 0.0, 0.0, 4.0, 0.0, 0.0)
    generator = random.Random(13)
    first = list(range(0, 16)) + list(range(40, 48))
    coasting = [measurement(32 * engine + 24, f32(generator.uniform(-200, 200)), f32(generator.uniform(-200, 200)), 4,
                            init=True) for engine in range(4)]
    coasting += [measurement(32 * engine + 25, 2.0 ** 120, -2.0 ** 120, engine, init=True) for engine in range(4)]
    targets = init_all(case, generator, first, coasting)

    words = updates(case, generator, {k: targets[k] for k in first if k not in (1, 2, 3, 4, 41)},
                    [k for k in first if k not in (1, 2, 3, 4, 41)])
    words += [
        measurement(1, 0.0, 0.0, 0, drop=True),
        measurement(2, 0.0, 0.0, 0, drop=True),
        measurement(41, 0.0, 0.0, 1, drop=True),
        measurement(3, 12.5, -7.25, 2, init=True),
        measurement(4, 1.0, 2.0, 1, init=True, drop=True),
        measurement(20, -30.0, 45.0, 3, init=True),
        measurement(100, 5.0, 6.0, 0),
        measurement(101, 5.0, 6.0, 0, drop=True),
    ]
    case.frame(words)

    words = [measurement(1, 3.0, 4.0, 0), measurement(2, 8.0, 9.0, 1, init=True), measurement(20, -30.5, 45.25, 3)]
    case.frame(words)
    return case


def make_lost_trailer_duplicate():
    case = Case("lost_trailer_duplicate", "Words before the first header, duplicate measurements, a frame whose "
                "trailer is lost, a trailer with no open frame and a reserved word.")
    generator = random.Random(14)
    case.stream += [measurement(9, 1.0, 1.0, 0, init=True), trailer(0x00FF), reserved()]
    ids = list(range(0, TRACKS, 8))
    targets = init_all(case, generator, ids)

    words = updates(case, generator, targets, ids)
    words.insert(3, measurement(ids[0], 500.0, 500.0, 0))
    words += [measurement(ids[5], -400.0, 0.0, 1), measurement(ids[9], 0.0, 0.0, 1, drop=True)]
    case.frame(words, close=False)

    case.frame(updates(case, generator, targets, ids))
    case.stream += [trailer(0x0777), reserved()]
    case.frame([])
    return case


def make_gate_zero_class():
    classes = dict(CLASSES)
    classes[5] = (0.0, 0.0, 0.0, 4.0, 0.0, 0.0)
    classes[6] = (0.5, 0.25, 0.25, 0.0, 100.0, 10.0)

    # Classes that drive the divider and the multiply-add to their special
    # operands and results: 1/det(S) just below 2^-126 and below 2^-127,
    # det(S) beyond the largest float, a NaN noise word, det(S) < 0 with a
    # negative d^2, a q that makes the covariance huge, and noise words that
    # are all subnormal.
    classes[7] = (0.5, 6e18, 6e18, 4.0, 100.0, 10.0)
    classes[13] = (0.5, 8e18, 8e18, 4.0, 100.0, 10.0)
    classes[8] = (0.5, 1e19, 1e19, 4.0, 100.0, 10.0)
    classes[9] = (0.5, from_bits(0x7FC00000), 0.25, 4.0, 100.0, 10.0)
    classes[10] = (0.5, -10.0, 1.0, 4.0, 100.0, 10.0)
    classes[11] = (3e38, 0.25, 0.25, 4.0, 100.0, 10.0)
    classes[12] = (from_bits(0x00000001), from_bits(0x00400000), from_bits(0x807FFFFF), from_bits(0x00000100),
                   from_bits(0x00000002), 0.0)
    case = Case("gate_zero_class", "A class with R, q and the initial covariance all zero gives det(S) = 0, a "
                "class with a zero gate takes a measurement exactly at the prediction, and others lie beyond "
                "the gate. Local tracks 16 to 31 of each engine get measurements that differ from the "
                "prediction by 2^-k of its value for k from 1 to 23. Tracks 35 to 39 and 100 to 103 reach "
                "special operands of the divider and the multiply-add through extreme noise words and "
                "measurements. The third frame has a subnormal dt and the fourth an infinite one.", classes)
    generator = random.Random(16)

    words = [measurement(8, 10.0, 20.0, 5, init=True), measurement(9, -5.0, 7.0, 5, init=True),
             measurement(40, 100.0, 50.0, 6, init=True), measurement(41, 100.0, 50.0, 6, init=True),
             measurement(72, 0.0, 0.0, 0, init=True), measurement(104, 30.0, -30.0, 3, init=True)]
    near = [32 * engine + local for engine in range(4) for local in range(16, 32)]
    starts = {}
    for track_id in near:
        starts[track_id] = (f32(generator.uniform(50, 200)), f32(-generator.uniform(50, 200)))
        words.append(measurement(track_id, *starts[track_id], 0, init=True))
    words += [measurement(36, 10.0, 20.0, 7, init=True), measurement(37, 10.0, 20.0, 8, init=True),
              measurement(38, 10.0, 20.0, 9, init=True), measurement(39, 10.0, 20.0, 10, init=True),
              measurement(100, 10.0, 20.0, 0, init=True), measurement(101, from_bits(0x00000123), 20.0, 0, init=True),
              measurement(102, 10.0, 20.0, 11, init=True), measurement(103, 10.0, 20.0, 12, init=True),
              measurement(35, 10.0, 20.0, 13, init=True)]
    case.unchecked.update([35, 36, 37, 38, 39, 100, 101, 102, 103])
    case.frame(words)

    words = [measurement(8, 10.0, 20.0, 5), measurement(9, -6.0, 7.5, 5),
             measurement(40, 100.0, 50.0, 6), measurement(41, 100.5, 50.0, 6),
             measurement(72, 60.0, 0.0, 0), measurement(104, 30.0, 70.0, 3)]
    for track_id in near:
        x, y = starts[track_id]
        k = track_id % 32 - 16
        if k < 12:
            x = f32(x * (1 + 2.0 ** -(k + 1)))
            y = f32(y * (1 - 2.0 ** -(k + 12)))
        else:
            x = f32(x * (1 - 2.0 ** -(k + 8)))
            y = f32(y * (1 + 2.0 ** -(k + 8)))
        words.append(measurement(track_id, x, y, 0))
    words += [measurement(36, 10.5, 20.5, 7), measurement(37, 10.5, 20.5, 8),
              measurement(38, 10.5, 20.5, 9), measurement(39, 11.0, 20.0, 10),
              measurement(100, 1e30, 20.0, 0), measurement(101, from_bits(0x7FC00000), 20.0, 0),
              measurement(102, 10.5, 20.5, 11), measurement(103, 10.0, 20.0, 12),
              measurement(35, 10.5, 20.5, 13)]
    case.frame(words)

    # Frames that the filter does not judge
    case.filter_frames = 2
    case.frame([measurement(72, 61.0, 1.0, 0), measurement(16, 0.0, 0.0, 0)], dt=from_bits(0x00000010))
    case.frame([measurement(104, 31.0, 69.0, 3), measurement(17, 0.0, 0.0, 0)], dt=float("inf"))
    return case


def make_divider_single():
    case = Case("divider_single", "Exactly one track has a measurement in each frame, so the divider sees "
                "single requests. Local tracks 10 to 19 of each engine coast, with classes whose predict cancels "
                "P00 down to bits 12 to 21 of the product, and use no divider.")
    generator = random.Random(15)
    cancelling = init_cancelling(case, generator, range(10, 20), [0] + list(range(2, 11)), range(12, 22))
    targets = init_all(case, generator, [5], cancelling)
    case.frame(updates(case, generator, targets, [5]), dt=CANCEL_DT)
    return case


MAKERS = [make_workload, make_coasting, make_one_engine, make_init_drop, make_lost_trailer_duplicate,
          make_gate_zero_class, make_divider_single]


# EXPECTED OUTPUTS AND THE FILTER CHECK

def run_model(folder, estimate):
    command = [str(MODEL)] + (["--cycles"] if estimate else []) + [
        str(folder / "stream.hex"), str(folder / "noise.hex"), str(folder / "reports.hex"),
        str(folder / "innovations.hex"), str(folder / "summary.hex")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("model failed on %s: %s" % (folder.name, result.stderr.strip()))
    return result.stdout


def compare(case, folder):
    """Hold the model's reports and innovations to the double-precision filter. Returns the worst errors."""
    frames = reference(case.stream, case.classes, case.unchecked)[:case.filter_frames]
    tags = {frame["tag"] for frame in frames}
    reports = [line for line in (folder / "reports.hex").read_text().split()
               if int(line, 16) >> 240 in tags and (int(line, 16) >> 224) & 0x7F not in case.unchecked]
    innovations = [line for line in (folder / "innovations.hex").read_text().split()
                   if (int(line, 16) >> 40) & 0xFF in {tag & 0xFF for tag in tags}
                   and (int(line, 16) >> 32) & 0x7F not in case.unchecked]
    expected_reports = [(index, report) for index, frame in enumerate(frames) for report in frame["reports"]]
    expected_innovations = [(index, item) for index, frame in enumerate(frames) for item in frame["innovations"]]
    if len(reports) != len(expected_reports) or len(innovations) != len(expected_innovations):
        raise SystemExit("%s: model gives %d reports and %d innovations, the filter %d and %d"
                         % (case.name, len(reports), len(innovations), len(expected_reports),
                            len(expected_innovations)))

    worst_state = 0.0
    worst_d = 0.0
    for line, (frame_index, (track_id, outcome, state, sigma)) in zip(reports, expected_reports):
        value = int(line, 16)
        words = [(value >> (32 * k)) & 0xFFFFFFFF for k in range(8)]
        got_id = words[7] & 0x7F
        got_outcome = (words[7] >> 8) & 7
        got_tag = words[7] >> 16
        if (got_id, got_outcome, got_tag) != (track_id, outcome, frames[frame_index]["tag"]):
            raise SystemExit("%s: report %s does not match track %d outcome %d" % (case.name, line, track_id, outcome))
        for k in range(6):
            got = from_bits(words[k])
            error = abs(got - state[k]) / max(abs(state[k]), sigma[k], 1e-3)
            worst_state = max(worst_state, error)
    for line, (frame_index, (track_id, taken, d, margin)) in zip(innovations, expected_innovations):
        value = int(line, 16)
        got_d = from_bits(value & 0xFFFFFFFF)
        got_id = (value >> 32) & 0x7F
        got_taken = (value >> 39) & 1
        if got_id != track_id or got_taken != int(taken):
            raise SystemExit("%s: innovation %s does not match track %d taken %d" % (case.name, line, track_id, taken))
        if margin < 1e-3 and d != 0.0 and not math.isnan(d):
            raise SystemExit("%s: track %d lies within 0.1%% of its gate, so the case is not robust" % (case.name, track_id))
        if math.isnan(d) != math.isnan(got_d):
            raise SystemExit("%s: innovation of track %d is %r, the filter gives %r" % (case.name, track_id, got_d, d))
        if not math.isnan(d):
            worst_d = max(worst_d, abs(got_d - d) / max(abs(d), 1e-3))
    if worst_state > TOLERANCE or worst_d > TOLERANCE:
        raise SystemExit("%s: model differs from the double-precision filter (state %.3g, d %.3g, limit %g)"
                         % (case.name, worst_state, worst_d, TOLERANCE))
    return worst_state, worst_d


def write_case(case, check_only):
    folder = CASES / case.name
    if check_only:
        folder = ROOT / "build" / "model" / "cases" / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stream.hex").write_text("".join("%032x\n" % word for word in case.stream))
    (folder / "noise.hex").write_text("".join("%08x\n" % word for word in noise_table(case.classes)))
    if not check_only:
        (folder / "README.rst").write_text(
            "%s\n%s\n\n%s\n\nEvery file in this folder is made by ``tests/cases/gen_cases.py``. "
            "The expected reports and innovations come from the reference model.\n"
            % (case.name, "=" * len(case.name), case.description))
    return folder


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected outputs.")
    parser.add_argument("--check", action="store_true",
                        help="build the cases under build/model and compare them with the committed ones")
    parser.add_argument("--cycles", action="store_true", help="print the model's cycle estimate per frame")
    arguments = parser.parse_args()

    build = subprocess.run(["make", "-s", "-C", str(ROOT / "model")], capture_output=True, text=True)
    if build.returncode != 0 or not MODEL.exists():
        raise SystemExit("cannot build the model: %s" % build.stderr.strip())

    failures = 0
    for maker in MAKERS:
        case = maker()
        folder = write_case(case, arguments.check)
        estimate = run_model(folder, arguments.cycles)
        worst_state, worst_d = compare(case, folder)
        summary = [int(line, 16) for line in (folder / "summary.hex").read_text().split()]
        print("%-24s words %4d reports %4d innovations %4d ERR_COUNT %08x FRAME_COUNT %d "
              "state error %.2e d error %.2e" % (case.name, summary[0], summary[1], summary[2], summary[3],
                                                 summary[4], worst_state, worst_d))
        if arguments.cycles:
            print(estimate, end="")
        if arguments.check:
            for name in ("stream.hex", "noise.hex", "reports.hex", "innovations.hex", "summary.hex"):
                committed = CASES / case.name / name
                if not committed.exists() or committed.read_text() != (folder / name).read_text():
                    print("%s/%s differs from the generated file" % (case.name, name))
                    failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
