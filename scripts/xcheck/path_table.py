"""Join the flat path-class figures of both corners and both modes into one table."""
import argparse
import os
import sys

GENERATOR = "scripts/xcheck/path_table.py (make check-paths)"

CLASSES = {
    "func": [
        ("bank_read", "bank read"),
        ("table_read", "measurement buffer and noise table read"),
        ("sram_inputs", "SRAM inputs"),
        ("engine_logic", "engine logic"),
        ("engine_to_divider", "engine to divider"),
        ("divider_to_engine", "divider to engine"),
        ("engine_strip", "engine to and from the strip"),
        ("asc_ports", "associator ports"),
        ("obj_ports", "object-list ports"),
        ("apb_ports", "APB ports"),
        ("top_logic", "top logic"),
        ("clock_gate_enable", "clock gate enables"),
    ],
    "shift": [("scan_shift", "scan shift"), ("scan_crossing", "scan chains from an engine into the top"),
              ("clock_gate_enable", "clock gate enables")],
}
# Classes whose failing endpoints fail the check. The others are reported only.
JUDGED = {"clock_gate_enable", "scan_crossing"}
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


def read_session(path):
    session = {"classes": {check: {} for check in CHECKS}, "totals": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                raise ValueError(f"{path}:{number}: line after the end: {line.strip()}")
            if words[0] in ("corner", "mode", "constraints") and len(words) == 2:
                session[words[0]] = words[1]
            elif words[0] == "end" and len(words) == 1:
                ended = True
            elif (words[0] in CHECKS and len(words) == 14 and words[2] == "endpoints" and words[4] == "failing" and words[6] == "worst" and words[8] == "from"
                    and words[10] == "to" and words[12] == "report"):
                session["classes"][words[0]][words[1]] = {
                    "endpoints": int(words[3]),
                    "failing": int(words[5]),
                    "worst": float(words[7]),
                    "from": words[9],
                    "to": words[11],
                    "report": words[13],
                }
            elif words[0] in CHECKS and len(words) >= 4 and words[1] == "held" and words[2].isdigit() and int(words[2]) == len(words) - 3:
                # Clock gate enables that the mode's case analysis holds constant.
                session.setdefault("held", {})[words[0]] = words[3:]
            elif words[0] in CHECKS and words[1:3] == ["total", "endpoints"] and len(words) == 6 and words[4] == "timed":
                session["totals"][words[0]] = (int(words[3]), int(words[5]))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: no end line, so the session stopped early")
    for key in ("corner", "mode", "constraints"):
        if key not in session:
            raise ValueError(f"{path}: no {key} line")
    if session["corner"] not in CORNERS or session["mode"] not in CLASSES:
        raise ValueError(f"{path}: unknown corner {session['corner']} or mode {session['mode']}")

    # Every class, and no other, with the counts adding up to the timed endpoints.
    names = [name for name, _ in CLASSES[session["mode"]]]
    for check in CHECKS:
        found = session["classes"][check]
        missing = [name for name in names if name not in found]
        extra = [name for name in found if name not in names]
        if missing or extra:
            raise ValueError(f"{path}: {check} classes missing: {', '.join(missing) or 'none'};"
                             f" unknown: {', '.join(extra) or 'none'}")
        if check not in session["totals"]:
            raise ValueError(f"{path}: no {check} total")
        counted, timed = session["totals"][check]
        added = sum(figures["endpoints"] for figures in found.values())
        if not counted == timed == added:
            raise ValueError(f"{path}: {check} endpoints {added} in classes, {counted} counted, {timed} timed")
    return session


def format_table(headings, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", help="figure files of the timing sessions, one a corner and mode")
    parser.add_argument("--table", required=True, help="page to write (reStructuredText)")
    args = parser.parse_args()

    sessions = {}
    try:
        for path in args.sessions:
            session = read_session(path)
            key = (session["mode"], session["corner"])
            if key in sessions:
                raise ValueError(f"{path}: a second {session['mode']} session at {session['corner']}")
            sessions[key] = session
        for mode in CLASSES:
            for corner in CORNERS:
                if (mode, corner) not in sessions:
                    raise ValueError(f"no {mode} session at {corner}")
            if sessions[(mode, "slow")]["constraints"] != sessions[(mode, "fast")]["constraints"]:
                raise ValueError(f"the {mode} sessions read different constraints")
    except (OSError, ValueError) as error:
        print(error)
        print("FAIL: no path class table")
        return 1

    # TABLES
    slack_rows = []
    path_rows = []
    for mode in CLASSES:
        for name, label in CLASSES[mode]:
            row = [label]
            for check in CHECKS:
                figures = [sessions[(mode, corner)]["classes"][check][name] for corner in CORNERS]
                row += [f"{entry['worst']:.3f}" for entry in figures]
                row.append(" / ".join(str(entry["failing"]) for entry in figures))
                row.append(" / ".join(str(entry["endpoints"]) for entry in figures))
                corner, worst = min(zip(CORNERS, figures), key=lambda pair: pair[1]["worst"])
                path_rows.append([label, check, corner, f"{worst['worst']:.3f}", f"``{worst['from']}``",
                                  f"``{worst['to']}``", f"``{worst['report']}``"])
            slack_rows.append(row)
    headings = ["class"]
    for check in CHECKS:
        headings += [f"{check} slow (ns)", f"{check} fast (ns)", f"{check} failing, slow / fast",
                     f"{check} endpoints, slow / fast"]

    page = [
        f".. Generated by {GENERATOR} from the routed netlists and extracted parasitics of both levels.",
        "",
        "Flat timing by path class",
        "=========================",
        "",
        f"Functional constraints ``{sessions[('func', 'slow')]['constraints']}``, scan shift"
        f" ``{sessions[('shift', 'slow')]['constraints']}``.",
        "Each endpoint is counted in the class of its worst path at that corner, and failing endpoints have a negative"
        " slack.",
        "",
    ] + format_table(headings, slack_rows) + [
        "",
        "Worst path of each class",
        "------------------------",
        "",
        "The path is taken at the corner where the class is worst, and its report file lies beside this page.",
        "",
    ] + format_table(["class", "check", "corner", "slack (ns)", "startpoint", "endpoint", "report"], path_rows)
    held_lines = []
    for (mode, corner), session in sorted(sessions.items()):
        for check, names in sorted(session.get("held", {}).items()):
            held_lines.append(f"- {mode} at {corner}, {check}: {len(names)} ({', '.join(f'``{name}``' for name in names)})")
    if held_lines:
        page += ["", "Clock gate enables held constant", "--------------------------------", "",
                 "These gates have no enable check in the session, because the mode's case analysis holds"
                 " their enable at the value given; every other gate has one.", ""] + held_lines
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(page) + "\n")

    # SUMMARY
    print(f"{'class':<40} {'setup slow':>10} {'setup fast':>10} {'hold slow':>10} {'hold fast':>10} {'failing':>8}")
    failing = 0
    for mode in CLASSES:
        for name, label in CLASSES[mode]:
            figures = [sessions[(mode, corner)]["classes"][check][name] for check in CHECKS for corner in CORNERS]
            count = sum(entry["failing"] for entry in figures)
            failing += count
            print(f"{label:<40} " + " ".join(f"{entry['worst']:>10.3f}" for entry in figures) + f" {count:>8}")
    print(f"written {args.table}")
    judged_failing = []
    for (mode, corner), session in sorted(sessions.items()):
        for check in CHECKS:
            for name in sorted(JUDGED):
                figures = session["classes"][check].get(name)
                if figures and figures["failing"]:
                    judged_failing.append(f"{name} {check} in {mode} at {corner}: {figures['failing']} failing,"
                                          f" worst {figures['worst']:.3f} ns to {figures['to']}")
    if judged_failing:
        for line in judged_failing:
            print(line)
        print(f"FAIL: {len(judged_failing)} judged class checks have failing endpoints")
        return 1
    print(f"PASS: every timed endpoint of the {len(sessions)} sessions in exactly one class, no failing"
          f" endpoint in {', '.join(sorted(JUDGED))}; {failing} failing endpoints over both checks and corners,"
          " of which those of other classes are reported and not judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
