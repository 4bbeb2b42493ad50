#!/usr/bin/env python3
"""Accuracy of the reported states and d over long tracks: the reference model, which
computes as the engines do, and the textbook filter evaluated in FP32, each against the
textbook filter in double precision, over the first N frames of 128 tracks."""
import argparse
import math
import random
import struct
import sys
import types
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as cases  # noqa: E402


def f32(value):
    try:
        return struct.unpack("<f", struct.pack("<f", value))[0]
    except OverflowError:
        return math.copysign(math.inf, value)


class F32(float):
    """A float rounded to FP32 after every operation."""
    def __new__(cls, value):
        return float.__new__(cls, f32(float(value)))


for _name in ("add", "sub", "mul", "truediv", "pow"):
    def _forward(self, other, _op=getattr(float, f"__{_name}__")):
        return F32(_op(float(self), float(other)))

    def _reflected(self, other, _op=getattr(float, f"__r{_name}__")):
        return F32(_op(float(self), float(other)))
    setattr(F32, f"__{_name}__", _forward)
    setattr(F32, f"__r{_name}__", _reflected)
F32.__neg__ = lambda self: F32(-float(self))


def fp32_filter():
    """Patch the generator's textbook filter so that every operation rounds to FP32."""
    predict, update = cases.predict, cases.update

    def lift(track):
        track.x = [F32(v) for v in track.x]
        track.p = [[F32(v) for v in row] for row in track.p]

    def predict32(track, q, dt):
        lift(track)
        predict(track, F32(q), F32(dt))

    def update32(track, zx, zy, r_x, r_y, gate):
        lift(track)
        return update(track, F32(zx), F32(zy), F32(r_x), F32(r_y), gate)

    shim = types.SimpleNamespace(**{name: getattr(math, name) for name in dir(math) if not name.startswith("_")})
    shim.sqrt = lambda value: F32(math.sqrt(value))
    return predict32, update32, shim


def worst(case, folder, frames):
    cases.TOLERANCE = math.inf
    case.filter_frames = frames
    return cases.compare(case, folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, nargs="+", default=[4, 10, 50, 150])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--out", default=str(cases.ROOT / "build" / "model" / "accuracy"))
    arguments = parser.parse_args()
    longest = max(arguments.frames)
    rows = []
    for seed in arguments.seeds:
        case = cases.Case("accuracy", "long tracks")
        generator = random.Random(seed)
        track_ids = list(range(cases.TRACKS))
        targets = cases.init_all(case, generator, track_ids)
        for _ in range(longest - 1):
            case.frame(cases.updates(case, generator, targets, track_ids))
        folder = Path(arguments.out) / f"seed{seed}"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stream.hex").write_text("".join("%032x\n" % word for word in case.stream))
        (folder / "noise.hex").write_text("".join("%08x\n" % word for word in cases.noise_table(case.classes)))
        cases.run_model(folder, False)
        model = {frames: worst(case, folder, frames) for frames in arguments.frames}
        # The same comparison with the FP32 textbook filter in place of the model's outputs.
        saved = cases.predict, cases.update, cases.math
        cases.predict, cases.update, cases.math = fp32_filter()
        reference32 = cases.reference(case.stream, case.classes)
        cases.predict, cases.update, cases.math = saved
        reports, innovations = [], []
        for frame in reference32:
            for track_id, outcome, state, _ in frame["reports"]:
                words = [cases.bits(f32(v)) for v in state] + [0, (frame["tag"] << 16) | (outcome << 8) | track_id]
                reports.append("".join("%08x" % word for word in reversed(words)))
            for track_id, taken, d, _ in frame["innovations"]:
                innovations.append("%012x" % (((frame["tag"] & 0xFF) << 40) | (int(taken) << 39) | (track_id << 32)
                                              | cases.bits(f32(d))))
        textbook = folder / "fp32"
        textbook.mkdir(exist_ok=True)
        (textbook / "reports.hex").write_text("\n".join(reports) + "\n")
        (textbook / "innovations.hex").write_text("\n".join(innovations) + "\n")
        fp32 = {frames: worst(case, textbook, frames) for frames in arguments.frames}
        for frames in arguments.frames:
            rows.append((seed, frames) + model[frames] + fp32[frames])
    print("seed frames model_state model_d fp32_state fp32_d")
    for row in rows:
        print("%4d %6d %11.2e %7.2e %10.2e %6.2e" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
