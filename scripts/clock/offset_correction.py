"""The engine-to-top offset that flat timing of the trial pass reads beyond the clock step's estimate, by half and corner."""
import argparse
import re
import sys


def read_estimate(path):
    estimate = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise ValueError(f"{path}: cannot read {line.strip()!r}")
            corner, side, engine, offset = words
            estimate[(corner, engine)] = (side, float(offset))
    return estimate


def read_flat(path, corner):
    flat = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"{corner} (u_engine\d+) flops mean \S+ offset (\S+)$", line.strip())
            if match:
                flat[match.group(1)] = float(match.group(2))
    if len(flat) != 4:
        raise ValueError(f"{path}: {len(flat)} engine offsets at {corner}, not 4")
    return flat


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="the trial clock step's offsets by corner, half and engine")
    parser.add_argument("--flat", action="append", required=True, help="CORNER=FILE, the trial's flat timing figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        estimate = read_estimate(args.estimate)
        correction = {}
        lines = []
        for entry in args.flat:
            corner, path = entry.split("=", 1)
            flat = read_flat(path, corner)
            sides = {}
            for engine, offset in sorted(flat.items()):
                if (corner, engine) not in estimate:
                    raise ValueError(f"{args.estimate}: no estimate for {engine} at {corner}")
                side, predicted = estimate[(corner, engine)]
                sides.setdefault(side, []).append(offset - predicted)
                lines.append(f"# {corner} {engine} ({side}): estimate {predicted:+.4f}, flat {offset:+.4f}")
            if sorted(sides) != ["east", "west"]:
                raise ValueError(f"halves {sorted(sides)} at {corner}")
            correction[corner] = {side: sum(values) / len(values) for side, values in sides.items()}
    except (OSError, ValueError) as error:
        print(f"FAIL: no offset correction: {error}")
        return 1
    body = " ".join(f"{corner} {{west {values['west']:.4f} east {values['east']:.4f}}}"
                    for corner, values in sorted(correction.items(), reverse=True))
    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/clock/offset_correction.py from the clock step's trial pass.\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"set offset_correction {{{body}}}\n")
    print(f"offset correction: {body}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
