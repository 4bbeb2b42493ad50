"""Count the items of a KLayout antenna report by rule and fail on any."""
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL: antenna report not read: {error}")
        return 1
    categories = root.find("categories")
    rules = [category.findtext("name") for category in categories.iter("category")] if categories is not None else []
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"FAIL: {args.report} names no antenna rule")
        return 1
    items = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
    print(f"{len(rules)} rules, {sum(items.values())} items")
    for rule, count in sorted(items.items()):
        print(f"{rule} {count}")
    if items:
        print(f"FAIL: {sum(items.values())} antenna items in {len(items)} rules")
        return 1
    print("PASS: no antenna item")
    return 0


if __name__ == "__main__":
    sys.exit(main())
