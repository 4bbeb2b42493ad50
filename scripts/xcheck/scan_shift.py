"""Trace every scan chain of a stitched netlist and shift a pattern through each one in simulation."""
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, NetlistError, read_liberty, read_verilog  # noqa: E402
from simulate import bench_path, kit_macro_models, run_simulation  # noqa: E402

STEP_LIMIT = 200000


# TRACING
def scan_data_pin(cell):
    if cell.state != "ff":
        return None
    for pin in ("SCD", "SI", "TI"):
        if cell.directions.get(pin) == "input":
            return pin
    return None


def output_inverts(cell, pin):
    function = cell.functions.get(pin, "").replace(" ", "")
    nodes = cell.state_nodes
    if function in (nodes[0], f"({nodes[0]})"):
        return False
    if len(nodes) > 1 and function in (nodes[1], f"({nodes[1]})"):
        return True
    if function in (f"!{nodes[0]}", f"(!{nodes[0]})"):
        return True
    raise NetlistError(f"{cell.name}.{pin}: output function {function!r} not understood")


def trace_chain(design, chain):
    """Walk back from scan_out[chain] to scan_in[chain]. Returns the flops in shift
    order and whether the data arrives inverted."""
    start = f"scan_out[{chain}]"
    if start not in design.ports:
        raise NetlistError(f"no port {start}")
    net = design.ports[start][1]
    flops = []
    seen = set()
    inverted = False
    for _ in range(STEP_LIMIT):
        source, pin = design.driver_of(net)
        if source == "CONSTANT":
            raise NetlistError(f"chain {chain}: the path from {start} ends on a constant {pin} after {len(flops)} flops")
        if source == "PORT":
            if pin != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain}: the path from {start} reaches port {pin}")
            flops.reverse()
            return flops, inverted
        master = design.instances[source][0]
        cell = design.cells.get(master)
        if cell is None:
            raise NetlistError(f"chain {chain}: {source} ({master}) has no Liberty view")
        follower = cell.follower()
        scan_pin = scan_data_pin(cell)
        if follower:
            inverted ^= follower[2]
            net = design.net_of(source, follower[0])
        elif scan_pin:
            if source in seen:
                raise NetlistError(f"chain {chain}: loop through {source}")
            seen.add(source)
            flops.append(source)
            inverted ^= output_inverts(cell, pin)
            net = design.net_of(source, scan_pin)
        elif cell.state == "latch" and cell.data_in:
            inverted ^= output_inverts(cell, pin)
            net = design.net_of(source, cell.data_in)
        else:
            raise NetlistError(f"chain {chain}: the path from {start} reaches {source} ({master}) pin {pin}")
    raise NetlistError(f"chain {chain}: no end after {STEP_LIMIT} steps")


def clock_root(design, instance, clock_pin="CLK"):
    net = design.net_of(instance, clock_pin)
    for _ in range(256):
        source, pin = design.driver_of(net)
        if source == "PORT":
            return pin
        if source == "CONSTANT":
            return f"constant {pin}"
        cell = design.cells.get(design.instances[source][0])
        follower = cell.follower() if cell else None
        if follower:
            net = design.net_of(source, follower[0])
        elif cell and cell.clock_pin:
            net = design.net_of(source, cell.clock_pin)
        else:
            return f"{source} ({design.instances[source][0]})"
    return "a clock path without end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="ktp_top")
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlists, every level")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty files")
    parser.add_argument("--models", action="append", default=[], help="cell models for the simulation")
    parser.add_argument("--clocks", default="clk,pclk", help="clock ports that the bench drives, in its order")
    parser.add_argument("--out", required=True, help="folder for the file list, arguments and log")
    parser.add_argument("--simulator", default=os.environ.get("XCHECK_SIMULATOR", ""),
                        help="simulator command, completed with a file list and plusargs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--trace-only", action="store_true", help="stop after tracing")
    parser.add_argument("--lengths", help="file that takes each chain's flop count")
    parser.add_argument("--balance", type=float,
                        help="longest chain of the balanced clock above the mean of its chains, at most (0.05 for 5%%)")
    parser.add_argument("--balance-clock", default="clk", help="clock whose chains are balanced")
    args = parser.parse_args()

    failures = []
    for path in args.netlist + args.liberty + args.models:
        if not os.path.isfile(path):
            print(f"missing input {path}")
            print("FAIL: scan shift not run")
            return 1
    try:
        cells = read_liberty(args.liberty)
        modules = read_verilog(args.netlist)
        design = Design(modules, args.top, cells)
    except (NetlistError, OSError) as error:
        print(f"netlist: {error}")
        print("FAIL: scan shift not run")
        return 1

    # CHAINS
    outputs = sorted((int(re.match(r"scan_out\[(\d+)\]", bit).group(1)) for bit in design.ports
                      if re.match(r"scan_out\[\d+\]$", bit)))
    if not outputs or outputs != list(range(len(outputs))):
        print(f"scan_out bits {outputs} are not numbered from 0")
        print("FAIL: scan shift not run")
        return 1
    clocks = args.clocks.split(",")
    scan_flops = {name for name, (master, _) in design.instances.items()
                  if master in cells and scan_data_pin(cells[master])}
    plusargs = [f"+chains={len(outputs)}"]
    lengths = {}
    on_chains = set()
    print(f"{'chain':>5} {'flops':>6} {'clock':>6} {'inverts':>7}  first and last flop")
    for chain in outputs:
        try:
            flops, inverted = trace_chain(design, chain)
            roots = {clock_root(design, flop) for flop in flops}
        except NetlistError as error:
            failures.append(str(error))
            print(f"{chain:>5} {'-':>6} {'-':>6} {'-':>7}  {error}")
            continue
        clock = roots.pop() if len(roots) == 1 else None
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        elif clock not in clocks:
            failures.append(f"chain {chain}: clocked from {', '.join(sorted(roots | {str(clock)}))}, "
                            f"not one of {', '.join(clocks)}")
        overlap = on_chains.intersection(flops)
        if overlap:
            failures.append(f"chain {chain} shares {len(overlap)} flops with another chain")
        on_chains.update(flops)
        ends = f"{flops[0]} ... {flops[-1]}" if flops else ""
        print(f"{chain:>5} {len(flops):>6} {str(clock):>6} {'yes' if inverted else 'no':>7}  {ends}")
        lengths[chain] = (len(flops), clock)
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}",
                     f"+pclk{chain}={clocks.index(clock) if clock in clocks else 0}"]
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops are on the chains")

    if failures:
        for failure in failures:
            print(f"trace: {failure}")
        print("FAIL: scan chains do not trace")
        return 1

    # BALANCE
    if args.balance is not None:
        counts = [count for count, clock in lengths.values() if clock == args.balance_clock]
        if not counts:
            print(f"FAIL: no chain on {args.balance_clock} to balance")
            return 1
        mean = sum(counts) / len(counts)
        longest = max(counts)
        excess = longest / mean - 1
        print(f"balance: {len(counts)} chains on {args.balance_clock}, mean {mean:.1f}, longest {longest} "
              f"({excess:+.1%}), limit {args.balance:+.0%}")
        if excess > args.balance:
            print(f"FAIL: the longest chain on {args.balance_clock} is {excess:.1%} above the mean")
            return 1

    if args.lengths:
        os.makedirs(os.path.dirname(os.path.abspath(args.lengths)), exist_ok=True)
        with open(args.lengths, "w") as handle:
            for chain, (count, clock) in sorted(lengths.items()):
                handle.write(f"chain {chain} flops {count}\n")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.args"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    if args.trace_only:
        print("PASS: every chain traces from scan_in to scan_out (not simulated)")
        return 0

    # SHIFT
    if not args.simulator:
        print("no simulator command given")
        print("FAIL: scan shift not simulated")
        return 1
    files = args.models + kit_macro_models(args.netlist) + args.netlist + [bench_path()]
    verdict, lines = run_simulation(shlex.split(args.simulator), files, ["+mode=shift"] + plusargs,
                                    args.out, "shift", args.timeout)
    intact = 0
    for line in lines:
        if re.match(r"chain \d+:", line):
            print(line)
            intact += "intact" in line
    if verdict != "PASS" or intact != len(outputs):
        print(f"FAIL: {intact} of {len(outputs)} chains shift intact ({verdict})")
        return 1
    print(f"PASS: {len(outputs)} chains shift intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
