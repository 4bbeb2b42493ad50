"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# FLOORPLAN AND SCAN TARGETS
TARGETS = {
    "ktp_engine": {
        "utilization": (0.50, 0.58),
        "signal_layers": ("Metal1", "Metal5"),
        "supply_pin_layer": "TopMetal1",
        "macros": {"RM_IHPSG13_2P_512x32_c2_bm_bist": ("N", 2)},
        "macro_keep_out": 10.0,
        "pin_stretch": 620.0,
        "clock_pin_from_east": (360.0, 400.0),
        "chains": {0: "clk", 1: "clk", 2: "clk", 3: "clk"},
    },
    "ktp_top": {
        "strip_utilization": (0.0, 0.70),
        "signal_layers": ("Metal1", "TopMetal1"),
        "supply_pin_layer": "TopMetal2",
        "macros": {
            "RM_IHPSG13_1P_512x64_c2_bm_bist": ("N", 1),
            "RM_IHPSG13_1P_256x32_c2_bm_bist": ("N", 1),
        },
        "engines": {"u_engine0": ("N", "north", "west"), "u_engine1": ("FN", "north", "east"),
                    "u_engine2": ("FS", "south", "west"), "u_engine3": ("S", "south", "east")},
        "aspect": (1.4, 1.6),
        "engine_keep_out": 20.0,
        "engine_pin_stretch": 620.0,
        "channel_width": (0.0, 40.0),
        "pin_sides": {"asc_*": "west", "obj_*": "east", "apb_*": "north", "clk": "north",
                      "pclk": "north", "rst_n": "north", "presetn": "north", "scan_*": "south",
                      "test_mode": "south"},
        "chains": {16: "clk", 17: "clk", 18: "clk", 19: "pclk"},
        "engine_chains": 4,
    },
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.items.append(text)


# LEF AND DEF READING
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y, 1) * 3780) / units))
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4)) if placed else None
        components[unescape(words[1])] = (words[2], location)
    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
        special = "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
                      bool(special))
    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return die, rows, components, pins, nets


def unescape(name):
    return name.replace("\\", "")


def read_settings(level):
    settings = {}
    paths = [os.path.join("flow", "common", "settings.tcl"), os.path.join("flow", level, "setup.tcl")]
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# GEOMETRY
def box_of(components, sizes, name):
    master, (x, y, orientation) = components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


# SCAN CHAINS
BUFFERS = ("sg13g2_buf", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv",)


class Netlist:
    def __init__(self, components, nets):
        self.components = components
        self.loads = defaultdict(list)
        self.driven = {}
        for net, terminals in nets.items():
            for instance, pin in terminals:
                instance, pin = unescape(instance), unescape(pin)
                self.loads[net].append((instance, pin))
                self.driven[(instance, pin)] = net
        self.port_nets = {pin: net for net, terminals in self.loads.items() for instance, pin in terminals
                          if instance == "PIN"}

    def master(self, instance):
        return self.components.get(instance, ("", None))[0]

    def reached(self, net):
        """Terminals that a net reaches through buffers and inverters alone."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                master = self.master(instance)
                output = "X" if master.startswith(BUFFERS) else "Y" if master.startswith(INVERTERS) else None
                if pin == "A" and output and self.driven.get((instance, output)):
                    pending.append(self.driven[(instance, output)])
                else:
                    found.append((instance, pin))
        return found


def trace_chains(netlist, chains):
    results = {}
    for chain in chains:
        net = netlist.port_nets.get(f"scan_in[{chain}]")
        order = []
        ends = False
        while net is not None:
            terminals = netlist.reached(net)
            if ("PIN", f"scan_out[{chain}]") in terminals and order:
                ends = True
                break
            following = [instance for instance, pin in terminals
                         if pin == "SCD" and netlist.master(instance).startswith("sg13g2_sdf")]
            if len(following) != 1 or following[0] in order:
                break
            order.append(following[0])
            net = netlist.driven.get((following[0], "Q"))
        results[chain] = (order, ends)
    return results


def engine_chain_links(netlist, engines):
    links = {}
    for port, net in netlist.port_nets.items():
        if port.startswith("scan_in["):
            for instance, pin in netlist.reached(net):
                if instance in engines:
                    links[(instance, pin)] = port
    segments = {}
    for engine in engines:
        for (instance, pin), net in netlist.driven.items():
            if instance == engine and pin.startswith("scan_out["):
                port, segment = trace_segment(netlist, net)
                if port:
                    links[(engine, pin)] = port
                    segments[(engine, pin)] = segment
    return links, segments


# The top's segment behind an engine chain: its flops from the engine's scan output
# to the scan_out port, or no port where the walk stops elsewhere.
def trace_segment(netlist, net):
    order = []
    while net is not None:
        terminals = netlist.reached(net)
        ports = [port for other, port in terminals if other == "PIN" and port.startswith("scan_out[")]
        if ports:
            return (ports[0], order) if len(ports) == 1 else (None, order)
        following = [instance for instance, pin in terminals
                     if pin == "SCD" and netlist.master(instance).startswith("sg13g2_sdf")]
        if len(following) != 1 or following[0] in order:
            return None, order
        order.append(following[0])
        net = netlist.driven.get((following[0], "Q"))
    return None, order


# CHECKS
def check_level(level, def_path, extra_lefs):
    target = TARGETS[level]
    failures = Failures()
    settings = read_settings(level)
    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", f"{master}.lef") for master in target["macros"]]
    sizes = read_sizes(lefs + extra_lefs)
    die, rows, components, pins, nets = read_def(def_path)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    failures.check(not missing, f"every master has a size ({', '.join(missing[:3]) or 'all found'})")
    unplaced = [name for name, (_, location) in components.items() if location is None]
    failures.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    blocks = {name for name, (master, _) in components.items() if master in target["macros"] or master == "ktp_engine"}
    cells = [name for name in components if name not in blocks and components[name][1] and components[name][0] in sizes]

    # routing layers
    low, high = target["signal_layers"]
    set_layers = settings.get("signal_layers", "").split()
    failures.check(set_layers == [low, high], f"flow routes signals on {'-'.join(set_layers)}, target {low}-{high}")
    allowed = LAYERS[LAYERS.index(low): LAYERS.index(high) + 1]
    bad_pins = [name for name, (layer, _, special) in pins.items() if not special and layer not in allowed]
    failures.check(not bad_pins, f"signal pins on {low} to {high} ({len(bad_pins)} outside, {', '.join(bad_pins[:3])})")
    supply_layers = {layer for name, (layer, _, special) in pins.items() if special}
    failures.check(supply_layers == {target["supply_pin_layer"]},
                   f"supply pins on {target['supply_pin_layer']} (found {', '.join(sorted(supply_layers)) or 'none'})")

    # macro orientation and count
    for master, (orientation, count) in target["macros"].items():
        found = [(name, location) for name, (other, location) in components.items() if other == master]
        failures.check(len(found) == count, f"{count} of {master} (found {len(found)})")
        wrong = [name for name, location in found if location[2] != orientation]
        failures.check(not wrong, f"{master} oriented {orientation} ({', '.join(wrong) or 'all'})")

    if level == "ktp_engine":
        check_engine(target, settings, failures, die, core, components, sizes, pins, blocks, cells)
    else:
        check_top(target, settings, failures, die, core, components, sizes, pins, nets, blocks, cells)

    # scan chains
    netlist = Netlist(components, nets)
    chains = trace_chains(netlist, target["chains"])
    scan_flops = {name for name, (master, _) in components.items() if master.startswith("sg13g2_sdf")}
    plain_flops = {name for name, (master, _) in components.items() if re.match(r"sg13g2_dfrbp", master)}
    failures.check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} plain)")
    stitched = []
    for chain, (order, ends) in sorted(chains.items()):
        failures.check(ends and order, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({len(order)} flops)")
        if order:
            failures.check("first_stage" not in order[-1], f"chain {chain} does not end on a synchronizer first stage ({order[-1]})")
        stitched += order
    if target.get("engine_chains"):
        engines = [name for name in components if components[name][0] == "ktp_engine"]
        links, segments = engine_chain_links(netlist, engines)
        for number, engine in enumerate(sorted(engines)):
            for local in range(target["engine_chains"]):
                chain = number * target["engine_chains"] + local
                failures.check(links.get((engine, f"scan_in[{local}]")) == f"scan_in[{chain}]"
                               and links.get((engine, f"scan_out[{local}]")) == f"scan_out[{chain}]",
                               f"chain {chain} passes through {engine}")
                segment = segments.get((engine, f"scan_out[{local}]"), [])
                if segment:
                    failures.check("first_stage" not in segment[-1],
                                   f"chain {chain} does not end on a synchronizer first stage ({segment[-1]})")
                stitched += segment
    failures.check(len(stitched) == len(set(stitched)) == len(scan_flops),
                   f"every scan flop is in exactly one chain ({len(set(stitched))} of {len(scan_flops)})")
    return failures.items


def check_engine(target, settings, failures, die, core, components, sizes, pins, blocks, cells):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in cells)
    used += sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in blocks)
    low, high = target["utilization"]
    failures.check(low <= used / core_area <= high, f"utilization {used / core_area:.3f} within {low} to {high}")
    failures.check(float(settings.get("target_utilization", 0)) == 0.52, "flow sizes the core for 52% utilization")

    # banks against the north core edge, with their keep-out free of cells
    banks = [box_of(components, sizes, name) for name in blocks]
    failures.check(all(abs(bank[3] - core[3]) < 0.01 for bank in banks), "banks against the north edge of the core")
    failures.check(len(banks) == 2 and abs(banks[0][1] - banks[1][1]) < 0.01 and not overlaps(banks[0], banks[1]),
                   "banks side by side")
    keep_out = target["macro_keep_out"]
    failures.check(float(settings.get("macro_halo", 0)) >= keep_out, f"flow keeps {keep_out} um around the banks")
    intruders = [name for name in cells if any(gap(box_of(components, sizes, name), bank) < keep_out - 0.01 for bank in banks)]
    failures.check(not intruders, f"no cell within {keep_out} um of a bank ({len(intruders)}, {', '.join(intruders[:3])})")

    # pins
    stretch = target["pin_stretch"]
    signal = {name: point for name, (_, point, special) in pins.items() if not special}
    wrong = [name for name, point in signal.items() if side_of(point, die) != "south" or point[0] < die[2] - stretch]
    failures.check(not wrong, f"signal pins on the south edge within {stretch} um of the east end ({len(wrong)} outside)")
    low, high = target["clock_pin_from_east"]
    clock = signal.get("clk")
    offset = die[2] - clock[0] if clock else None
    failures.check(clock is not None and low <= offset <= high, f"clock pin {offset:.2f} um from the east end" if clock else "clock pin placed")


def check_top(target, settings, failures, die, core, components, sizes, pins, nets, blocks, cells):
    engines = {name: box_of(components, sizes, name) for name in target["engines"] if name in components}
    failures.check(len(engines) == 4, f"four engines placed ({len(engines)})")
    if len(engines) != 4:
        return
    for name, (orientation, row, column) in target["engines"].items():
        box = engines[name]
        failures.check(components[name][1][2] == orientation, f"{name} oriented {orientation} ({components[name][1][2]})")
        at_row = abs(box[3] - die[3]) < 0.01 if row == "north" else abs(box[1] - die[1]) < 0.01
        at_column = abs(box[0] - die[0]) < 0.01 if column == "west" else abs(box[2] - die[2]) < 0.01
        failures.check(at_row and at_column, f"{name} in the {row}-{column} corner")

    low, high = target["aspect"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(low <= aspect <= high, f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, aspect {aspect:.2f}")

    # channels between the engines of each half
    low, high = target["channel_width"]
    channels = [(engines["u_engine0"][2], engines["u_engine1"][0]), (engines["u_engine2"][2], engines["u_engine3"][0])]
    for left, right in channels:
        failures.check(low < right - left <= high, f"channel of {right - left:.2f} um between engines")
    keep_out = target["engine_keep_out"]
    failures.check(float(settings.get("engine_keep_out", 0)) >= keep_out, f"flow keeps {keep_out} um around the engines")
    intruders = [name for name in cells
                 if any(gap(box_of(components, sizes, name), box) < keep_out - 0.01 for box in engines.values())]
    failures.check(not intruders, f"no cell within {keep_out} um of an engine or in a channel ({len(intruders)})")

    # shared memories: away from engine edges and clear of each engine's pin stretch
    stretch = target["engine_pin_stretch"]
    memories = [name for name in blocks if components[name][0] != "ktp_engine"]
    for memory in memories:
        box = box_of(components, sizes, memory)
        near = min(gap(box, engine) for engine in engines.values())
        failures.check(near >= keep_out - 0.01, f"{memory} {near:.1f} um from the nearest engine")
        for name, engine in engines.items():
            inner = engine[2] if name in ("u_engine0", "u_engine2") else engine[0]
            span = (inner - stretch, inner) if name in ("u_engine0", "u_engine2") else (inner, inner + stretch)
            clear = box[2] <= span[0] or box[0] >= span[1]
            failures.check(clear, f"{memory} clear of the pin stretch of {name}")

    # strip utilization
    strip = (die[0], max(engine[3] for engine in engines.values() if engine[1] < 1.0),
             die[2], min(engine[1] for engine in engines.values() if engine[1] > 1.0))
    area = (strip[2] - strip[0]) * (strip[3] - strip[1])
    used = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in cells + memories)
    low, high = target["strip_utilization"]
    failures.check(low <= used / area <= high, f"strip utilization {used / area:.3f} at most {high}")

    # pin sides
    signal = {name: point for name, (_, point, special) in pins.items() if not special}
    for pattern, side in target["pin_sides"].items():
        names = [name for name in signal if re.fullmatch(pattern.replace("*", ".*"), name)]
        wrong = [name for name in names if side_of(signal[name], die) != side]
        failures.check(names and not wrong, f"{pattern} on the {side} edge ({len(names)} pins, {len(wrong)} elsewhere)")
    mouth = (engines["u_engine0"][2], engines["u_engine1"][0])
    outside = [name for name, point in signal.items()
               if side_of(point, die) in ("north", "south") and not mouth[0] <= point[0] <= mouth[1]]
    failures.check(not outside, f"north and south pins inside the channel mouths ({len(outside)} outside)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed layout (DEF)")
    parser.add_argument("--lef", action="append", default=[], help="views of hardened blocks")
    args = parser.parse_args()
    failed = check_level(args.level, args.def_path, args.lef)
    if failed:
        print(f"{len(failed)} floorplan or scan targets missed")
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
