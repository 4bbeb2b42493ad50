"""The points that differ between a routed netlist and a patched one, from the
equivalence checker's report, as 'INSTANCE PIN' and 'port NAME' lines, and the
patched netlist's registers that the routed one lacks, as 'new INSTANCE' lines."""
import argparse
import fnmatch
import json
import sys

# Register points whose change is patched at the register's data input. A clear or
# set point also goes to D: the gate netlists carry synchronous resets in the data
# logic, and scripts/eco_cones.py fails if the register's other inputs differ.
REGISTER_POINTS = ("data", "clear", "set")


def register_of(name):
    instance, _, kind = name.rpartition(":")
    return instance if instance and kind in REGISTER_POINTS else None


def judge_equal(report, out):
    """Fail unless the checker paired every register and found every point equal."""
    diagnosis = report.get("diagnosis") or {}
    failing = [point.get("golden") for point in diagnosis.get("failing") or []]
    with open(out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in failing))
    registers = report.get("registers") or {}
    failures = []
    unmatched = diagnosis.get("unmatched") or []
    for entry in unmatched[:20]:
        failures.append(f"register {entry.get('register')} of the {entry.get('design')} netlist has no partner"
                        f" ({entry.get('cause')})")
    if len(unmatched) > 20:
        failures.append(f"{len(unmatched)} registers without a partner in all")
    found = diagnosis.get("failing_found", len(failing))
    failures += [f"differs: {name}" for name in failing[:20]]
    if found > 20:
        failures.append(f"{found} points differ in all, {len(failing)} of them listed in {out}")
    for suspect in diagnosis.get("suspects") or []:
        failures.append(f"suspect cell {suspect.get('cell')} ({suspect.get('type')})")
    if report.get("verdict") != "EQUIVALENT":
        failures.append(f"verdict {report.get('verdict')}: {report.get('why')}")
    elif registers.get("unpaired") != [0, 0] or not registers.get("paired"):
        failures.append(f"{registers.get('paired')} registers paired, {registers.get('unpaired')} unpaired")
    for failure in failures:
        print(f"FAIL: eco points: {failure}")
    if failures:
        return 1
    print(f"eco points: {registers['paired']} registers paired, every point equal; {report.get('claim')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--ignore", action="append", default=[], help="port pattern that only the routed design drives")
    parser.add_argument("--spare", action="append", default=[],
                        help="pattern of the routed design's spare flops, which have no partner (default spare_*)")
    parser.add_argument("--paired", action="store_true",
                        help="the netlists must be equal: every register paired and no point different")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    spares = arguments.spare or ["spare_*"]

    with open(arguments.report) as handle:
        report = json.load(handle)
    roles = {design.get("role"): design.get("inputs", []) for design in report.get("designs", [])}
    if not any(path.endswith("patched.v") for path in roles.get("golden", [])):
        print(f"FAIL: eco points: the report's golden design is not the patched netlist ({roles.get('golden')})")
        return 1
    if arguments.paired:
        return judge_equal(report, arguments.out)
    diagnosis = report.get("diagnosis") or {}
    if report.get("verdict") == "EQUIVALENT":
        failing = []
    elif diagnosis.get("undecided") or "failing" not in diagnosis:
        print(f"FAIL: eco points: the checker left points undecided ({report.get('why')})")
        return 1
    else:
        failing = diagnosis["failing"]
    if len(failing) != diagnosis.get("failing_found", len(failing)):
        print("FAIL: eco points: the report lists fewer failing points than it found")
        return 1

    # FAILING POINTS
    # A register point that the checker paired across two registers names both.
    lines = []
    ignored = 0
    for point in failing:
        name = point["golden"]
        if register_of(name):
            registers = [register_of(name)]
            partner = point.get("candidate", name)
            if partner != name:
                if not register_of(partner):
                    print(f"FAIL: eco points: {name} is paired with {partner}, which is no register point")
                    return 1
                registers.append(register_of(partner))
            lines += [f"{register} D" for register in registers]
        elif ":" in name:
            print(f"FAIL: eco points: no rule for the point {name}")
            return 1
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore):
            ignored += 1
        else:
            lines.append(f"port {name}")

    # UNPAIRED REGISTERS
    new = []
    for entry in diagnosis.get("unmatched") or []:
        design, register, cause = entry.get("design"), entry.get("register"), entry.get("cause")
        if cause != "no partner" or not register:
            print(f"FAIL: eco points: no rule for the unmatched register {register} ({cause})")
            return 1
        if design == "golden":
            new.append(f"new {register}")
        elif design != "candidate":
            print(f"FAIL: eco points: unmatched register {register} of an unknown design {design}")
            return 1
        elif not any(fnmatch.fnmatchcase(register, pattern) for pattern in spares):
            print(f"FAIL: eco points: the routed register {register} has no partner in the patched netlist")
            return 1

    lines = list(dict.fromkeys(lines + new))
    with open(arguments.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"eco points: {len(lines) - len(new)} changed, {len(new)} new registers, {ignored} ignored")
    return 0


if __name__ == "__main__":
    sys.exit(main())
