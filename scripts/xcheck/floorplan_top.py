"""Outline of the placed top: the die's aspect ratio, and every engine footprint against the engine's own layout."""
import argparse
import re
import sys

ASPECT = 1.5              # the specification's outline: a rectangle near 3:2
ASPECT_TOLERANCE = 0.05   # share of the ratio taken as near
ENGINE_MASTER = "ktp_engine"
ENGINE_COUNT = 4


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)) if placed else None
        components[words[1].replace("\\", "")] = (words[2], location)
    return die, components


def read_size(paths, master):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^MACRO\s+{master}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise ValueError(f"no LEF size for {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed or routed DEF of ktp_top")
    parser.add_argument("--engine", required=True, help="placed or routed DEF of ktp_engine")
    parser.add_argument("--lef", action="append", required=True, help="the engine abstract that the top was built with")
    args = parser.parse_args()

    failures = []
    try:
        die, components = read_layout(args.top)
        engine_die, _ = read_layout(args.engine)
        abstract = read_size(args.lef, ENGINE_MASTER)
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL: top floorplan not measured")
        return 1

    # ASPECT RATIO
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    print(f"die {width:.2f} x {height:.2f} um, aspect ratio {ratio:.3f} (near 3:2 taken as {low:.3f} to {high:.3f})")
    if not low <= ratio <= high:
        failures.append(f"aspect ratio {ratio:.3f}")

    # ENGINE FOOTPRINTS
    # The engines are placed from the abstract, and utilization is judged on the
    # engine's own layout, so the two outlines must be the same rectangle.
    engine_size = (engine_die[2] - engine_die[0], engine_die[3] - engine_die[1])
    print(f"engine layout {engine_size[0]:.2f} x {engine_size[1]:.2f} um, abstract {abstract[0]:.2f} x {abstract[1]:.2f} um")
    if max(abs(engine_size[0] - abstract[0]), abs(engine_size[1] - abstract[1])) > 0.005:
        failures.append("engine abstract differs from the engine layout")
    engines = sorted(name for name, (master, _) in components.items() if master == ENGINE_MASTER)
    print(f"{len(engines)} engines: {', '.join(engines)}")
    if len(engines) != ENGINE_COUNT:
        failures.append(f"{len(engines)} engines placed")
    for name in engines:
        location = components[name][1]
        if location is None:
            failures.append(f"{name} unplaced")
            continue
        x, y, orientation = location
        turned = orientation in ("E", "W", "FE", "FW")
        size = (abstract[1], abstract[0]) if turned else abstract
        box = (x, y, x + size[0], y + size[1])
        inside = box[0] >= die[0] - 0.005 and box[1] >= die[1] - 0.005 and box[2] <= die[2] + 0.005 and box[3] <= die[3] + 0.005
        print(f"  {name:<10} {orientation:<3} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
        if turned:
            failures.append(f"{name} turned by 90 degrees")
        if not inside:
            failures.append(f"{name} leaves the die")

    if failures:
        print(f"FAIL: {', '.join(failures)}")
        return 1
    print("PASS: outline near 3:2 and every engine footprint matches the engine layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
