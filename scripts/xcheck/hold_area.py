"""Area of the cells that hold repair inserted, and of every other delay cell but the
spares, as a share of the standard-cell area of each level."""
import argparse
import os
import re
import sys

HOLD_LIMIT = 0.08                 # the specification's limit on hold buffers, per level
HOLD_NAME = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate")
SPARE_NAME = re.compile(r"spare_\d+_")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:])
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return macros


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no COMPONENTS section")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: component not understood: {statement.strip()[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(match.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, the section declares {match.group(1)}")
    return design.group(1) if design else os.path.basename(path), components


def judge(path, macros):
    design, components = read_components(path)
    missing = sorted({master for _, master in components if master not in macros or not macros[master]["size"]})
    if missing:
        raise ValueError(f"{path}: no LEF size for {', '.join(missing[:5])}")
    standard = 0.0
    hold_area = 0.0
    delay_area = 0.0
    hold_count = 0
    delay_count = 0
    spare_area = 0.0
    spare_count = 0
    masters = {}
    for name, master in components:
        if macros[master]["class"] != "CORE":
            continue
        width, height = macros[master]["size"]
        area = width * height
        standard += area
        if SPARE_NAME.match(name):
            spare_area += area
            spare_count += 1
        elif HOLD_NAME.match(name):
            hold_area += area
            hold_count += 1
            masters[master] = masters.get(master, 0) + 1
        elif DELAY_CELL.match(master):
            delay_area += area
            delay_count += 1
            masters[master] = masters.get(master, 0) + 1
    if standard <= 0.0:
        raise ValueError(f"{path}: no standard cells")
    share = (hold_area + delay_area) / standard
    print(f"{design}: {path}")
    print(f"  standard cells      {standard:12.1f} um2")
    print(f"  hold repair cells   {hold_area:12.1f} um2 in {hold_count} cells")
    print(f"  other delay cells   {delay_area:12.1f} um2 in {delay_count} cells")
    print(f"  spare cells         {spare_area:12.1f} um2 in {spare_count} cells, not counted")
    print(f"  share               {100 * share:11.2f} %  (limit {100 * HOLD_LIMIT:.0f} %)")
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:6]:
        print(f"    {master:<24} {count}")
    return design, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="placed or routed DEF of each level")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and hardened-block LEF")
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lef)
        results = [judge(path, macros) for path in args.layouts]
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL: hold area not measured")
        return 1
    over = [f"{design} {100 * share:.2f} %" for design, share in results if share >= HOLD_LIMIT]
    if over:
        print(f"FAIL: hold cells at or over {100 * HOLD_LIMIT:.0f} % of the standard-cell area in {', '.join(over)}")
        return 1
    summary = ", ".join(f"{design} {100 * share:.2f} %" for design, share in results)
    print(f"PASS: hold cells under {100 * HOLD_LIMIT:.0f} % of the standard-cell area ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
