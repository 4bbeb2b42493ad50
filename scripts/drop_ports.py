"""Copy a flat structural netlist with some ports turned into internal wires, and
optionally without the instances of some cells that have no function, such as
antenna diodes or unused spare cells."""
import argparse
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in the netlist: {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(rf"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s+)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\3{port};", text, count=1)
        if count != 1:
            sys.exit(f"no declaration of port {port}")
    return text


OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO"}


def drop_cells(text, masters, prefixes):
    dropped = []
    for master in masters:
        pattern = re.compile(rf"^\s*{re.escape(master)}\s+\S+\s*\(.*?\);\s*\n", re.M | re.S)
        text, count = pattern.subn("", text)
        if not count:
            sys.exit(f"no instance of {master}")
        dropped.append(f"{count} {master}")
    # A net that a dropped instance drove but that still has loads, such as the
    # next scan input after a spare flop, is tied low.
    for prefix in prefixes:
        pattern = re.compile(rf"^\s*\S+\s+\\?{re.escape(prefix)}\S*\s*\((.*?)\);\s*\n", re.M | re.S)
        driven = []
        for match in pattern.finditer(text):
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", match.group(1)):
                if pin in OUTPUT_PINS:
                    driven.append(net)
        # A release without spares is compared as it is.
        text, count = pattern.subn("", text)
        dropped.append(f"{count} {prefix}*")
        ties = "".join(f" assign {net} = 1'b0;\n" for net in driven
                       if re.search(rf"\(\s*{re.escape(net)}\s*\)", text))
        text = re.sub(r"^endmodule", lambda match: ties + match.group(0), text, count=1, flags=re.M)
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="port to drop (repeatable)")
    parser.add_argument("--cell", action="append", default=[], help="cell whose instances are dropped (repeatable)")
    parser.add_argument("--instances", action="append", default=[], help="name prefix of instances to drop (repeatable)")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    text, dropped = drop_cells(drop_ports(text, args.port), args.cell, args.instances)
    with open(args.output, "w") as handle:
        handle.write(text)
    if dropped:
        print(f"{args.netlist}: {', '.join(args.port)} made internal, instances dropped: {', '.join(dropped)}")


if __name__ == "__main__":
    main()
