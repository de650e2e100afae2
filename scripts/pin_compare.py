#!/usr/bin/env python3
"""Pins of the reduced outline against the base."""

import argparse
import csv
import os
import re
import sys

FIXED_EDGES = ("north", "south", "west", "area")


def read_pins(path):
    """Die box and rows of a pin file, by pin name."""
    with open(path) as handle:
        header = handle.readline()
        match = re.search(r"die\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", header)
        if not header.startswith("#") or not match:
            raise ValueError("%s does not begin with the die line" % path)
        die = [float(v) for v in match.groups()]
        pins = {}
        for row in csv.DictReader(handle):
            for key in ("x_um", "y_um", "width_um", "length_um"):
                row[key] = float(row[key])
            pins.setdefault(row["pin"], []).append(row)
    return die, pins


def shape(row):
    return (row["edge"], row["layer"], row["x_um"], row["y_um"], row["width_um"], row["length_um"])


def place(row):
    return "%s %s (%.3f, %.3f)" % (row["edge"], row["layer"], row["x_um"], row["y_um"])


def east_order(pins):
    """East pins from south to north."""
    rows = [(row["y_um"], row["x_um"], name) for name, shapes in pins.items() for row in shapes if row["edge"] == "east"]
    return [name for _, _, name in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="pin file of the base outline")
    parser.add_argument("reduced", help="pin file of the reduced outline")
    args = parser.parse_args()

    # read both outlines
    for path in (args.base, args.reduced):
        if not os.path.isfile(path):
            print("FAIL: %s not found" % path)
            return 1
    print("comparing %s with %s" % (args.reduced, args.base))
    try:
        base_die, base = read_pins(args.base)
        reduced_die, reduced = read_pins(args.reduced)
    except (ValueError, KeyError) as error:
        print("FAIL: %s" % error)
        return 1
    strip = reduced_die[2]
    problems = []
    if not base or not reduced:
        problems.append("a pin file lists no pin")

    # same origin and height, narrower by the strip
    if base_die[:2] != reduced_die[:2] or base_die[3] != reduced_die[3]:
        problems.append("the reduced die %s does not keep the base die's origin and height %s" % (reduced_die, base_die))
    if not strip < base_die[2]:
        problems.append("the reduced die is %.3f um wide, not narrower than the base's %.3f um" % (strip, base_die[2]))
    print("strip from x = %.3f to %.3f um, %.3f um wide" % (strip, base_die[2], base_die[2] - strip))

    # the same pins with the same directions and layers
    for name in sorted(set(base) - set(reduced)):
        problems.append("pin %s of the base is missing from the reduced outline" % name)
    for name in sorted(set(reduced) - set(base)):
        problems.append("pin %s of the reduced outline is not in the base" % name)
    for name in sorted(set(base) & set(reduced)):
        before = sorted((row["direction"], row["layer"]) for row in base[name])
        after = sorted((row["direction"], row["layer"]) for row in reduced[name])
        if before != after:
            problems.append("pin %s changed from %s to %s" % (name, before, after))

    # north, south and west pins, and the supply straps, stay put
    kept = 0
    for name in sorted(set(base) & set(reduced)):
        before = [row for row in base[name] if row["edge"] in FIXED_EDGES]
        if not before:
            continue
        if sorted(map(shape, before)) != sorted(map(shape, reduced[name])):
            problems.append("%s pin %s moved from %s to %s" % (before[0]["edge"], name, "; ".join(map(place, before)),
                                                             "; ".join(map(place, reduced[name]))))
        else:
            kept += 1

    # no north or south pin in the strip
    for outline, pins in (("base", base), ("reduced", reduced)):
        for name, rows in sorted(pins.items()):
            for row in rows:
                if row["edge"] in ("north", "south") and row["x_um"] + row["width_um"] / 2 > strip:
                    problems.append("%s pin %s lies in the strip in the %s outline, at x = %.3f um"
                                    % (row["edge"], name, outline, row["x_um"]))

    # east pins in the same order, on the new edge
    base_east = east_order(base)
    reduced_east = east_order(reduced)
    if base_east != reduced_east:
        first = next((i for i, pair in enumerate(zip(base_east, reduced_east)) if pair[0] != pair[1]),
                     min(len(base_east), len(reduced_east)))
        problems.append("east pins change order at position %d: %s in the base, %s in the reduced outline"
                        % (first, base_east[first] if first < len(base_east) else "none",
                           reduced_east[first] if first < len(reduced_east) else "none"))
    moved_height = sum(1 for name in set(base_east) & set(reduced_east)
                       if [row["y_um"] for row in base[name]] != [row["y_um"] for row in reduced[name]])

    if problems:
        for problem in problems[:40]:
            print("FAIL: %s" % problem)
        if len(problems) > 40:
            print("FAIL: and %d more" % (len(problems) - 40))
        return 1
    print("PIN_COMPARE kept=%d east=%d east_heights_changed=%d" % (kept, len(reduced_east), moved_height))
    print("PASS: %d pins keep their places and %d east pins keep their order" % (kept, len(reduced_east)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
