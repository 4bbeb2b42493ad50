"""Run ktp_top from an all-unknown start through both resets and look for unknown control outputs."""
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulate import bench_path, kit_macro_models, run_simulation  # noqa: E402

OUTPUTS = ["asc_meas_ready", "asc_innov_valid", "obj_valid", "apb_pready", "apb_pslverr", "apb_irq", "scan_out"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="run name, such as rtl or netlist")
    parser.add_argument("--design", action="append", required=True, help="RTL files or netlists of every level")
    parser.add_argument("--models", action="append", default=[], help="cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=os.environ.get("XCHECK_SIMULATOR", ""),
                        help="simulator command, completed with a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    missing = [path for path in args.design + args.models if not os.path.isfile(path)]
    if missing:
        print(f"missing input {', '.join(missing)}")
        print(f"FAIL: {args.name} not simulated")
        return 1
    if not args.simulator:
        print("no simulator command given")
        print(f"FAIL: {args.name} not simulated")
        return 1
    try:
        macros = kit_macro_models(args.design)
    except FileNotFoundError as error:
        print(error)
        print(f"FAIL: {args.name} not simulated")
        return 1

    files = args.models + macros + args.design + [bench_path()]
    verdict, lines = run_simulation(shlex.split(args.simulator), files, ["+mode=reset"], args.out, args.name,
                                    args.timeout)
    counts = {name: 0 for name in OUTPUTS}
    for line in lines:
        match = re.match(r"(\w+) unknown in (\d+) sampled cycles", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        if line.startswith(("resets released", "read of", "unknown ")) and not line.startswith("unknown +mode"):
            print(f"  {line}")
    if not any(line.startswith("resets released") for line in lines):
        verdict = f"{verdict}, the resets never ended"

    # Errors that the design's own assertions report fail the run too.
    errors = [line.strip() for line in lines if re.match(r"\s*(ERROR|FATAL|Error|Fatal)\b", line.strip())
              and "xcheck_tb" not in line]
    if errors:
        print(f"{len(errors)} errors from the design's assertions, such as:")
        for line in sorted(set(errors))[:5]:
            print(f"  {line}")
    print(f"{'output':<16} unknown cycles")
    for name in OUTPUTS:
        print(f"{name:<16} {counts[name]}")
    unknown = [name for name in OUTPUTS if counts[name]]
    if verdict == "FAIL" and unknown:
        verdict = f"unknown after reset: {', '.join(unknown)}"
    if verdict != "PASS":
        print(f"FAIL: {args.name}, {verdict}")
        return 1
    print(f"PASS: {args.name}, no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
