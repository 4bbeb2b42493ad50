"""The design description of the patched copy: every file and folder that it names
is taken from the copy, whose path is given."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--source", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(arguments.source, path)
        if not os.path.exists(copied):
            raise FileNotFoundError(f"{copied} is named by the copy's design but is not in it")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: eco design: {error}")
        sys.exit(1)
