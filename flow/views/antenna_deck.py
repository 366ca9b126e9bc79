#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

# Every rule of the kit's antenna deck must be in the report, so that a deck that
# stopped early or a report of another deck can't pass.
RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
RULES += [f"Ant.{rule}_{layer}" for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
          for rule in "be"]
RULES += [f"Ant.{rule}_{layer}" for layer in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"] for rule in "df"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top-cell", required=True)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"fault: {args.report} can't be read: {error}")
        print("ANTENNA DECK FAIL")
        return 1

    faults = []
    top_cell = root.findtext("top-cell")
    if top_cell != args.top_cell:
        faults.append(f"the report is of cell {top_cell}, not {args.top_cell}")
    names = {category.findtext("name") for category in root.iter("category")}
    faults += [f"rule {rule} is not in the report" for rule in RULES if rule not in names]

    markers = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    for rule, count in sorted(markers.items()):
        faults.append(f"{count} markers of {rule}")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"antenna deck on {top_cell}: {len(RULES)} rules, {sum(markers.values())} markers")
    if faults:
        print(f"ANTENNA DECK FAIL: {len(faults)} faults")
        return 1
    print("ANTENNA DECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
