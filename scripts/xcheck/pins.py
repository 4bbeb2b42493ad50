"""Compare the die box and every pin of an abstract with those of a reference abstract."""
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class ReadError(Exception):
    pass


def number(word, path, line_number):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise ReadError(f"{path}:{line_number}: {word} is no number") from None


def text(value):
    return f"{value.normalize():f}"


# LEF READER
# Every line inside the macro must be understood. Antenna figures and the
# obstructions are read past, since they follow the routing of each build.
def read_abstract(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    macros = []
    macro = pin = port = None
    block = None
    for line_number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{line_number}"

        if block == "units":
            if keyword == "END":
                block = None
            continue
        if block == "obs":
            if keyword == "END":
                block = None
            elif keyword == "RECT":
                macro["obstructions"] += 1
            continue

        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS":
                block = "units"
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "statements": {}, "size": None, "origin": None,
                         "pins": {}, "obstructions": 0}
                continue
            if words == ["END", "LIBRARY"]:
                continue
            raise ReadError(f"{where}: not read: {line.strip()}")

        if pin is None:
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                macro["statements"][keyword] = " ".join(words[1:-1])
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro["size"] = (number(words[1], path, line_number), number(words[3], path, line_number))
            elif keyword == "ORIGIN" and len(words) == 4 and words[3] == ";":
                macro["origin"] = (number(words[1], path, line_number), number(words[2], path, line_number))
            elif keyword == "OBS":
                block = "obs"
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise ReadError(f"{where}: pin {words[1]} given twice")
                pin = {"name": words[1], "DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
            elif words == ["END", macro["name"]]:
                macros.append(macro)
                macro = None
            else:
                raise ReadError(f"{where}: not read: {line.strip()}")
            continue

        if port is None:
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                pin[keyword] = words[1]
            elif keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT" and len(words) == 1:
                port = {"layer": None, "shapes": []}
            elif words == ["END", pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            else:
                raise ReadError(f"{where}: not read: {line.strip()}")
            continue

        if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
            port["layer"] = words[1]
        elif keyword == "RECT" and len(words) == 6 and words[5] == ";" and port["layer"]:
            x1, y1, x2, y2 = (number(word, path, line_number) for word in words[1:5])
            port["shapes"].append((port["layer"], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif words == ["END"]:
            pin["ports"].append(port["shapes"])
            port = None
        else:
            raise ReadError(f"{where}: not read: {line.strip()}")

    if block or macro or pin or port:
        raise ReadError(f"{path}: ends inside a block")
    if len(macros) != 1:
        raise ReadError(f"{path}: {len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None:
        raise ReadError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise ReadError(f"{path}: macro {macro['name']} holds no pins")
    for name, entry in macro["pins"].items():
        if not any(entry["ports"]):
            raise ReadError(f"{path}: pin {name} has no shape")
    return macro


# COMPARISON
def describe(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} {text(x2 - x1)} x {text(y2 - y1)} at ({text(x1)} {text(y1)})"


def compare_shapes(view_shapes, reference_shapes):
    view_only = list((Counter(view_shapes) - Counter(reference_shapes)).elements())
    reference_only = list((Counter(reference_shapes) - Counter(view_shapes)).elements())
    notes = []

    # A shape of the same layer and size is taken as moved, to its nearest partner.
    for shape in sorted(view_only):
        layer, x1, y1, x2, y2 = shape
        partners = [other for other in reference_only
                    if other[0] == layer and other[3] - other[1] == x2 - x1 and other[4] - other[2] == y2 - y1]
        if not partners:
            continue
        partner = min(partners, key=lambda other: abs(other[1] - x1) + abs(other[2] - y1))
        reference_only.remove(partner)
        view_only.remove(shape)
        notes.append(f"{describe(partner)} moved by ({text(x1 - partner[1])} {text(y1 - partner[2])})"
                     f" to ({text(x1)} {text(y1)})")

    notes += [f"{describe(shape)} only in the view" for shape in sorted(view_only)]
    notes += [f"{describe(shape)} only in the reference" for shape in sorted(reference_only)]
    return notes


def compare_pin(view, reference):
    notes = []
    for keyword in ("DIRECTION", "USE", "SHAPE"):
        if view[keyword] != reference[keyword]:
            notes.append(f"{keyword.lower()} {view[keyword]} against {reference[keyword]}")

    view_shapes = [shape for port in view["ports"] for shape in port]
    reference_shapes = [shape for port in reference["ports"] for shape in port]
    view_layers = sorted({shape[0] for shape in view_shapes})
    reference_layers = sorted({shape[0] for shape in reference_shapes})
    if view_layers != reference_layers:
        notes.append(f"layers {' '.join(view_layers)} against {' '.join(reference_layers)}")
    if len(view["ports"]) != len(reference["ports"]):
        notes.append(f"{len(view['ports'])} ports against {len(reference['ports'])}")
    notes += compare_shapes(view_shapes, reference_shapes)
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="LEF abstract to check")
    parser.add_argument("reference", help="LEF abstract that it must match")
    args = parser.parse_args()

    try:
        view = read_abstract(args.view)
        reference = read_abstract(args.reference)
    except (OSError, UnicodeDecodeError, ReadError) as error:
        print(error)
        print("FAIL: pins not compared")
        return 1
    print(f"view      {args.view}")
    print(f"reference {args.reference}")
    differences = 0

    # MACRO AND DIE BOX
    origin_view = view["origin"] or (Decimal(0), Decimal(0))
    origin_reference = reference["origin"] or (Decimal(0), Decimal(0))
    rows = [
        ("macro", view["name"], reference["name"]),
        ("class", view["statements"].get("CLASS"), reference["statements"].get("CLASS")),
        ("foreign", view["statements"].get("FOREIGN"), reference["statements"].get("FOREIGN")),
        ("size", " x ".join(map(text, view["size"])), " x ".join(map(text, reference["size"]))),
        ("origin", " ".join(map(text, origin_view)), " ".join(map(text, origin_reference))),
    ]
    for what, mine, theirs in rows:
        if mine == theirs:
            print(f"{what} {mine} in both")
        else:
            print(f"DIFFERENT  {what} {mine} against {theirs} in the reference")
            differences += 1
    unstated = [name for name, macro in (("view", view), ("reference", reference)) if macro["origin"] is None]
    if len(unstated) == 2:
        print("neither abstract has an ORIGIN statement, so both origins are 0 0")
    elif unstated:
        print(f"the {unstated[0]} has no ORIGIN statement, so its origin is 0 0")

    # PINS
    names = sorted(set(view["pins"]) | set(reference["pins"]))
    pins_differing = 0
    for name in names:
        if name not in reference["pins"]:
            notes = ["only in the view"]
        elif name not in view["pins"]:
            notes = ["only in the reference"]
        else:
            notes = compare_pin(view["pins"][name], reference["pins"][name])
        for note in notes:
            print(f"DIFFERENT  {name}: {note}")
        pins_differing += bool(notes)

    print(f"{len(view['pins'])} pins in the view, {len(reference['pins'])} in the reference")
    print(f"not compared: the obstructions ({view['obstructions']} rectangles in the view, "
          f"{reference['obstructions']} in the reference) and the antenna figures")
    if differences or pins_differing:
        parts = [f"{differences} of {len(rows)} macro figures"] if differences else []
        parts += [f"{pins_differing} of {len(names)} pins"] if pins_differing else []
        print(f"FAIL: {view['name']}: {' and '.join(parts)} differ from the reference")
        return 1
    print(f"PASS: {view['name']}: die box and all {len(names)} pins equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
