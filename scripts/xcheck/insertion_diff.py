"""Clock arrivals and flat timing of the ECO'd top against the released top, at
every engine clock port and SRAM clock pin, from the flat timing sessions of both,
and every register clock pin of both levels that moved, grouped by its clock net."""
import argparse
import os
import sys

from insertion_table import read_corner

GENERATOR = "scripts/xcheck/insertion_diff.py (make final-checks-eco)"
MOVE_LIMIT = 0.001      # ns: a pin that moves more than this needs a reason from the patch


ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
EXPECTED = {
    "timing": ["top flops mean arrival"] + [f"{engine} offset" for engine in ENGINES]
    + ["flat setup, functional", "flat hold, functional"],
    "shift": ["flat setup, scan shift", "flat hold, scan shift"],
}


def read_timing(path, name):
    """Offsets and flat slacks of one corner, keyed by their text. Each one that the
    comparison names must be found with a number, or the file is not read."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[1] == "top" and words[2] == "flops" and words[3] == "mean":
                figures["top flops mean arrival"] = float(words[4]) if len(words) == 5 else None
            elif len(words) >= 4 and words[2] == "flops" and words[3] == "mean" and "offset" in words:
                figures[f"{words[1]} offset"] = float(words[6]) if len(words) == 7 and words[5] == "offset" else None
            elif len(words) >= 3 and words[1] in ("setup", "hold") and words[2] == "all":
                figures[f"flat {words[1]}, functional"] = float(words[3]) if len(words) == 4 else None
            elif len(words) >= 4 and words[1] == "shift" and words[2] in ("setup", "hold") and words[3] == "all":
                figures[f"flat {words[2]}, scan shift"] = float(words[4]) if len(words) == 5 else None
    for key in EXPECTED[name]:
        if figures.get(key) is None:
            raise ValueError(f"{path}: no {key} figure")
    return {key: figures[key] for key in EXPECTED[name]}


def corner_figures(folder, corner):
    arrivals = read_corner(os.path.join(folder, f"{corner}.txt"))
    figures = {}
    for pin, value in arrivals["port"].items():
        figures[(pin, "engine clock port")] = value
    for pin, value in arrivals["sram"].items():
        figures[(pin, "SRAM clock pin")] = value
    late_low, _, late_high, _ = arrivals["late"]
    early_low, _, early_high, _ = arrivals["early"]
    figures[("clk", "flat skew")] = max(late_high - late_low, early_high - early_low)
    figures[("clk", "insertion")] = late_high
    figures[("pclk", "mean arrival")] = arrivals["pclk"]["mean"]
    figures[("pclk", "insertion")] = arrivals["pclk"]["late"][2]
    for name in ("timing", "shift"):
        path = os.path.join(folder, f"{corner}_{name}.txt")
        for key, value in read_timing(path, name).items():
            figures[(key, "flat timing")] = value
    return figures


def read_sinks(path):
    """Late and early arrival and clock net of every sink, keyed by pin."""
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path} line {number}: not a sink line")
            sinks[words[0]] = (float(words[1]), float(words[2]), words[3])
    if not sinks:
        raise ValueError(f"{path}: no sinks")
    return sinks


def sink_moves(start_folder, eco_folder, corner):
    """Pins whose late or early arrival moved by more than the limit, by clock net."""
    start = read_sinks(os.path.join(start_folder, f"{corner}_sinks.txt"))
    eco = read_sinks(os.path.join(eco_folder, f"{corner}_sinks.txt"))
    if set(start) != set(eco):
        raise ValueError(f"{corner}: the two runs have other sinks")
    nets = {}
    for pin, (late, early, net) in start.items():
        move = max(abs(eco[pin][0] - late), abs(eco[pin][1] - early))
        if move > MOVE_LIMIT:
            count, worst, worst_pin = nets.get(net, (0, 0.0, ""))
            nets[net] = (count + 1, max(worst, move), pin if move > worst else worst_pin)
    return len(start), nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="insertion folder of the released top's checks")
    parser.add_argument("--eco", required=True, help="insertion folder of the ECO'd top's checks")
    parser.add_argument("--release", required=True, help="release of the started top, which heads its column")
    parser.add_argument("--table", required=True, help="page to write (reStructuredText)")
    arguments = parser.parse_args()
    if not arguments.release.strip() or any(character.isspace() for character in arguments.release):
        print(f"FAIL: no release name in --release '{arguments.release}'")
        return 1

    rows = []
    moved = []
    try:
        for corner in ("slow", "fast"):
            start = corner_figures(arguments.start, corner)
            eco = corner_figures(arguments.eco, corner)
            if set(start) != set(eco):
                raise ValueError(f"{corner}: the two runs name other pins or figures")
            if not any(kind == "flat timing" for _, kind in start):
                raise ValueError(f"{corner}: no flat timing figures")
            for key in start:
                difference = eco[key] - start[key]
                rows.append([key[0], key[1], corner, f"{start[key]:.3f}", f"{eco[key]:.3f}", f"{difference * 1000:+.0f}"])
                if key[1] in ("engine clock port", "SRAM clock pin") and abs(difference) > MOVE_LIMIT:
                    moved.append(f"{corner} {key[0]} {difference * 1000:+.1f} ps")
        sink_rows = []
        sink_counts = {}
        for corner in ("slow", "fast"):
            total, nets = sink_moves(arguments.start, arguments.eco, corner)
            sink_counts[corner] = (total, sum(count for count, _, _ in nets.values()),
                                   max((worst for _, worst, _ in nets.values()), default=0.0))
            for net, (count, worst, pin) in sorted(nets.items(), key=lambda item: -item[1][1]):
                sink_rows.append([net, corner, str(count), f"{worst * 1000:.1f}", pin])
    except (OSError, ValueError, KeyError) as error:
        print(error)
        print("FAIL: no insertion comparison")
        return 1

    headings = ["pin or figure", "kind", "corner", f"{arguments.release} (ns)", "ECO (ns)", "difference (ps)"]
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    page = [
        f".. Generated by {GENERATOR} from the flat timing sessions of release {arguments.release}'s top and the ECO'd top.",
        "",
        "Clock arrivals after the ECO",
        "============================",
        "",
        "Flat arrivals from the ``clk`` port, with extracted parasitics of both levels, at each engine clock port and"
        f" SRAM clock pin of release {arguments.release}'s top and of the ECO'd top, with the flat skew, insertion delay,"
        " engine-to-top offsets and worst flat slacks.",
        f"Pins that moved by more than {MOVE_LIMIT * 1000:.0f} ps: {', '.join(moved) if moved else 'none'}.",
        "",
    ] + lines
    summary = "; ".join(f"{corner} {moved} of {total}, at most {worst * 1000:.1f} ps"
                        for corner, (total, moved, worst) in sink_counts.items())
    page += [
        "",
        "Register clock pins",
        "-------------------",
        "",
        f"Clock pins of flops and SRAMs, in both levels, whose late or early arrival moved by more than {MOVE_LIMIT * 1000:.0f} ps: {summary}.",
        "",
    ]
    if sink_rows:
        headings = ["clock net", "corner", "pins moved", "largest move (ps)", "pin of the largest move"]
        widths = [max(len(row[column]) for row in sink_rows + [headings]) for column in range(len(headings))]
        rule = "  ".join("=" * width for width in widths)
        table = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
        table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in sink_rows]
        table.append(rule)
        page += table
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(page) + "\n")
    print("\n".join(lines))
    print(f"written {arguments.table}")
    print(f"pins moved by more than {MOVE_LIMIT * 1000:.0f} ps: {len(moved)}")
    for line in moved:
        print(f"  {line}")
    print(f"register clock pins moved by more than {MOVE_LIMIT * 1000:.0f} ps: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
