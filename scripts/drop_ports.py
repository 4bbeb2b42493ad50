"""Copy a flat structural netlist with some ports turned into internal wires."""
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True, help="port to drop (repeatable)")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(drop_ports(text, args.port))


if __name__ == "__main__":
    main()
