#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

FLOP_CELL = re.compile(r"^sg13g2_(s?dfr|dfr|sdf|df)\w*$")
GATE_CELL = "sg13g2_slgcp_1"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
ENGINE_NOTE = re.compile(r"each (\S+) counts with the ([\d.eE+-]+) mW of its own run")
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.eE+-]+) to ([\d.eE+-]+) ns of the run's ([\d.eE+-]+)")
KIND_TITLE = {"gated": "behind a clock gate", "enabled": "load-enabled", "every": "running every cycle",
              "spare": "spare flops"}


def fail(text):
    print(f"FAIL: {text}", file=sys.stderr)
    sys.exit(1)


# NETLIST
def read_netlist(path):
    """{instance: (cell, {pin: net})} and the module's ports, from a flat Verilog netlist."""
    text = path.read_text()
    body = re.search(r"^module\s+\w+\s*\((.*?)\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path}: no module found")
    ports = set(re.findall(r"[\w\\$.\[\]]+", body[1]))
    instances = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for part in body[2].split(";\n"):
        part = part.strip()
        if not part or part.startswith(("wire ", "input ", "output ", "inout ", "assign ")):
            if part.startswith("assign "):
                fail(f"{path}: assign statements are not read: {part[:80]}")
            continue
        found = statement.match(part + ";")
        if not found:
            fail(f"{path}: unparsed statement: {part[:120]}")
        cell, name, pins = found[1], found[2].lstrip("\\"), found[3]
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins + " ")})
    return instances, {port.lstrip("\\") for port in ports}


def clock_network(instances, roots):
    """Clock buffers, clock gates, and the source (root port or gate) of each clocked instance's clock pin."""
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append((name, pin))
    buffers, gates, source_of = {}, {}, {}
    pending = [(root, root) for root in roots]
    seen = set()
    while pending:
        net, source = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in readers.get(net, []):
            cell, pins = instances[name]
            if BUFFER_CELL.match(cell) and pin == "A":
                buffers[name] = source
                pending.append((pins.get("X", pins.get("Y")), source))
            elif cell == GATE_CELL and pin == "CLK":
                gates[name] = source
                pending.append((pins["GCLK"], name))
            elif pin in ("CLK", "A_CLK", "B_CLK", "clk", "CLK_N"):
                source_of[name] = source
    return buffers, gates, source_of


# GROUPS
def register_of(name):
    """(unit, register) of a flop: bit indices and the synthesis suffix stripped, generate indices kept as [*]."""
    if re.fullmatch(r"spare_\d+_flop", name):
        return "(level)", "spare_*_flop"
    base = re.sub(r"\$_\w+_$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    base = re.sub(r"\[\d+\]", "[*]", base)
    unit = base.split(".")[0] if "." in base else "(level)"
    return unit, base


def kind_of(name, source, roots):
    if name.startswith("spare_"):
        return "spare"
    if source is not None and source not in roots:
        return "gated"
    if "$_DFFE_" in name:
        return "enabled"
    if "$_DFF_" in name or "$_SDFF_" in name:
        return "every"
    fail(f"flop {name}: no synthesis suffix tells whether it loads every cycle")


def read_power(folder):
    table = folder / "power" / "instances.tsv"
    report_path = folder / "report.json"
    for path in (table, report_path):
        if not path.is_file():
            fail(f"{path} is missing")
    rows = table.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table}: unexpected header")
    power = {}
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table}: unparsed line: {line[:120]}")
        power[fields[0]] = (fields[1], float(fields[4]), float(fields[5]))
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass" or "power_mw" not in report.get("figures", {}):
        fail(f"{report_path}: the power check did not pass, or gave no power_mw")
    notes = check.get("notes", [])
    blocks = {match[1]: float(match[2]) for note in notes if (match := ENGINE_NOTE.search(note))}
    window = next(((float(match[1]), float(match[2]), float(match[3])) for note in notes if (match := WINDOW_NOTE.search(note))), None)
    return power, report, blocks, window


def breakdown(instances, roots, power, blocks):
    """{(section, unit, group): [instances, flops, watts, leakage watts]} and the kind of each flop group."""
    buffers, gates, source_of = clock_network(instances, roots)
    missing = set(instances) ^ set(power)
    if missing:
        fail(f"the netlist and the power table name different instances, e.g. {sorted(missing)[:3]}")
    rows, widths = {}, {}

    def add(key, name, flops=0):
        entry = rows.setdefault(key, [0, 0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += flops
        entry[2] += power[name][2]
        entry[3] += power[name][1]

    for name, (cell, _) in instances.items():
        if name in buffers:
            source = buffers[name] if buffers[name] in roots else "clock gates"
            add(("clock tree", "", f"clock buffers from {source}"), name)
        elif cell == GATE_CELL:
            add(("clock gates", "", "clock gates"), name)
        elif FLOP_CELL.match(cell):
            unit, register = register_of(name)
            kind = kind_of(name, source_of.get(name), roots)
            add(("flops", unit, f"{register}|{kind}"), name, 1)
            bit = re.sub(r"\$_\w+_$", "", name)
            copies = re.findall(r"\[(\d+)\](?=\.|\[)", bit) if kind != "spare" else [bit]
            widths.setdefault(f"{register}|{kind}", set()).add(tuple(copies))
        elif cell in blocks:
            add(("hardened blocks", "", cell), name)
        elif cell.startswith("RM_IHPSG13_"):
            add(("SRAMs", "", cell), name)
        elif cell.startswith("sg13g2_"):
            add(("other logic", "", "other cells"), name)
        else:
            add(("other", "", cell), name)
    return rows, {group: len(copies) for group, copies in widths.items()}


# LOAD ACTIVITY
def read_loads(path, scope):
    """{register group: (whole %, window %)} from the monitor's LOAD lines of instances under scope."""
    counts = {}
    text = path.read_text() if path.is_file() else fail(f"{path} is missing")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path}: the monitored workload did not pass")
    for line in text.splitlines():
        if not line.startswith("LOAD "):
            continue
        fields = line.split()
        if len(fields) != 7 or not all(field.isdigit() for field in fields[3:]):
            fail(f"{path}: unparsed line: {line}")
        place = fields[1]
        if not place.startswith(scope + "."):
            continue
        place = place[len(scope) + 1:].rpartition(".")[0]
        if scope == "ktp_tb.dut" and place.startswith("u_engine"):
            continue
        # A monitor bound into the level's own module names the register alone.
        group = re.sub(r"\[\d+\]", "[*]", f"{place}.{fields[2]}" if place else fields[2])
        entry = counts.setdefault(group, [0, 0, 0, 0])
        for index in range(4):
            entry[index] += int(fields[3 + index])
    if not counts:
        fail(f"{path}: no LOAD line under {scope}")
    idle = sorted(group for group, entry in counts.items() if not entry[1])
    if idle:
        fail(f"{path}: the monitor of {', '.join(idle)} counted no clock edge")
    return {group: (100 * entry[0] / entry[1], 100 * entry[2] / entry[3] if entry[3] else None) for group, entry in counts.items()}


# TABLE
def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(header, lines):
    widths = [max(len(str(row[index])) for row in [header, *lines]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    return "\n".join([*text, rule])


def main():
    parser = argparse.ArgumentParser(description="Power of one level by clock tree, flop group, clock gate, logic "
                                                 "and SRAM, from sign-off power runs.")
    parser.add_argument("--netlist", required=True, type=Path, help="the level's final netlist")
    parser.add_argument("--run", action="append", required=True, metavar="TITLE=FOLDER",
                        help="a sign-off output folder of a power run, with its column title")
    parser.add_argument("--engine", action="append", default=[], metavar="TITLE=FOLDER",
                        help="for the top: the engine's power run of the same window, for the block sum")
    parser.add_argument("--clock", action="append", default=None, help="clock port (default: clk and pclk)")
    parser.add_argument("--loads", type=Path, help="log of the load monitor's run on the same workload")
    parser.add_argument("--scope", default="ktp_tb.dut", help="the level's instance in the load monitor's run")
    parser.add_argument("--fold-below", type=int, default=0, metavar="FLOPS",
                        help="fold flop groups narrower than this into one row per unit and kind")
    parser.add_argument("--title", default=None)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist)
    roots = [clock for clock in (args.clock or ["clk", "pclk"]) if clock in ports]
    if not roots:
        fail(f"{args.netlist}: none of the clock ports {args.clock or ['clk', 'pclk']} is a port")
    runs = []
    for entry in args.run:
        title, _, folder = entry.partition("=")
        power, report, blocks, window = read_power(Path(folder))
        rows, copies = breakdown(instances, roots, power, blocks)
        runs.append((title, Path(folder), report, blocks, window, rows, copies))
    engines = {}
    for entry in args.engine:
        title, _, folder = entry.partition("=")
        engines[title] = read_power(Path(folder))[1]["figures"]["power_mw"]

    loads = read_loads(args.loads, args.scope) if args.loads else {}

    if args.fold_below:
        narrow = {key for run in runs for key, entry in run[5].items() if key[0] == "flops" and entry[1] < args.fold_below}
        for run in runs:
            for key in narrow & run[5].keys():
                register, kind = key[2].split("|")
                folded = (key[0], key[1], f"{key[1]}: registers under {args.fold_below} bits|{kind}")
                entry, target = run[5].pop(key), run[5].setdefault(folded, [0, 0, 0.0, 0.0])
                target[:] = [target[0] + entry[0], target[1] + entry[1], target[2] + entry[2], target[3] + entry[3]]
                run[6][folded[2]] = 1
    keys = sorted({key for run in runs for key in run[5]},
                  key=lambda key: (["clock tree", "clock gates", "flops", "other logic", "SRAMs", "hardened blocks", "other"].index(key[0]),
                                   key[1], -runs[0][5].get(key, [0, 0, 0.0])[2], key[2]))
    titles = [run[0] for run in runs]
    header = ["group", "kind", "cells", "flops", *[f"{title} mW" for title in titles]]
    if loads:
        header += ["load whole %", "load frame %"]
    lines, subtotal = [], {}
    for key in keys:
        section, unit, group = key
        if section == "hardened blocks":
            continue
        first = next(run[5][key] for run in runs if key in run[5])
        if section == "flops":
            register, kind = group.split("|")
            copies = runs[0][6].get(group, 1)
            width = f"{first[1]}" if copies <= 1 else f"{first[1]} ({copies} x {first[1] // copies})"
            line = [register, KIND_TITLE[kind], first[0], width]
        else:
            line = [group, section, first[0], ""]
        line += [mw(run[5][key][2]) if key in run[5] else "" for run in runs]
        if loads:
            register, _, kind = group.partition("|")
            if kind == "every" and not register.endswith(" bits"):
                line += ["100", "100"]
            elif register in loads:
                line += [f"{share:.2f}" if share is not None else "" for share in loads[register]]
            else:
                line += ["", ""]
        lines.append(line)
        for index, run in enumerate(runs):
            subtotal.setdefault((section, index), 0.0)
            subtotal[(section, index)] += run[5].get(key, [0, 0, 0.0])[2]

    summary = []
    for section in ["clock tree", "clock gates", "flops", "other logic", "SRAMs"]:
        if any((section, index) in subtotal for index in range(len(runs))):
            summary.append([section, "", "", "", *[mw(subtotal.get((section, index), 0.0)) for index in range(len(runs))]])
    own = [sum(entry[2] for key, entry in run[5].items() if key[0] != "hardened blocks") for run in runs]
    summary.append(["own cells", "sum of instances.tsv", "", "", *[mw(watts) for watts in own]])
    summary.append(["of which leakage", "sum of instances.tsv", "", "",
                    *[mw(sum(entry[3] for entry in run[5].values())) for run in runs]])
    summary.append(["leakage_power_mw", "report.json", "", "", *[f"{run[2]['figures']['leakage_power_mw']:.3f}" for run in runs]])

    # The sign-off adds each hardened block's own-run figure to its instances, which the
    # table holds at zero, and prints that figure to four digits only.
    copies, figure = [], []
    for index, run in enumerate(runs):
        count = sum(entry[0] for key, entry in run[5].items() if key[0] == "hardened blocks")
        added = run[2]["figures"]["power_mw"] - own[index] * 1e3
        copies.append(count)
        figure.append(added / count if count else 0.0)
        if not count and abs(added) > 1e-6 * run[2]["figures"]["power_mw"]:
            fail(f"{run[1]}: the instances add up to {own[index] * 1e3:.4f} mW, and power_mw is {run[2]['figures']['power_mw']:.4f}")
        if count and (len(run[3]) != 1 or f"{figure[-1]:.4g}" != f"{next(iter(run[3].values())):.4g}"):
            fail(f"{run[1]}: power_mw less the own cells is {count} x {figure[-1]:.4f} mW, and the report's note says {run[3]}")
    if any(copies):
        block = next(iter(runs[0][3]))
        summary.append([f"{block} as the sign-off adds it", "power_mw less own cells", "", "",
                        *[f"{count} x {each:.3f}" for count, each in zip(copies, figure)]])
    summary.append(["power_mw", "report.json", "", "", *[f"{run[2]['figures']['power_mw']:.3f}" for run in runs]])
    if engines:
        summary.append(["engine figure of the same window", "engine report.json", "", "",
                        *[f"{engines[title]:.3f}" if title in engines else "" for title in titles]])
        summary.append(["block: own cells + engines x that figure", "", "", "",
                        *[f"{own[index] * 1e3 + copies[index] * engines[title]:.3f}" if title in engines else ""
                          for index, title in enumerate(titles)]])
    windows = []
    for title, folder, report, _, window, _, _ in runs:
        length = report["figures"]["workload_ns"]
        text = f"from {window[0]:g} to {window[1]:g} ns of {window[2]:g}" if window else "the whole run"
        windows.append(f"- {title}: {folder}, {text} ({length:g} ns counted)")

    out = [args.title or args.netlist.parent.name, "", *windows, "", table(header, lines), "", table(header[:4 + len(runs)], summary), ""]
    text = "\n".join(out)
    if args.out:
        args.out.write_text(text)
    else:
        print(text)


if __name__ == "__main__":
    main()
