#!/usr/bin/env python3
"""Count the markers of a KLayout report database; exit 1 if any, or if the report is not complete."""
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--min-categories", type=int, default=1)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1

    categories = [c.findtext("name") for c in root.iterfind("categories/category")]
    if len(categories) < args.min_categories:
        print(f"FAIL {args.report}: {len(categories)} rule categories, expected at least {args.min_categories}")
        return 1

    markers = Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
    for rule, count in sorted(markers.items()):
        print(f"{rule}: {count}")
    total = sum(markers.values())
    print(f"{len(categories)} rules, {total} markers: {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
