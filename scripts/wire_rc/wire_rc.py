#!/usr/bin/env python3
"""Wire parasitics of a routed level against an extraction, net by net and layer by layer."""

import argparse
import re
import sys

import numpy

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
UNIT_SCALE = {"F": 1e15, "PF": 1e3, "NF": 1e6, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


# SPEF
# Each net's total capacitance in fF, ground and coupling together, and the sum of its
# resistors in ohms.
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * UNIT_SCALE[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = names.get(words[1], words[1])
                net = nets[unescape(name)] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = net = None
            elif section == "map" and re.match(r"\*\d+$", key) and len(words) > 1:
                names[key] = words[1]
            elif re.match(r"\*[A-Z]", key):
                section = None
            elif section == "res" and net is not None:
                net[1] += float(words[3]) * res_scale
    if cap_scale is None or res_scale is None:
        sys.exit(f"FAIL: {path} gives no C_UNIT or R_UNIT")
    if not nets:
        sys.exit(f"FAIL: {path} holds no net")
    return nets


def unescape(name):
    return name.replace("\\", "")


# DEF
# Routed length of each net on each wire layer in um, and its cuts on each via layer.
def read_def_routes(path):
    via_cuts = {}
    routes = {}
    dbu = None
    with open(path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"FAIL: {path} gives no distance unit")
    dbu = float(match.group(1))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for definition in vias.group(1).split(";"):
            found = re.search(r"-\s+(\S+).*?\+ LAYERS \S+ (\S+) \S+", definition, re.S)
            if found:
                via_cuts[found.group(1)] = found.group(2)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"FAIL: {path} has no NETS section")
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = unescape(statement.split()[1])
        lengths = dict.fromkeys(WIRE_LAYERS, 0.0)
        cuts = dict.fromkeys(CUT_LAYERS, 0)
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            part = re.split(r"\+ (?!ROUTED|FIXED|COVER)", part)[0]
            part = re.sub(r"RECT \([^)]*\)", "", part)
            part = re.sub(r"TAPERRULE \S+|TAPER|STYLE \d+|VIRTUAL|MASK \d+", "", part)
            tokens = re.findall(r"\(([^)]*)\)|(\S+)", part)
            layer = tokens[0][1] if tokens and tokens[0][1] else None
            if layer not in lengths:
                continue
            last = None
            for point, word in tokens[1:]:
                if point:
                    coordinates = point.split()
                    x = coordinates[0]
                    y = coordinates[1]
                    if last is not None:
                        x = last[0] if x == "*" else float(x)
                        y = last[1] if y == "*" else float(y)
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    else:
                        x, y = float(x), float(y)
                    last = (x, y)
                elif word:
                    cut = via_cuts.get(word) or via_layer(word)
                    if cut is None:
                        sys.exit(f"FAIL: via {word} of net {name} is on no known cut layer")
                    cuts[cut] += 1
        routes[name] = (lengths, cuts)
    return routes


# GLOBAL ROUTES
# The estimate's own view of each net, from the layer probes of estimate.tcl: wire
# on a layer in um as the capacitance of its probe, and vias to the layer above as
# the resistance left over.
def read_probes(folder, corner):
    routes = {}
    for layer, cut in zip(WIRE_LAYERS, CUT_LAYERS):
        path = f"{folder}/probe_{layer}_{corner}.spef"
        try:
            probe = read_spef(path)
        except FileNotFoundError:
            continue
        for name, (cap, res) in probe.items():
            lengths, cuts = routes.setdefault(name, (dict.fromkeys(WIRE_LAYERS, 0.0), dict.fromkeys(CUT_LAYERS, 0)))
            lengths[layer] = cap
            cuts[cut] = max(0, round(res - cap))
    if not routes:
        sys.exit(f"FAIL: no layer probe of the {corner} corner in {folder}")
    return routes


def via_layer(name):
    found = re.match(r"(TopVia[12]|Via[1-4])", name, re.I)
    if not found:
        return None
    for cut in CUT_LAYERS:
        if cut.lower() == found.group(1).lower():
            return cut
    return None


# FIT
# Least squares on relative error, so that short nets count as much as long ones.
# A layer whose value comes out negative carries too little wire to be told apart,
# and is dropped from the fit, keeping the value given for it.
def fit(rows, targets, columns, fixed):
    free = [column for column in columns if column not in fixed]
    while True:
        matrix = numpy.array([[row[column] for column in free] for row in rows])
        offset = numpy.array([sum(row[column] * fixed[column] for column in fixed) for row in rows])
        goal = numpy.array(targets) - offset
        weight = 1.0 / numpy.maximum(numpy.array(targets), 1e-9)
        solution, *_ = numpy.linalg.lstsq(matrix * weight[:, None], goal * weight, rcond=None)
        negative = [column for column, value in zip(free, solution) if value < 0]
        if not negative:
            return {**fixed, **dict(zip(free, solution))}
        for column in negative:
            fixed[column] = 0.0
            free.remove(column)


def usable_nets(reference, routes, least_length):
    for name, (lengths, cuts) in routes.items():
        if name in reference and sum(lengths.values()) >= least_length and reference[name][0] > 0:
            yield name, lengths, cuts


def layer_fit(reference, routes, least_length):
    rows_c, cap, rows_r, res = [], [], [], []
    for name, lengths, cuts in usable_nets(reference, routes, least_length):
        rows_c.append(lengths)
        cap.append(reference[name][0])
        if reference[name][1] > 0:
            rows_r.append({**lengths, **cuts})
            res.append(reference[name][1])
    used_wire = [layer for layer in WIRE_LAYERS if sum(row[layer] for row in rows_c) > 0]
    used_cuts = [cut for cut in CUT_LAYERS if sum(row[cut] for row in rows_r) > 0]
    capacitance = fit(rows_c, cap, used_wire, {})
    resistance = fit(rows_r, res, used_wire + used_cuts, {})
    return capacitance, resistance, len(cap)


def totals(reference, other, routes, least_length):
    pairs = [(reference[name], other[name]) for name, _, _ in usable_nets(reference, routes, least_length)
             if name in other]
    if not pairs:
        sys.exit("FAIL: the two files share no routed net")
    ref_c = sum(pair[0][0] for pair in pairs)
    other_c = sum(pair[1][0] for pair in pairs)
    ref_r = sum(pair[0][1] for pair in pairs)
    other_r = sum(pair[1][1] for pair in pairs)
    ratios = sorted(pair[1][0] / pair[0][0] for pair in pairs)
    return len(pairs), other_c / ref_c, other_r / ref_r if ref_r else float("nan"), ratios


def length_of(routes, layer):
    return sum(lengths[layer] for lengths, _ in routes.values())


def cuts_of(routes, cut):
    return sum(cuts[cut] for _, cuts in routes.values())


# REPORT
def report(args):
    routes = read_def_routes(args.routed_def)
    reference = read_spef(args.reference)
    print(f"reference {args.reference}")
    print(f"routed nets {len(routes)} in {args.routed_def}")
    print()
    probes = read_probes(args.probes, "slow") if args.probes else None
    print("layer      routed_um  global_um  routed_cuts  global_cuts")
    for layer, cut in zip(WIRE_LAYERS, CUT_LAYERS):
        global_um = f"{length_of(probes, layer):10.0f}" if probes else f"{'-':>10s}"
        global_cuts = f"{cuts_of(probes, cut):12d}" if probes else f"{'-':>12s}"
        print(f"{layer:10s} {length_of(routes, layer):10.0f} {global_um} {cut:>5s} {cuts_of(routes, cut):6d} {global_cuts}")
    sources = [("reference", reference)] + [(label, read_spef(path)) for label, path in zip(args.label, args.compare)]
    fits = {}
    print()
    for label, parasitics in sources:
        capacitance, resistance, count = layer_fit(parasitics, routes, args.least_length)
        fits[label] = (capacitance, resistance)
        print(f"per-layer fit of {label} over {count} nets")
    print()
    print("layer      " + " ".join(f"{label + '_fF/um':>18s}" for label, _ in sources)
          + " " + " ".join(f"{label + '_ohm/um':>18s}" for label, _ in sources))
    for name in WIRE_LAYERS + CUT_LAYERS:
        cap = [fits[label][0].get(name) for label, _ in sources]
        res = [fits[label][1].get(name) for label, _ in sources]
        if all(value is None for value in cap + res):
            continue
        print(f"{name:10s} " + " ".join("{:>18s}".format("-" if v is None else f"{v:.4f}") for v in cap)
              + " " + " ".join("{:>18s}".format("-" if v is None else f"{v:.3f}") for v in res))
    print()
    print("source       nets   C/ref   R/ref   C/ref_p10  C/ref_p50  C/ref_p90")
    for label, parasitics in sources[1:]:
        count, cap_ratio, res_ratio, ratios = totals(reference, parasitics, routes, args.least_length)
        quantile = [ratios[int(q * (len(ratios) - 1))] for q in (0.1, 0.5, 0.9)]
        print(f"{label:10s} {count:6d}  {cap_ratio:6.3f}  {res_ratio:6.3f}  " + "  ".join(f"{q:9.3f}" for q in quantile))
    print()
    print("source     routed length    nets   C/ref   R/ref")
    for label, parasitics in sources[1:]:
        for low, high in ((0, 10), (10, 50), (50, 200), (200, None)):
            chosen = [name for name, (lengths, _) in routes.items() if name in reference and name in parasitics
                      and reference[name][0] > 0 and low <= sum(lengths.values()) < (high or float("inf"))]
            ref_c = sum(reference[name][0] for name in chosen)
            ref_r = sum(reference[name][1] for name in chosen)
            cap = sum(parasitics[name][0] for name in chosen) / ref_c
            res = sum(parasitics[name][1] for name in chosen) / ref_r if ref_r else float("nan")
            span = f"{low}-{high} um" if high else f"{low} um up"
            print(f"{label:10s} {span:>13s}  {len(chosen):6d}  {cap:6.3f}  {res:6.3f}")


# MODEL
# Values per um go to set_layer_rc in kOhm and pF, the units of the kit's Liberty.
# Every level given for a corner joins one fit.
def model(args):
    pooled = {}
    for corner, spef, routed_def in zip(args.corner, args.reference, args.routed_def):
        routes = read_def_routes(routed_def)
        reference = read_spef(spef)
        level = pooled.setdefault(corner, {"routes": {}, "reference": {}, "sources": []})
        level["routes"].update({f"{routed_def}:{name}": value for name, value in routes.items()})
        level["reference"].update({f"{routed_def}:{name}": value for name, value in reference.items()})
        level["sources"].append((spef, routed_def))
    fits = {corner: (level["reference"], level["routes"]) for corner, level in pooled.items()}
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/wire_rc/wire_rc.py model (make wire-rc): the sign-off's\n")
        out.write("# extraction of each routed level below, fitted net by net to its routed wire\n")
        out.write("# on each layer and its vias. Remake it, never edit it.\n")
        for corner, level in pooled.items():
            capacitance, resistance, count = layer_fit(level["reference"], level["routes"], args.least_length)
            out.write(f"\n# {corner.upper()}\n")
            for spef, routed_def in level["sources"]:
                out.write(f"# {spef} on {routed_def}\n")
            out.write(f"# {count} nets fitted\n")
            # A session that loads fewer corners sets only its own.
            out.write(f"if {{\"{corner}\" in $::corners}} {{\n")
            for layer in WIRE_LAYERS:
                if layer in capacitance:
                    out.write(f"  set_layer_rc -corner {corner} -layer {layer} -resistance "
                              f"{resistance.get(layer, 0.0) * 1e-3:.5e} -capacitance {capacitance[layer] * 1e-3:.5e}\n")
            for cut in CUT_LAYERS:
                if cut in resistance:
                    out.write(f"  set_layer_rc -corner {corner} -via {cut} -resistance {resistance[cut] * 1e-3:.5e}\n")

            # Placement estimates take one value for every wire: the mean of the
            # routed layers, weighted by the wire on each.
            weights = {layer: length_of(level["routes"], layer) for layer in capacitance}
            total = sum(weights.values())
            mean_c = sum(capacitance[layer] * weights[layer] for layer in weights) / total
            mean_r = sum(resistance.get(layer, 0.0) * weights[layer] for layer in weights) / total
            out.write(f"  set_wire_rc -corner {corner} -resistance {mean_r * 1e-3:.5e} -capacitance {mean_c * 1e-3:.5e}\n")
            out.write("}\n")

        # Extraction takes a via's resistance from its cut layer in the technology,
        # in ohms, and the sign-off sets it there. The first corner's fit is used,
        # because the sign-off's resistance is the same at every corner.
        capacitance, resistance, count = layer_fit(*next(iter(fits.values())), args.least_length)
        out.write("\n# EXTRACTION\n")
        out.write("foreach {cut ohms} {" + " ".join(f"{cut} {resistance[cut]:.2f}" for cut in CUT_LAYERS if cut in resistance) + "} {\n")
        out.write("  [[ord::get_db_tech] findLayer $cut] setResistance $ohms\n")
        out.write("}\n")
    print(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("report")
    compare.add_argument("--routed-def", required=True)
    compare.add_argument("--reference", required=True)
    compare.add_argument("--compare", action="append", default=[])
    compare.add_argument("--label", action="append", default=[])
    compare.add_argument("--probes")
    compare.add_argument("--least-length", type=float, default=5.0)
    fitting = commands.add_parser("model")
    fitting.add_argument("--corner", action="append", required=True)
    fitting.add_argument("--reference", action="append", required=True)
    fitting.add_argument("--routed-def", action="append", required=True)
    fitting.add_argument("--least-length", type=float, default=5.0)
    fitting.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "report":
        if len(args.label) != len(args.compare):
            sys.exit("FAIL: give one --label for each --compare")
        report(args)
    else:
        if not len(args.corner) == len(args.reference) == len(args.routed_def):
            sys.exit("FAIL: give --reference and --routed-def for each --corner")
        model(args)


if __name__ == "__main__":
    main()
