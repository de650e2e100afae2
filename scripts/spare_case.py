#!/usr/bin/env python3
"""Faulty copies of a final layout for the spare-cell check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--case", required=True, choices=["island-removed", "input-on-signal"])
    parser.add_argument("--island", default="001")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    prefix = "spare_%s_" % args.island
    if prefix + "tie" not in text:
        print("FAIL: %s has no island %s" % (args.def_file, args.island))
        return 2
    if args.case == "island-removed":
        # Drop the island's components, then its tie net.
        text, cells = re.subn(r"^\s*- %s\S+ \S+.*?;\n" % prefix, "", text, flags=re.M | re.S)
        text, nets = re.subn(r"^\s*- %stie_net\b.*?;\n" % prefix, "", text, flags=re.M | re.S)
        print("removed %d cells and %d net of island %s" % (cells, nets, args.island))
    else:
        # Move the A input of the island's first compare cell onto the first
        # signal net that no spare uses.
        term = "( %scompare_0 A )" % prefix
        if term not in text:
            print("FAIL: no %s in %s" % (term, args.def_file))
            return 2
        text = text.replace(" " + term, "", 1)
        nets = re.search(r"^NETS \d+ ;\n", text, re.M).end()
        match = re.compile(r"^\s*- (\S+)( .*?)$", re.M)
        for found in match.finditer(text, nets):
            if not found.group(1).startswith("spare_") and "(" in found.group(2):
                cut = found.end(1)
                text = text[:cut] + " " + term + text[cut:]
                print("moved %s onto net %s" % (term, found.group(1)))
                break
    open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
