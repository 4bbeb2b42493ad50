"""Print the RTL or bench file list of a design description, one path a line."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description (JSON)")
    parser.add_argument("--bench", action="store_true", help="list the bench files instead")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    files = design["bench"]["files"] if args.bench else design["files"]
    if not files:
        sys.exit(f"{args.design}: no files listed")
    print("\n".join(files))


if __name__ == "__main__":
    main()
