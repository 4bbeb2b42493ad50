"""Write a grade's design file: the 115 MHz one with the grade's core period and functional constraints."""
import argparse
import json
import re
import sys


def core_period(sdc):
    with open(sdc) as handle:
        found = re.findall(r"^set (?:core_)?period ([0-9]+\.[0-9]+)\s*$", handle.read(), re.M)
    if len(found) != 1:
        raise ValueError(f"{sdc}: {len(found)} core period settings, not 1")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the 115 MHz design file")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        period = core_period(args.sdc)
        with open(args.design) as handle:
            design = json.load(handle)
        clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
        if len(clocks) != 1:
            raise ValueError(f"{args.design}: {len(clocks)} clocks on port {args.clock}, not 1")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
        design["flow"]["sdc"] = [args.sdc]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: no grade design: {error}")
        return 1
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.out}: {args.clock} at {period} ns, constraints {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
