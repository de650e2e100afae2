#!/usr/bin/env python3
"""Partition clock nets joined into the top's SPEF."""

import argparse
import re
import sys


def read_spef(path):
    """Text, name map and nets of a SPEF file."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("*NAME_MAP")
    body = text.find("\n*D_NET", start)
    if start < 0 or body < 0:
        raise ValueError("%s has no name map or no net" % path)
    names = {}
    for line in text[start:body].splitlines()[1:]:
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = fields[1].strip()
    nets = re.findall(r"\*D_NET .*?\n\*END\n", text[body:], re.S)
    return text, names, nets


def sections(net):
    """Head line and the lines of each section of one net."""
    lines = net.splitlines()
    parts = {"CONN": [], "CAP": [], "RES": []}
    section = None
    for line in lines[1:]:
        if line in ("*CONN", "*CAP", "*RES"):
            section = line[1:]
        elif line == "*END":
            break
        elif line.strip() and section:
            parts[section].append(line)
    return lines[0].split(), parts


def join(instance, pin_node, outer, inner, inner_names, ports):
    """The top's net with the partition's net of the same pin hung on at the
    pin's node, its nodes renamed into the top."""
    head, outer_parts = sections(outer)
    inner_head, inner_parts = sections(inner)
    net = head[1]

    def node(name):
        if name in ports:
            return pin_node
        base, _, suffix = name.partition(":")
        if base == inner_head[1]:
            return "%s:%d" % (net, 900000 + int(suffix))
        return "%s/%s:%s" % (instance, inner_names.get(base, base), suffix)

    conn = list(outer_parts["CONN"])
    loads = 0
    for line in inner_parts["CONN"]:
        fields = line.split()
        if fields[0] == "*I":
            fields[1] = node(fields[1])
            conn.append(" ".join(fields))
            loads += 1
    caps = [line.split(None, 1)[1] for line in outer_parts["CAP"]]
    for line in inner_parts["CAP"]:
        # Couplings to the partition's own nets are counted to ground, as
        # the timer counts every coupling.
        fields = line.split()
        caps.append("%s %s" % (node(fields[1]), fields[-1]))
    resistors = [line.split(None, 1)[1] for line in outer_parts["RES"]]
    for line in inner_parts["RES"]:
        fields = line.split()
        resistors.append("%s %s %s" % (node(fields[1]), node(fields[2]), fields[3]))
    total = float(head[2]) + float(inner_head[2])
    lines = ["*D_NET %s %.6g" % (net, total), "*CONN"] + conn + ["*CAP"]
    lines += ["%d %s" % (number, cap) for number, cap in enumerate(caps, 1)] + ["*RES"]
    lines += ["%d %s" % (number, resistor) for number, resistor in enumerate(resistors, 1)] + ["*END", ""]
    return "\n".join(lines), loads, float(inner_head[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="SPEF of the top, partitions as cells")
    parser.add_argument("--partition", action="append", required=True, metavar="CELL=SPEF",
                        help="SPEF of each partition cell, by the cell's name")
    parser.add_argument("--pin", default="clk", help="partition pin whose nets are joined")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, top_names, top_nets = read_spef(args.top)
        index_of = {name: index for index, name in top_names.items()}
        joined = 0
        for item in args.partition:
            cell, _, path = item.partition("=")
            _, names, nets = read_spef(path)
            port = next((index for index, name in names.items() if name == args.pin), args.pin)
            inner = [net for net in nets if net.startswith("*D_NET %s " % port)]
            if len(inner) != 1:
                raise ValueError("%s has no net of port %s" % (path, args.pin))
            pattern = re.compile(r"^\*I (\S+):%s I \*D %s$" % (re.escape(args.pin), re.escape(cell)), re.M)
            for position, outer in enumerate(top_nets):
                for match in pattern.finditer(outer):
                    instance = top_names.get(match.group(1), match.group(1))
                    net, loads, cap = join(instance, "%s:%s" % (match.group(1), args.pin), outer, inner[0], names, {port, args.pin})
                    text = text.replace(outer, net, 1)
                    top_nets[position] = outer = net
                    joined += 1
                    print("joined %s/%s: %d loads and %.3f fF from %s" % (instance, args.pin, loads, 1000.0 * cap, path))
        if not joined:
            raise ValueError("no net of %s reaches a partition's %s pin" % (args.top, args.pin))
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%d partition %s nets joined into %s" % (joined, args.pin, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
