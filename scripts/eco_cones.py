"""Functional ECO patch: the fan-in cones of the changed register inputs and output
ports, copied from a newly synthesized netlist down to the registers, macros and
ports that the routed design shares with it, and written as Tcl edits of the
routed database for flow/common/eco.tcl."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck"))
from netlist import Design, NetlistError, read_liberty, read_verilog  # noqa: E402


def plain(name):
    return name[1:] if name.startswith("\\") else name


def add_bus_directions(cells, paths, modules):
    """Directions of bus bits, which the Liberty reader leaves out for macros."""
    buses = {}
    for path in paths:
        cell = bus = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)', line)
                if match:
                    cell, bus = match.group(1), None
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?(\w+)', line)
                if match:
                    bus = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and bus:
                    buses[(cell, bus)] = match.group(1)
                    bus = None
    for module in modules:
        for master, _, pins in module.instances:
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if pin in cell.directions or (master, pin) not in buses:
                    continue
                for index in range(len(bits)):
                    cell.directions[f"{pin}[{index}]"] = buses[(master, pin)]


def is_leaf(cell):
    """Registers, clock gates, macros and blocks: cells whose outputs are not a
    function of their inputs alone."""
    return cell is None or cell.state is not None or cell.clock_pin is not None or \
        any(pin not in cell.functions for pin in cell.outputs())


def read_changed(path):
    changed = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                raise NetlistError(f"{path}: expected 'INSTANCE PIN' or 'port NAME', found {line.strip()!r}")
            changed.append(tuple(words))
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--changed", required=True,
                        help="the register inputs ('INSTANCE PIN') and output ports ('port NAME') that differ")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    parser.add_argument("--report", required=True, help="list of the changed inputs and the new cells")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed_modules = read_verilog([arguments.routed])
    patched_modules = read_verilog([arguments.patched])
    for modules, path in ((routed_modules, arguments.routed), (patched_modules, arguments.patched)):
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} not in {path}")
    add_bus_directions(cells, arguments.liberty, [routed_modules[arguments.top], patched_modules[arguments.top]])
    routed = Design(routed_modules, arguments.top, cells)
    patched = Design(patched_modules, arguments.top, cells)
    routed_instances = {plain(name) for name in routed.instances}
    patched_instances = {plain(name): name for name in patched.instances}

    changed = read_changed(arguments.changed)
    if not changed:
        raise NetlistError(f"{arguments.changed} names no changed input")

    # NEW GATES
    # The copy ends at register, macro and port outputs, which keep their names.
    new_cells = {}                 # patched instance: new name
    new_nets = {}                  # patched net: new name
    edits = []

    def reference_of(net):
        net = patched.find(net)
        if net in ("0", "1", "x"):
            raise NetlistError("the patch needs a constant, which the edits do not make")
        if net in new_nets:
            return ("net", new_nets[net])
        drivers = patched.driver.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"net {net} of the patched netlist has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "PORT":
            return ("port", pin)
        if is_leaf(cells.get(patched.instances[instance][0])):
            if plain(instance) not in routed_instances:
                raise NetlistError(f"{plain(instance)} drives the patch but is not in the routed design")
            return ("pin", plain(instance), pin)
        build_gate(instance)
        return ("net", new_nets[net])

    def build_gate(instance):
        master, pins = patched.instances[instance]
        name = f"{arguments.prefix}_cell_{len(new_cells)}"
        new_cells[instance] = name
        edits.append(f"eco_add_cell {{{name}}} {master}")
        cell = cells[master]
        for pin in cell.outputs():
            if pin not in pins:
                continue
            net = patched.find(pins[pin])
            new_nets[net] = f"{arguments.prefix}_net_{len(new_nets)}"
            edits.append(f"eco_add_net {{{new_nets[net]}}}")
            edits.append(f"eco_connect {{{name}}} {pin} net {{{new_nets[net]}}}")
        for pin in sorted(cell.inputs()):
            reference = reference_of(pins[pin])
            edits.append(f"eco_connect {{{name}}} {pin} {' '.join('{' + part + '}' for part in reference)}")

    load_edits = []
    for kind, name in changed:
        if kind == "port":
            if name not in patched.ports or patched.ports[name][0] != "output":
                raise NetlistError(f"{name} is not an output port of the patched netlist")
            reference = reference_of(patched.ports[name][1])
            target = f"port {{{name}}} -"
        else:
            instance, pin = kind, name
            if instance not in patched_instances or instance not in routed_instances:
                raise NetlistError(f"changed input {instance}/{pin} is not in both netlists")
            reference = reference_of(patched.net_of(patched_instances[instance], pin))
            target = f"pin {{{instance}}} {pin}"
        load_edits.append(f"eco_move_load {target} {' '.join('{' + part + '}' for part in reference)}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {arguments.patched} and {arguments.changed}.\n")
        for line in edits + load_edits:
            handle.write(line + "\n")
    with open(arguments.report, "w") as handle:
        handle.write(f"changed inputs {len(changed)}\n")
        for kind, name in changed:
            handle.write(f"  {kind} {name}\n")
        handle.write(f"new cells {len(new_cells)}\n")
        for instance, name in sorted(new_cells.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
            handle.write(f"  {name} {patched.instances[instance][0]} (patched netlist {plain(instance)})\n")
    print(f"eco cones: {len(changed)} changed inputs, {len(new_cells)} new cells, {len(new_nets)} new nets")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL: eco cones: {error}")
        sys.exit(1)
