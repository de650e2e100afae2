#!/usr/bin/env python3
"""Pins of the reduced outline against the base, or of a build against its release."""

import argparse
import csv
import os
import re
import sys
from decimal import Decimal, InvalidOperation

COLUMNS = ["pin", "direction", "layer", "x_um", "y_um", "width_um", "length_um", "edge"]
NUMBERS = ("x_um", "y_um", "width_um", "length_um")
FIXED_EDGES = ("north", "south", "west", "area")
DIE_LINE = re.compile(r"\bdie\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+um")


def read_rows(path):
    """Die box as text and rows of a pin file, after its leading comment lines."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    dies = [match.groups() for match in map(DIE_LINE.search, lines[:start]) if match]
    if len(dies) != 1:
        raise ValueError("%s has %d die lines in its leading comments, not one" % (path, len(dies)))
    reader = csv.DictReader(lines[start:])
    if reader.fieldnames != COLUMNS:
        raise ValueError("%s has the columns %s" % (path, reader.fieldnames))
    rows = list(reader)
    for number, row in enumerate(rows, start + 2):
        if None in row or None in row.values():
            raise ValueError("%s line %d does not have %d columns" % (path, number, len(COLUMNS)))
    return list(dies[0]), rows


def by_name(rows):
    pins = {}
    for row in rows:
        pins.setdefault(row["pin"], []).append(row)
    return pins


def read_pins(path):
    """Die box and rows of a pin file, by pin name, in um."""
    die, rows = read_rows(path)
    for row in rows:
        for key in NUMBERS:
            row[key] = float(row[key])
    return [float(v) for v in die], by_name(rows)


def shape(row):
    return (row["edge"], row["layer"], row["x_um"], row["y_um"], row["width_um"], row["length_um"])


def place(row):
    return "%s %s (%.3f, %.3f)" % (row["edge"], row["layer"], row["x_um"], row["y_um"])


def east_order(pins):
    """East pins from south to north."""
    rows = [(row["y_um"], row["x_um"], name) for name, shapes in pins.items() for row in shapes if row["edge"] == "east"]
    return [name for _, _, name in sorted(rows)]


def compare_outlines(base_path, reduced_path):
    """Reduced outline against the base: fixed pins, strip and east order."""

    # read both outlines
    print("comparing %s with %s" % (reduced_path, base_path))
    try:
        base_die, base = read_pins(base_path)
        reduced_die, reduced = read_pins(reduced_path)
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


def exact(row):
    """Row with its numbers as exact decimals, so that 26.5770 equals 26.577."""
    key = tuple(Decimal(row[column]) if column in NUMBERS else row[column] for column in COLUMNS[1:])
    if not all(value.is_finite() for value in key if isinstance(value, Decimal)):
        raise ValueError("pin %s has a coordinate that is not a number" % row["pin"])
    return key


def compare_released(released_path, built_path):
    """Built pin file against the released one of the same outline, exactly."""

    # read both files
    print("comparing %s with the released %s" % (built_path, released_path))
    try:
        released_die, released_rows = read_rows(released_path)
        built_die, built_rows = read_rows(built_path)
        released_die = [Decimal(v) for v in released_die]
        built_die = [Decimal(v) for v in built_die]
        for row in released_rows + built_rows:
            row["key"] = exact(row)
    except (ValueError, InvalidOperation) as error:
        print("FAIL: %s" % error)
        return 1
    released = by_name(released_rows)
    built = by_name(built_rows)
    problems = []
    if not released or not built:
        problems.append("a pin file lists no pin")

    # the die
    if built_die != released_die:
        problems.append("die is %s um, released %s um" % (" ".join(map(str, built_die)), " ".join(map(str, released_die))))

    # the same pin names
    for name in sorted(set(released) - set(built)):
        problems.append("released pin %s is missing" % name)
    for name in sorted(set(built) - set(released)):
        problems.append("pin %s is not in the released pin file" % name)

    # every shape of a pin, column by column
    same = 0
    for name in sorted(set(released) & set(built)):
        lost = list(released[name])
        extra = []
        for row in built[name]:
            match = next((old for old in lost if old["key"] == row["key"]), None)
            if match is None:
                extra.append(row)
            else:
                lost.remove(match)
                same += 1
        lost.sort(key=lambda row: row["key"])
        extra.sort(key=lambda row: row["key"])
        for old, new in zip(lost, extra):
            for column, before, after in zip(COLUMNS[1:], old["key"], new["key"]):
                if before != after:
                    problems.append("pin %s %s is %s, released %s" % (name, column, new[column], old[column]))
        for old in lost[len(extra):]:
            problems.append("pin %s lost its released %s shape on %s at (%s, %s)"
                            % (name, old["edge"], old["layer"], old["x_um"], old["y_um"]))
        for new in extra[len(lost):]:
            problems.append("pin %s has an unreleased %s shape on %s at (%s, %s)"
                            % (name, new["edge"], new["layer"], new["x_um"], new["y_um"]))

    if problems:
        for problem in problems:
            print("FAIL: %s" % problem)
        print("FAIL: differences from the released pin file: %d" % len(problems))
        return 1
    print("PIN_RELEASED pins=%d shapes=%d" % (len(built), same))
    print("PASS: %d pins in %d shapes and the die match the released pin file" % (len(built), same))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", metavar="RELEASED", help="released pin file of the outline of the one pin file given")
    parser.add_argument("pin_files", nargs="+", metavar="PIN_FILE",
                        help="pin files of the base and reduced outlines, or one built pin file with --released")
    args = parser.parse_args()
    if args.released and len(args.pin_files) != 1:
        parser.error("--released takes one built pin file")
    if not args.released and len(args.pin_files) != 2:
        parser.error("give the pin files of the base and the reduced outline")

    for path in filter(None, [args.released] + args.pin_files):
        if not os.path.isfile(path):
            print("FAIL: %s not found" % path)
            return 1
    if args.released:
        return compare_released(args.released, args.pin_files[0])
    return compare_outlines(*args.pin_files)


if __name__ == "__main__":
    sys.exit(main())
