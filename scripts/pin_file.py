#!/usr/bin/env python3
"""Pin file of a routed outline."""

import argparse
import csv
import os
import re
import sys

COLUMNS = ["pin", "direction", "layer", "x_um", "y_um", "width_um", "length_um", "edge"]
EDGE_ORDER = {"north": 0, "east": 1, "south": 2, "west": 3, "area": 4}

# DEF orientation as a map of a shape's offset from the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Shape:
    """One pin shape in database units, with its place on the die."""

    def __init__(self, layer, box):
        self.layer = layer
        self.box = box
        self.edge = None

    def key(self):
        return (self.layer,) + tuple(self.box)


def microns(value, scale):
    """Length in database units, or half units, as exact decimal text in um."""
    text = "%.4f" % (value / scale)
    return text[:-1] if text.endswith("0") else text


def def_section(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return None
    end = text.find("END %s" % name, start.end())
    return text[start.end():end]


def read_def(path):
    """Design name, scale, die box and pins of a DEF."""
    with open(path) as handle:
        text = handle.read()
    fields = {}
    for key, pattern in (("design", r"^\s*DESIGN\s+(\S+)\s*;"), ("units", r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)"),
                         ("die", r"DIEAREA([^;]*);")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ValueError("%s has no %s line" % (path, key.upper()))
        fields[key] = match.group(1)
    design = fields["design"]
    scale = int(fields["units"])
    points = [int(v) for v in re.findall(r"-?\d+", fields["die"])]
    die = [min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])]
    body = def_section(text, "PINS")
    if body is None:
        raise ValueError("%s has no PINS section" % path)
    pins = {}
    for statement in body.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        ports = [[[], None]]
        i = 2
        while i < len(tokens):
            word = tokens[i]
            if word == "+" and i + 1 < len(tokens):
                key = tokens[i + 1]
                if key == "DIRECTION":
                    pin["direction"] = tokens[i + 2].lower()
                elif key == "USE":
                    pin["use"] = tokens[i + 2]
                elif key == "PORT":
                    if ports[-1][0] or ports[-1][1]:
                        ports.append([[], None])
                elif key in ("LAYER", "POLYGON"):
                    layer = tokens[i + 2]
                    j = i + 3
                    while j < len(tokens) and tokens[j] != "(":
                        j += 1
                    values = []
                    while j < len(tokens) and tokens[j] == "(":
                        values.append((int(tokens[j + 1]), int(tokens[j + 2])))
                        j += 4
                    xs = [v[0] for v in values]
                    ys = [v[1] for v in values]
                    ports[-1][0].append(Shape(layer, [min(xs), min(ys), max(xs), max(ys)]))
                    i = j
                    continue
                elif key in ("PLACED", "FIXED", "COVER"):
                    ports[-1][1] = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
                i += 2
                continue
            i += 1
        for shapes, place in ports:
            if not shapes:
                continue
            if place is None:
                raise ValueError("pin %s has a shape that is not placed" % name)
            x, y, orient = place
            turn = ORIENTATIONS[orient]
            for shape in shapes:
                corners = [turn(shape.box[0], shape.box[1]), turn(shape.box[2], shape.box[3])]
                xs = [c[0] + x for c in corners]
                ys = [c[1] + y for c in corners]
                shape.box = [min(xs), min(ys), max(xs), max(ys)]
                pin["shapes"].append(shape)
        pins[name] = pin
    return design, scale, die, pins


def lef_number(text, scale):
    return int(round(float(text) * scale))


def read_lef(path, design, scale):
    """Size and pins of one macro of a LEF abstract, in the DEF's units."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    origin = (0, 0)
    pins = {}
    inside = False
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == design
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (lef_number(words[1], scale), lef_number(words[3], scale))
        elif words[0] == "ORIGIN":
            origin = (lef_number(words[1], scale), lef_number(words[2], scale))
        elif words[0] == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = {"direction": "", "shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == design:
            inside = False
        elif in_obstruction or pin is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1].replace("\\", "") == pin:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = words[3:] if words[1] == "MASK" else words[1:]
            numbers = [lef_number(v, scale) for v in values]
            xs = [v - origin[0] for v in numbers[0::2]]
            ys = [v - origin[1] for v in numbers[1::2]]
            pins[pin]["shapes"].append(Shape(layer, [min(xs), min(ys), max(xs), max(ys)]))
    if size is None:
        raise ValueError("%s has no macro %s" % (path, design))
    return size, pins


def edge_of(box, die):
    """Die edge that a shape touches, or area for a shape inside the die."""
    touched = [edge for edge, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                      ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit]
    if len(touched) > 1:
        return None
    return touched[0] if touched else "area"


def rows_of(pins, scale):
    """Rows of the pin file, one a shape, by edge and then along it."""
    rows = []
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            x0, y0, x1, y1 = shape.box
            if shape.edge in ("north", "south"):
                width, length = x1 - x0, y1 - y0
            elif shape.edge in ("east", "west"):
                width, length = y1 - y0, x1 - x0
            else:
                width, length = sorted((x1 - x0, y1 - y0))
            along = x0 + x1 if shape.edge in ("north", "south", "area") else y0 + y1
            rows.append(((EDGE_ORDER[shape.edge], along, name), [
                name, pin["direction"], shape.layer,
                microns((x0 + x1) / 2, scale), microns((y0 + y1) / 2, scale),
                microns(width, scale), microns(length, scale), shape.edge]))
    return [row for _, row in sorted(rows)]


def compare_abstract(pins, lef_size, lef_pins, die, scale):
    """Differences between the DEF's pins and the abstract's."""
    problems = []
    die_size = (die[2] - die[0], die[3] - die[1])
    if lef_size != die_size:
        problems.append("abstract is %s x %s um, the die %s x %s um"
                        % tuple(microns(v, scale) for v in lef_size + die_size))
    for name in sorted(set(pins) - set(lef_pins)):
        problems.append("pin %s is not in the abstract" % name)
    for name in sorted(set(lef_pins) - set(pins)):
        problems.append("pin %s of the abstract is not in the layout" % name)
    for name in sorted(set(pins) & set(lef_pins)):
        if pins[name]["direction"] != lef_pins[name]["direction"]:
            problems.append("pin %s is %s in the layout and %s in the abstract"
                            % (name, pins[name]["direction"], lef_pins[name]["direction"]))
        placed = sorted(shape.key() for shape in pins[name]["shapes"])
        drawn = sorted(shape.key() for shape in lef_pins[name]["shapes"])
        if placed != drawn:
            problems.append("pin %s is %s in the layout and %s in the abstract"
                            % (name, shapes_text(placed, scale), shapes_text(drawn, scale)))
    return problems


def shapes_text(keys, scale):
    return "; ".join("%s (%s)" % (key[0], " ".join(microns(v, scale) for v in key[1:])) for key in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the outline")
    parser.add_argument("--lef", required=True, help="LEF abstract of the same outline")
    parser.add_argument("--outline", required=True, help="name of the outline, for the messages and the header")
    parser.add_argument("--out", required=True, help="pin file to write (CSV)")
    args = parser.parse_args()

    # read the layout and its abstract
    for path in (args.def_path, args.lef):
        if not os.path.isfile(path):
            print("FAIL: %s: %s not found" % (args.outline, path))
            return 1
    print("pin file of %s from %s" % (args.outline, args.def_path))
    try:
        design, scale, die, pins = read_def(args.def_path)
        print("checking against %s" % args.lef)
        lef_size, lef_pins = read_lef(args.lef, design, scale)
    except (ValueError, KeyError, IndexError) as error:
        print("FAIL: %s: %s" % (args.outline, error))
        return 1

    # place every shape on an edge
    problems = []
    for name, pin in pins.items():
        if not pin["shapes"]:
            problems.append("pin %s has no shape" % name)
        for shape in pin["shapes"]:
            shape.edge = edge_of(shape.box, die)
            if shape.edge is None:
                problems.append("pin %s sits on a corner of the die" % name)
            elif shape.edge == "area" and pin["use"] not in ("POWER", "GROUND"):
                problems.append("signal pin %s is not on an edge of the die" % name)

    # hold the layout to the abstract, and leave no pin file behind on a miss
    problems += compare_abstract(pins, lef_size, lef_pins, die, scale)
    if problems:
        if os.path.exists(args.out):
            os.remove(args.out)
        for problem in problems[:40]:
            print("FAIL: %s %s" % (args.outline, problem))
        if len(problems) > 40:
            print("FAIL: %s and %d more differences" % (args.outline, len(problems) - 40))
        return 1

    # write the pin file
    rows = rows_of(pins, scale)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        handle.write("# %s pins, outline %s, die %s %s %s %s um\n"
                     % (design, args.outline, *(microns(v, scale) for v in die)))
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row[7]] = counts.get(row[7], 0) + 1
    print("PIN_COUNT %s %s" % (args.outline, " ".join("%s=%d" % (edge, counts.get(edge, 0)) for edge in EDGE_ORDER)))
    print("PASS: %s %d pins match the abstract, written to %s" % (args.outline, len(pins), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
