"""Spare cells of one level in its final layout and netlist, against the specification and against the placed layout."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError, read_liberty, read_verilog  # noqa: E402
from scan_shift import clock_root, scan_data_pin  # noqa: E402

SPARE = re.compile(r"spare_(\d+)_(\w+)$")
LEVELS = {"ktp_engine": "engine", "ktp_top": "top"}   # DEF design to the row of the specification's table
APB_REGION = "apb_foot"                             # the top's DEF region of the APB slave
SCAN_ENABLE = "scan_en"
TOLERANCE = 0.005                                    # um
SHOWN = 3                                            # names shown in a failing line


class SpareError(Exception):
    pass


class Failures:
    def __init__(self):
        self.items = []
        self.count = 0

    def check(self, passed, text):
        self.count += 1
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.items.append(text)


def shown(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# SPECIFICATION
def spec_section(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^Spare cells\n-+\n(.*?)(?=^[^\n]+\n[-=~^]{3,}\n|\Z)", text, re.S | re.M)
    if not match:
        raise SpareError(f"{path}: no section Spare cells")
    return match.group(1)


def list_tables(section):
    """The rows of every list-table of a section, each row a list of cell texts."""
    tables = []
    rows = None
    for line in section.split("\n"):
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
            continue
        if rows is None:
            continue
        start = re.match(r"\s+\* - ?(.*)$", line)
        cell = re.match(r"\s+- ?(.*)$", line)
        if start:
            rows.append([start.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and not line.startswith(" "):
            rows = None
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return tables


def plain(text):
    return text.replace("``", "").strip()


def read_spec(path, level):
    section = spec_section(path)
    tables = list_tables(section)
    mix_table = [rows for rows in tables if rows and [plain(cell) for cell in rows[0]][:2] == ["cell", "in a group"]]
    level_table = [rows for rows in tables if rows and [plain(cell) for cell in rows[0]][:1] == ["level"]]
    if len(mix_table) != 1 or len(level_table) != 1:
        raise SpareError(f"{path}: section Spare cells has {len(mix_table)} tables of the mix and {len(level_table)} of the levels, not one each")

    mix = {}
    for row in mix_table[0][1:]:
        master = re.fullmatch(r"``(\w+)``", row[0]) if row else None
        count = row[1] if len(row) > 1 else ""
        if not master or not re.fullmatch(r"\d+", count):
            raise SpareError(f"{path}: row of the mix not understood: {' | '.join(row)}")
        mix[master.group(1)] = int(count)
    if not mix:
        raise SpareError(f"{path}: the table of the mix has no rows")

    header = [plain(cell) for cell in level_table[0][0]]
    columns = {}
    for name in ("level", "groups", "on clk", "on pclk"):
        if name not in header:
            raise SpareError(f"{path}: the table of the levels has no column {name!r}")
        columns[name] = header.index(name)
    rows = [row for row in level_table[0][1:] if row and plain(row[0]) == level]
    if len(rows) != 1:
        raise SpareError(f"{path}: the table of the levels has {len(rows)} rows for {level}")
    row = rows[0]
    values = {}
    for name in ("groups", "on clk", "on pclk"):
        cell = plain(row[columns[name]]) if len(row) > columns[name] else ""
        number = re.match(r"(\d+)\b", cell)
        if not number:
            raise SpareError(f"{path}: {level} row, column {name!r} not understood: {cell!r}")
        values[name] = int(number.group(1))
    if values["on clk"] + values["on pclk"] != values["groups"]:
        raise SpareError(f"{path}: {level} row: {values['on clk']} on clk and {values['on pclk']} on pclk "
                         f"do not make {values['groups']} groups")
    pclk_cell = plain(row[columns["on pclk"]])

    flat = " ".join(section.split())
    bound = re.search(r"no cell is more than ([\d.]+) um \(Manhattan\) from the nearest group", flat)
    if not bound:
        raise SpareError(f"{path}: section Spare cells gives no distance bound "
                         "('no cell is more than N um (Manhattan) from the nearest group')")
    shape = re.search(r"A group is (\d+) cells in two adjacent rows, ([\d.]+) um and ([\d.]+) um long", flat)
    if not shape:
        raise SpareError(f"{path}: section Spare cells gives no group shape "
                         "('A group is N cells in two adjacent rows, A um and B um long')")
    if int(shape.group(1)) != sum(mix.values()):
        raise SpareError(f"{path}: a group of {shape.group(1)} cells, but the mix adds up to {sum(mix.values())}")
    return {
        "mix": mix,
        "groups": values["groups"],
        "clocks": {"clk": values["on clk"], "pclk": values["on pclk"]},
        "pclk_in_apb_region": "APB region" in pclk_cell,
        "bound": float(bound.group(1)),
        "lines": sorted([float(shape.group(2)), float(shape.group(3))]),
    }


# LAYOUT
def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not design or not units:
        raise SpareError(f"{path}: no DESIGN or UNITS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SpareError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SpareError(f"{path}: component not understood: {statement.strip()[:80]}")
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = (int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)) if placed else None
        components[words[1].replace("\\", "")] = (words[2], location)
    if len(components) != int(section.group(1)):
        raise SpareError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    regions = {}
    block = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    for statement in (block.group(1).split(";") if block else []):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        regions[name.group(1)] = [tuple(int(value) / scale for value in box) for box in boxes]
    return design.group(1), components, regions


def read_lef(paths):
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
    if not macros:
        raise SpareError(f"no macros read from {', '.join(paths)}")
    return macros


def box_of(master, location, macros):
    x, y, orientation = location
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def inside(box, areas):
    return any(box[0] >= area[0] - TOLERANCE and box[1] >= area[1] - TOLERANCE and
               box[2] <= area[2] + TOLERANCE and box[3] <= area[3] + TOLERANCE for area in areas)


# NETLIST
def tie_value(cell):
    """The constant of a tie cell, or None for any other cell."""
    if cell is None or cell.inputs() or cell.state or len(cell.outputs()) != 1:
        return None
    value = cell.functions.get(cell.outputs()[0], "").strip()
    return value if value in ("0", "1") else None


def tie_of(design, instance, pin):
    """The tie instance and its constant that drive a pin, or a text saying what does instead."""
    pins = design.instances[instance][1]
    if pin not in pins:
        return None, "open"
    net = design.find(pins[pin])
    if net in ("0", "1", "x"):
        return None, f"constant {net}"
    drivers = design.driver.get(net, [])
    if len(drivers) != 1:
        return None, f"{len(drivers)} drivers on {net}"
    source, _ = drivers[0]
    if source == "PORT":
        return None, f"port {drivers[0][1]}"
    value = tie_value(design.cells.get(design.instances[source][0]))
    if value is None:
        return None, f"{source} ({design.instances[source][0]})"
    return source, value


def port_root(design, net):
    """The input port that drives a net through buffers, delay cells and inverters,
    and whether the path inverts; or a text saying what drives it instead."""
    inverts = False
    for _ in range(256):
        net = design.find(net)
        if net in ("0", "1", "x"):
            return f"constant {net}", inverts
        drivers = design.driver.get(net, [])
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}", inverts
        source, pin = drivers[0]
        if source == "PORT":
            return pin, inverts
        master = design.instances[source][0]
        cell = design.cells.get(master)
        follower = cell.follower() if cell else None
        if not follower:
            return f"{source} ({master})", inverts
        inverts ^= follower[2]
        net = design.instances[source][1].get(follower[0], "x")
    return "a path without end", inverts


def chain_loads(design, net, output_ports):
    """Every load of a net past buffers, delay cells and inverters. Returns the scan
    inputs and ports reached, and the loads that are neither."""
    chain, other = [], []
    pending = [design.find(net)]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in output_ports.get(current, []):
            (chain if port.startswith("scan_out[") else other).append(f"port {port}")
        for instance, pin in design.loads.get(current, []):
            master, pins = design.instances[instance]
            cell = design.cells.get(master)
            follower = cell.follower() if cell else None
            if follower and pin == follower[0] and follower[1] in pins:
                pending.append(design.find(pins[follower[1]]))
            elif cell and pin == scan_data_pin(cell):
                chain.append(f"{instance}.{pin}")
            else:
                other.append(f"{instance}.{pin} ({master})")
    return chain, other


# CHECKS
def check_level(args):
    spec_path, used_path = args.spec, args.used
    design_name, final, regions = read_layout(args.final_def)
    placed_name, placed, _ = read_layout(args.placed_def)
    if placed_name != design_name:
        raise SpareError(f"{args.placed_def} holds {placed_name}, {args.final_def} holds {design_name}")
    if design_name not in LEVELS:
        raise SpareError(f"{args.final_def}: design {design_name} is not one of {', '.join(LEVELS)}")
    level = LEVELS[design_name]
    spec = read_spec(spec_path, level)
    macros = read_lef(args.lef)
    cells = read_liberty(args.liberty)
    design = Design(read_verilog(args.netlist), design_name, cells)
    used = set()
    if used_path:
        with open(used_path) as handle:
            used = {line.strip() for line in handle if line.strip() and not line.strip().startswith("#")}

    print(f"{design_name}: {args.final_def}, {args.netlist[0]}, placed {args.placed_def}")
    clocks = spec["clocks"]
    print(f"spec: {len(spec['mix'])} kinds, {sum(spec['mix'].values())} cells a group, {spec['groups']} groups "
          f"({clocks['clk']} on clk, {clocks['pclk']} on pclk), bound {spec['bound']:g} um")
    failures = Failures()

    spares = {name: entry for name, entry in final.items() if name.startswith("spare_")}
    groups = {}
    for name, (master, location) in spares.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[name] = (master, location)
    odd = [name for name in spares if not SPARE.match(name)]
    failures.check(not odd, f"spare names spare_NN_SUFFIX ({len(odd)} others{': ' + shown(odd) if odd else ''})")
    unplaced = [name for name, (_, location) in spares.items() if location is None]
    failures.check(not unplaced, f"every spare placed ({len(unplaced)} unplaced{': ' + shown(unplaced) if unplaced else ''})")
    no_size = sorted({master for master, _ in spares.values() if not macros.get(master, {}).get("size")})
    if no_size:
        raise SpareError(f"no LEF size for {', '.join(no_size)}")

    # 1. KINDS AND COUNTS
    failures.check(len(groups) == spec["groups"], f"{len(groups)} groups, spec {spec['groups']}")
    counts = {}
    for master, _ in spares.values():
        counts[master] = counts.get(master, 0) + 1
    for master, per_group in spec["mix"].items():
        expected = spec["groups"] * per_group
        failures.check(counts.get(master, 0) == expected,
                       f"{master}: {counts.get(master, 0)} spares, spec {spec['groups']} x {per_group} = {expected}")
    extra = sorted(set(counts) - set(spec["mix"]))
    failures.check(not extra, f"no spare of a kind outside the mix ({shown(f'{master} {counts[master]}' for master in extra) or 'none'})")
    uneven = [f"spare_{number:02d}" for number, members in groups.items()
              if sorted(master for master, _ in members.values()) !=
              sorted(master for master, count in spec["mix"].items() for _ in range(count))]
    failures.check(not uneven, f"every group holds the mix ({len(uneven)} do not{': ' + shown(uneven) if uneven else ''})")
    in_netlist = {name: design.instances[name][0] for name in design.instances if name.startswith("spare_")}
    differ = [name for name in set(in_netlist) | set(spares)
              if in_netlist.get(name) != spares.get(name, (None,))[0]]
    failures.check(not differ, f"netlist and DEF hold the same {len(spares)} spares "
                               f"({len(differ)} differ{': ' + shown(differ) if differ else ''})")
    unknown_used = sorted(used - set(spares))
    if used_path:
        failures.check(not unknown_used, f"{len(used)} used spares listed in {used_path}, every one a spare "
                                         f"({len(unknown_used)} not{': ' + shown(unknown_used) if unknown_used else ''})")

    # SHAPE
    # Two adjacent rows, each a line of the length that the specification gives,
    # one above the other.
    broken = []
    for number, members in sorted(groups.items()):
        boxes = [box_of(master, location, macros) for master, location in members.values() if location]
        rows = sorted({round(box[1], 3) for box in boxes})
        heights = {round(box[3] - box[1], 3) for box in boxes}
        lines = [[box for box in boxes if abs(box[1] - row) < TOLERANCE] for row in rows]
        spans = [(min(box[0] for box in line), max(box[2] for box in line)) for line in lines]
        lengths = sorted(right - left for left, right in spans)
        whole = (len(rows) == 2 and len(heights) == 1 and abs(rows[1] - rows[0] - heights.pop()) < TOLERANCE
                 and all(abs(length - want) < TOLERANCE for length, want in zip(lengths, spec["lines"]))
                 and min(right for _, right in spans) > max(left for left, _ in spans))
        if not whole:
            where = ", ".join(f"{left:.2f} to {right:.2f} at y {row:.2f}" for (left, right), row in zip(spans, rows))
            broken.append(f"spare_{number:02d} ({where})")
    failures.check(not broken, f"every group in two adjacent rows, lines of {' and '.join(f'{value:g}' for value in spec['lines'])} um "
                               f"one above the other ({len(broken)} not{': ' + shown(broken) if broken else ''})")

    # 2. DISTANCE
    logic = []
    for name, (master, location) in final.items():
        lef = macros.get(master)
        if name.startswith("spare_") or location is None or not lef or lef["class"] != "CORE" or not lef["size"]:
            continue
        if tie_value(cells.get(master)) is not None:
            continue
        logic.append((name, centre(box_of(master, location, macros))))
    failures.check(bool(logic), f"{len(logic)} logic cells measured")
    worst_overall = 0.0
    for master in spec["mix"]:
        points = [(name, centre(box_of(kind, location, macros))) for name, (kind, location) in spares.items()
                  if kind == master and location]
        if not points or not logic:
            failures.check(False, f"distance to {master}: no spare or no logic cell")
            continue
        worst = (-1.0, None, None, None)
        for name, (x, y) in logic:
            distance, spare = min((abs(x - sx) + abs(y - sy), spare) for spare, (sx, sy) in points)
            if distance > worst[0]:
                worst = (distance, name, (x, y), spare)
        distance, name, (x, y), spare = worst
        worst_overall = max(worst_overall, distance)
        failures.check(distance <= spec["bound"] + TOLERANCE,
                       f"distance to {master}: worst {distance:.1f} um, from {name} at ({x:.2f}, {y:.2f}) "
                       f"to {spare}, bound {spec['bound']:g} um")

    # 3. TIES, OPEN OUTPUTS, THE FLOP
    output_ports = {}
    for bit, (direction, net) in design.ports.items():
        if direction == "output":
            output_ports.setdefault(design.find(net), []).append(bit)
    gate_pins = 0
    outputs = 0
    flops = []
    mistied, loaded = [], []
    for name in sorted(spares):
        if name not in design.instances:
            continue
        group = SPARE.match(name).group(1) if SPARE.match(name) else None
        master, pins = design.instances[name]
        cell = cells.get(master)
        if cell is None:
            raise SpareError(f"no Liberty view for {master}")
        if tie_value(cell) is not None:
            continue
        if cell.state == "ff":
            flops.append((name, group, cell))
            continue
        if name in used:
            continue
        for pin in cell.inputs():
            gate_pins += 1
            tie, value = tie_of(design, name, pin)
            if tie is None or value != "0" or SPARE.match(tie) is None or SPARE.match(tie).group(1) != group:
                mistied.append(f"{name}.{pin} on {tie or value}")
        for pin in cell.outputs():
            outputs += 1
            net = design.find(pins[pin]) if pin in pins else None
            if net is not None and (design.loads.get(net) or net in output_ports):
                loaded.append(f"{name}.{pin}")
    exempt = f", {len(used & set(spares))} used spares exempt" if used else ""
    failures.check(not mistied, f"every gate input on a tielo of its own group ({gate_pins} inputs{exempt}, "
                                f"{len(mistied)} not{': ' + shown(mistied) if mistied else ''})")
    failures.check(not loaded, f"every gate output unloaded ({outputs} outputs, "
                               f"{len(loaded)} loaded{': ' + shown(loaded) if loaded else ''})")

    wrong_ties, wrong_enable, wrong_q, roots = [], [], [], {}
    for name, group, cell in flops:
        root = clock_root(design, name, "CLK")
        roots.setdefault(root, []).append(name)
        enable, inverts = port_root(design, design.instances[name][1].get("SCE", "x"))
        if enable != SCAN_ENABLE or inverts:
            wrong_enable.append(f"{name}.SCE from {'inverted ' if inverts else ''}{enable}")
        if name in used:
            continue
        for pin, want in (("D", "0"), ("RESET_B", "1")):
            tie, value = tie_of(design, name, pin)
            if tie is None or value != want or SPARE.match(tie) is None or SPARE.match(tie).group(1) != group:
                wrong_ties.append(f"{name}.{pin} on {tie or value}")
        q = design.instances[name][1].get("Q")
        chain, other = chain_loads(design, q, output_ports) if q else ([], [])
        if other or not chain:
            wrong_q.append(f"{name}.Q to {', '.join(other) or 'nothing'}")
    failures.check(not wrong_ties, f"every flop's D on a tielo and RESET_B on the tiehi of its own group "
                                   f"({len(flops)} flops, {len(wrong_ties)} not{': ' + shown(wrong_ties) if wrong_ties else ''})")
    failures.check(not wrong_enable, f"every flop's SCE on {SCAN_ENABLE} "
                                     f"({len(wrong_enable)} not{': ' + shown(wrong_enable) if wrong_enable else ''})")
    failures.check(not wrong_q, f"every flop's Q drives only the scan chain "
                                f"({len(wrong_q)} not{': ' + shown(wrong_q) if wrong_q else ''})")
    found = {clock: len(roots.get(clock, [])) for clock in ("clk", "pclk")}
    others = {root: names for root, names in roots.items() if root not in ("clk", "pclk")}
    failures.check(found == clocks and not others,
                   f"flop clocks: {found['clk']} on clk, {found['pclk']} on pclk, spec {clocks['clk']} and {clocks['pclk']}"
                   + "".join(f", {len(names)} from {root} ({shown(names)})" for root, names in others.items()))
    if spec["pclk_in_apb_region"]:
        region = regions.get(APB_REGION)
        if not region:
            failures.check(False, f"pclk groups in the APB region: no region {APB_REGION} in the DEF")
        else:
            misplaced = []
            for root, names in roots.items():
                for flop in names:
                    members = groups.get(int(SPARE.match(flop).group(1)), {})
                    boxes = [box_of(master, location, macros) for master, location in members.values() if location]
                    within = [inside(box, region) for box in boxes]
                    if root == "pclk" and not all(within):
                        misplaced.append(f"{flop[:8]} on pclk, {within.count(False)} cells outside")
                    elif root != "pclk" and any(within):
                        misplaced.append(f"{flop[:8]} on {root}, {within.count(True)} cells inside")
            failures.check(not misplaced, f"groups on pclk inside the APB region {APB_REGION}, no other group in it "
                                          f"({len(misplaced)} not{': ' + shown(misplaced) if misplaced else ''})")

    # 4. UNCHANGED SINCE PLACEMENT
    before = {name: entry for name, entry in placed.items() if name.startswith("spare_")}
    missing = sorted(set(before) - set(spares))
    added = sorted(set(spares) - set(before))
    resized = sorted(name for name in set(before) & set(spares) if before[name][0] != spares[name][0])
    moved = sorted(name for name in set(before) & set(spares) if before[name][1] and spares[name][1]
                   and before[name][1][:2] != spares[name][1][:2])
    turned = sorted(name for name in set(before) & set(spares) if before[name][1] and spares[name][1]
                    and before[name][1][2] != spares[name][1][2])
    changes = [(missing, "missing"), (added, "added"), (resized, "resized"), (moved, "moved"), (turned, "turned")]
    failures.check(not any(names for names, _ in changes),
                   f"spares unchanged since placement: {len(before)} placed, "
                   + ", ".join(f"{len(names)} {what}" + (f" ({shown(names)})" if names else "") for names, what in changes))

    if failures.items:
        print(f"FAIL: {len(failures.items)} of {failures.count} spare checks failed in {design_name}")
        return 1
    print(f"PASS: {len(spares)} spares of {design_name} in {len(groups)} groups as specified, "
          f"worst distance {worst_overall:.1f} um, unchanged since placement")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final_def", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of the level")
    parser.add_argument("--placed", dest="placed_def", required=True, help="DEF of the stage that created the spares")
    parser.add_argument("--spec", default="doc/spec.rst", help="the specification, with its section Spare cells")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF")
    parser.add_argument("--used", help="spares that an ECO used, one name a line")
    args = parser.parse_args()
    try:
        for path in [args.final_def, args.placed_def, args.spec] + args.netlist + args.liberty + args.lef + \
                ([args.used] if args.used else []):
            if not os.path.isfile(path):
                raise SpareError(f"missing input {path}")
        return check_level(args)
    except (OSError, SpareError, NetlistError) as error:
        print(error)
        print(f"FAIL: spares of {args.final_def} not checked")
        return 1


if __name__ == "__main__":
    sys.exit(main())
