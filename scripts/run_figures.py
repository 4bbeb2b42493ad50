import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def figure(report, name, scale=1.0, digits=3):
    figures = report["figures"]
    if name not in figures:
        fail(f"{report['name']}: no figure {name}")
    return f"{figures[name] * scale:,.{digits}f}"


def frozen_figure(report, name):
    """A figure of the frozen check, which only an ECO's run has."""
    if report["checks"].get("frozen", {}).get("status") in (None, "na", "n/a", "N/A"):
        return "-"
    return figure(report, name, digits=0)


# WORST PATHS
# Every path of a report, with its slack, and the worst one.
def worst_path(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"([-0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack):
            fail(f"{path}: a path without endpoint, group or slack")
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1)))
    if not paths:
        fail(f"{path}: no path")
    return min(paths)


# OVERFLOW
# The last overflow line of the flow's global route, or of the ECO's incremental
# one, which names only the gcell edges over the adjusted capacity.
def overflow(log):
    if not os.path.exists(log):
        fail(f"{log} is missing")
    text = open(log).readlines()
    lines = [line for line in text if "Overflow:" in line] or [line for line in text if "gcell edges exceed" in line]
    if not lines:
        fail(f"{log}: no overflow line")
    return re.sub(r"^\[INFO GRT-\d+\] (Overflow: )?", "", lines[-1].strip())


ROUTE_LOGS = {"ktp_engine": "route.log", "ktp_top": "route.log", "ktp_top_eco": "eco.log",
              "ktp_engine_130": "route.log", "ktp_top_130": "route.log"}
ENGINES = ("ktp_engine", "ktp_engine_130")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--build", default="build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--levels", nargs="+", default=["ktp_engine", "ktp_top"], choices=sorted(ROUTE_LOGS))
    arguments = parser.parse_args()
    levels = arguments.levels

    reports = {}
    for level in levels:
        reports[level] = load(os.path.join(arguments.signoff, level, "report.json"))

    rows = [
        ("verdict", lambda r: r["verdict"]),
        ("checks passed", lambda r: str(sum(1 for c in r["checks"].values() if c["status"] == "pass"))),
        ("checks failed", lambda r: str(sum(1 for c in r["checks"].values() if c["status"] == "fail"))),
        ("setup slack, slow (ns)", lambda r: figure(r, "setup_slack_ns")),
        ("hold slack, worst of both modes (ns)", lambda r: figure(r, "hold_slack_ns")),
        ("hold slack, functional, fast (ns)", lambda r: figure(r, "hold_slack_func_fast_1p32V_m40C_ns")),
        ("hold slack, scan shift, fast (ns)", lambda r: figure(r, "hold_slack_shift_fast_1p32V_m40C_ns")),
        ("clock latency, slow (ns)", lambda r: figure(r, "clock_latency_ns")),
        ("clock skew (ns)", lambda r: figure(r, "clock_skew_ns")),
        ("port register skew (ns)", lambda r: figure(r, "port_skew_ns")),
        ("synthesized cells", lambda r: figure(r, "synth_cells", digits=0)),
        ("placed cells", lambda r: figure(r, "placed_cells", digits=0)),
        ("die (um)", lambda r: f"{figure(r, 'die_width_um', digits=2)} x {figure(r, 'die_height_um', digits=2)}"),
        ("die area (um2)", lambda r: figure(r, "die_area_um2", digits=0)),
        ("cell area (um2)", lambda r: figure(r, "cell_area_um2", digits=0)),
        ("engine utilization (%)", lambda r: figure(r, "utilisation_pct", digits=1) if r["name"] in ENGINES else "-"),
        ("wire length (um)", lambda r: figure(r, "wire_length_um", digits=0)),
        ("router violations", lambda r: figure(r, "router_violations", digits=0)),
        ("power (mW)", lambda r: figure(r, "power_mw", digits=2)),
        ("IR drop (%)", lambda r: figure(r, "ir_drop_pct", digits=3)),
        ("mutants caught (%)", lambda r: figure(r, "mutants_percent", digits=1)),
        ("control mutants caught (%)", lambda r: figure(r, "control_mutants_percent", digits=1)),
        ("frame cycles", lambda r: figure(r, "bench_frame_cycles", digits=0)),
        ("divider round trip (cycles)", lambda r: figure(r, "bench_div_round_trip_cycles", digits=0)),
        ("ECO: cells added", lambda r: frozen_figure(r, "cells_added")),
        ("ECO: cells removed", lambda r: frozen_figure(r, "cells_removed")),
        ("ECO: cells resized", lambda r: frozen_figure(r, "cells_resized")),
        ("ECO: cells moved", lambda r: frozen_figure(r, "cells_moved")),
        ("ECO: nets rerouted", lambda r: frozen_figure(r, "nets_rerouted")),
    ]
    out = [f".. Generated by scripts/run_figures.py from the sign-off reports and route logs of run {arguments.run}.", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - figure"] + [f"     - ``{level}``" for level in levels]
    for name, read in rows:
        out += [f"   * - {name}"] + [f"     - {read(reports[level])}" for level in levels]
    out += ["   * - global route overflow"]
    out += [f"     - {overflow(os.path.join(arguments.build, level, 'logs', ROUTE_LOGS[level]))}" for level in levels]
    out += ["", "Worst paths of each mode and corner, as sign-off timed them::", ""]
    for level in levels:
        for mode in ("func", "shift"):
            for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
                for check in ("setup", "hold"):
                    slack, start, end, group = worst_path(
                        os.path.join(arguments.signoff, level, "timing", mode, corner, f"{check}.rpt"))
                    out.append(f"   {level} {mode} {corner} {check} {slack:+.3f} ns ({group}) {start} -> {end}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
