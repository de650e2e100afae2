#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run."""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")
SIDES = (("setup", "max"), ("hold", "min"))
SHOWN = 5

# The sign-off writes its timing reports in ns.
PS_PER_UNIT = 1000.0

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
SLACK_WORD = re.compile(r"\bslack\b")
ARRIVAL_PIN = re.compile(r"\s[\^v]\s+(\S+)\s+\([^()]*\)\s*$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


class ReportError(Exception):
    pass


def read_paths(path, path_type):
    """Start point, end point and slack in ps of every path in a report."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    blocks = []
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            blocks.append([(number, line)])
        elif blocks:
            blocks[-1].append((number, line))
        elif line.strip() and line.strip() != "No paths found." and not MESSAGE.match(line):
            raise ReportError("%s:%d: unexpected text before the first path: %s" % (path, number, line.strip()))

    paths = []
    for block in blocks:
        first = block[0][0]
        fields = {}
        slacks = []
        arrival = None
        for index, (number, line) in enumerate(block):
            if arrival is None and line.strip().endswith("data arrival time") and index > 0:
                arrival = block[index - 1]
            for key in ("Startpoint", "Endpoint", "Path Type"):
                if line.startswith(key + ":"):
                    if key in fields:
                        raise ReportError("%s:%d: second %s line in the path from line %d" % (path, number, key, first))
                    fields[key] = line.split(":", 1)[1].split()
            if SLACK_WORD.search(line):
                slacks.append((number, line))

        # check the path's own lines
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if not fields.get(key):
                raise ReportError("%s:%d: the path has no %s" % (path, first, key))
        if fields["Path Type"][0] != path_type:
            raise ReportError("%s:%d: path type %s, %s expected" % (path, first, fields["Path Type"][0], path_type))
        if len(slacks) != 1:
            raise ReportError("%s:%d: the path has %d slack lines, 1 expected" % (path, first, len(slacks)))
        number, line = slacks[0]
        match = SLACK.match(line)
        if not match:
            raise ReportError("%s:%d: slack line not understood: %s" % (path, number, line.strip()))
        slack = float(match.group(1))
        if (match.group(2) == "MET" and slack < 0) or (match.group(2) == "VIOLATED" and slack > 0):
            raise ReportError("%s:%d: slack %s is marked %s" % (path, number, match.group(1), match.group(2)))

        # name the pin where the data path ends on a register or macro
        end = fields["Endpoint"][0]
        match = ARRIVAL_PIN.search(arrival[1]) if arrival else None
        if not match or match.group(1) != end and not match.group(1).startswith(end + "/"):
            raise ReportError("%s:%d: the data path does not end on %s" % (path, arrival[0] if arrival else first, end))
        end = match.group(1)

        # nothing but blank lines and messages may follow the slack
        for later, text in block:
            if later > number and text.strip() and not MESSAGE.match(text):
                raise ReportError("%s:%d: unexpected text after the slack: %s" % (path, later, text.strip()))

        paths.append({"start": fields["Startpoint"][0], "end": end,
                      "slack": slack * PS_PER_UNIT})
    return paths


def table(rows):
    """Rows of text in aligned columns, the header first."""
    header = ("rank", "slack ps", "mode", "corner", "start point", "end point")
    cells = [header] + [(str(rank), "%.1f" % row["slack"], row["mode"], row["corner"], row["start"], row["end"])
                        for rank, row in enumerate(rows, 1)]
    widths = [max(len(cell[column]) for cell in cells) for column in range(len(header))]
    lines = []
    for cell in cells:
        text = "%*s  %*s  %-*s  %-*s  %-*s  %s" % (widths[0], cell[0], widths[1], cell[1], widths[2], cell[2],
                                                   widths[3], cell[3], widths[4], cell[4], cell[5])
        lines.append(text.rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="result folder of the sign-off run")
    parser.add_argument("--config", required=True, help="configuration that the run signed off")
    parser.add_argument("--modes", default=",".join(MODES), help="timing modes to read, separated by commas")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to read, separated by commas")
    args = parser.parse_args()
    args.modes = args.modes.split(",")
    args.corners = args.corners.split(",")

    # check the run is of this configuration
    summary = os.path.join(args.run, "report.json")
    try:
        with open(summary) as handle:
            run = json.load(handle)
    except (OSError, ValueError) as error:
        print("FAIL: %s cannot be read: %s" % (summary, error))
        return 1
    if run.get("name") != args.config:
        print("FAIL: %s is the sign-off run of %s, not of %s" % (args.run, run.get("name"), args.config))
        return 1

    # read every report
    found = {}
    problems = []
    for side, path_type in SIDES:
        found[side] = []
        for mode in args.modes:
            for corner in args.corners:
                report = os.path.join(args.run, "timing", mode, corner, side + ".rpt")
                if not os.path.isfile(report):
                    problems.append("%s not found" % report)
                    continue
                try:
                    paths = read_paths(report, path_type)
                except ReportError as error:
                    problems.append(str(error))
                    continue
                print("%s %s %s: %d path%s in %s" % (side, mode, corner, len(paths), "" if len(paths) == 1 else "s", report),
                      file=sys.stderr)
                if not paths:
                    problems.append("%s holds no path" % report)
                for number, path in enumerate(paths):
                    path.update(mode=mode, corner=corner, order=(args.modes.index(mode), args.corners.index(corner), number))
                found[side].extend(paths)
    if problems:
        for problem in problems:
            print("FAIL: %s" % problem)
        return 1

    # print the worst of each side
    count = len(args.modes) * len(args.corners)
    details = ["sign-off %s" % run["version"]] if "version" in run else []
    details += ["verdict %s" % run["verdict"]] if "verdict" in run else []
    print("Generated by scripts/worst_paths.py from the sign-off run of %s in %s%s."
          % (args.config, args.run, " (%s)" % ", ".join(details) if details else ""))
    print("Slack in ps, worst first, over modes %s and corners %s."
          % (", ".join(args.modes), ", ".join(args.corners)))
    for side, _ in SIDES:
        rows = sorted(found[side], key=lambda path: (path["slack"], path["order"]))[:SHOWN]
        print("")
        shown = "the %d worst shown" % len(rows) if len(rows) == SHOWN else "all shown"
        print("%s: %d paths read from %d reports, %s." % (side.capitalize(), len(found[side]), count, shown))
        for line in table(rows):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
