"""Join the per-corner clock arrivals into the insertion-delay table and judge skew and insertion."""
import argparse
import os
import sys

SKEW_LIMIT = 0.6         # ns, the specification's flat skew over every flop and SRAM clock pin
INSERTION_LIMIT = 5.1    # ns, the specification's insertion delay from the block's clock port


def read_corner(path):
    figures = {"port": {}, "sram": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("port", "sram") and len(words) == 3:
                figures[words[0]][words[1]] = float(words[2])
            elif words[0] in ("late", "early") and len(words) == 5:
                figures[words[0]] = (float(words[1]), words[2], float(words[3]), words[4])
            elif words[0] in ("corner", "sinks") and len(words) == 2:
                figures[words[0]] = words[1]
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    for key in ("corner", "late", "early"):
        if key not in figures:
            raise ValueError(f"{path}: no {key} line")
    if len(figures["port"]) != 4 or not figures["sram"]:
        raise ValueError(f"{path}: {len(figures['port'])} engine ports and {len(figures['sram'])} SRAM pins")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corners", nargs="+", help="arrival files of the timing sessions, one a corner")
    parser.add_argument("--table", required=True, help="table to write (reStructuredText)")
    args = parser.parse_args()

    try:
        corners = [read_corner(path) for path in args.corners]
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL: no insertion table")
        return 1
    names = [corner["corner"] for corner in corners]
    pins = list(corners[0]["port"]) + sorted(corners[0]["sram"])
    for corner in corners[1:]:
        if set(corner["port"]) | set(corner["sram"]) != set(pins):
            print(f"corner {corner['corner']} names other pins than corner {names[0]}")
            print("FAIL: no insertion table")
            return 1

    # TABLE
    rows = []
    for pin in pins:
        kind = "engine clock port" if pin in corners[0]["port"] else "SRAM clock pin"
        values = [corner["port"].get(pin, corner["sram"].get(pin)) for corner in corners]
        rows.append([pin, kind] + [f"{value:.3f}" for value in values])
    headings = ["pin", "kind"] + [f"{name} (ns)" for name in names]
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written {args.table}")

    # LIMITS
    failures = 0
    print(f"{'corner':<8} {'sinks':>6} {'insertion':>10} {'late skew':>10} {'early skew':>11}")
    for corner in corners:
        late_low, _, late_high, latest = corner["late"]
        early_low, _, early_high, _ = corner["early"]
        late_skew = late_high - late_low
        early_skew = early_high - early_low
        print(f"{corner['corner']:<8} {corner.get('sinks', '?'):>6} {late_high:>10.3f} {late_skew:>10.3f} {early_skew:>11.3f}")
        if late_high > INSERTION_LIMIT:
            print(f"  insertion {late_high:.3f} ns at {latest} is over {INSERTION_LIMIT} ns")
            failures += 1
        if max(late_skew, early_skew) > SKEW_LIMIT:
            print(f"  skew {max(late_skew, early_skew):.3f} ns is over {SKEW_LIMIT} ns")
            failures += 1
    if failures:
        print(f"FAIL: {failures} of {2 * len(corners)} clock figures over the limit")
        return 1
    print(f"PASS: skew within {SKEW_LIMIT} ns and insertion within {INSERTION_LIMIT} ns at {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
