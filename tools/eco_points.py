"""The points that differ between a routed netlist and a patched one, from the
equivalence checker's report, as 'INSTANCE PIN' and 'port NAME' lines."""
import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--ignore", action="append", default=[], help="port pattern that only the routed design drives")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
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

    lines = []
    for point in failing:
        name = point["golden"]
        if name.endswith(":data"):
            lines.append(f"{name[:-len(':data')]} D")
        elif ":" in name:
            print(f"FAIL: eco points: no rule for the point {name}")
            return 1
        elif not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore):
            lines.append(f"port {name}")
    with open(arguments.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print(f"eco points: {len(lines)} changed, {len(failing) - len(lines)} ignored")
    return 0


if __name__ == "__main__":
    sys.exit(main())
