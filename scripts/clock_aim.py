#!/usr/bin/env python3
"""Slice clock aims from the register pairs across the joint."""

import argparse
import csv
import os
import re
import sys

SLICES = ["u_slice%d" % s for s in range(4)]
# skew across the hierarchy above which the allocator is levelled with the
# top's registers, three quarters of the 100 ps limit
SPREAD_LEVEL = 75.0
AIM_LINE = re.compile(r"^SLICE_CLOCK_AIM_(\w+)\s*=\s*(.*)$")
ALLOC_LINE = re.compile(r"^ALLOC_CLOCK_AIM_(\w+)\s*=\s*(.*)$")
OFFSET_LINE = re.compile(r"FLW-0977\] top registers at (-?[\d.]+) ps, allocator registers at (-?[\d.]+) ps")
MISS_LINE = re.compile(r"FLW-0978\] (u_slice\d) registers at (-?[\d.]+) ps, ([-+][\d.]+) ps from the aim, (\d+) delay buffers")
ALLOC_BUFFERS = re.compile(r"FLW-0977\] .* (\d+) delay buffers")


def read_aims(path):
    """Aims by outline and slice, and the file's lines."""
    aims = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = AIM_LINE.match(line)
        if match:
            words = match.group(2).split()
            if len(words) != 2 * len(SLICES) or words[0::2] != SLICES:
                raise ValueError("%s: the aims of %s do not name %s in order" % (path, match.group(1), " ".join(SLICES)))
            aims[match.group(1)] = dict(zip(words[0::2], (float(w) for w in words[1::2])))
    return aims, lines


def read_offset(path):
    """Allocator's registers against the top's, and each slice's miss of its
    aim, in the layout's timer, as the built top's clock report gives them."""
    found = None
    misses = {}
    alloc_buffers = 0
    with open(path) as handle:
        for line in handle:
            match = OFFSET_LINE.search(line)
            if match:
                found = float(match.group(2)) - float(match.group(1))
                alloc_buffers = int(ALLOC_BUFFERS.search(line).group(1))
                misses = {}
            match = MISS_LINE.search(line)
            if match:
                misses[match.group(1)] = (float(match.group(3)), int(match.group(4)) - alloc_buffers)
    if found is None:
        raise ValueError("%s has no line with the top's and the allocator's registers (FLW-0977)" % path)
    if sorted(misses) != SLICES:
        raise ValueError("%s gives the misses of %s, not of every slice (FLW-0978)" % (path, " ".join(sorted(misses)) or "no slice"))
    return found, misses


def read_means(path):
    """Mean arrival of the top's and of the allocator's registers in flat
    timing, in ps."""
    sums = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError("%s:%d: not a level, pin and arrival" % (path, number))
            level = fields[0]
            total, count = sums.get(level, (0.0, 0))
            sums[level] = (total + 1000.0 * float(fields[2]), count + 1)
    for level in ("rxq", "u_alloc"):
        if level not in sums:
            raise ValueError("%s has no register of %s" % (path, level))
    return {level: total / count for level, (total, count) in sums.items()}


def read_spread(path):
    """Skew across the hierarchy in flat timing: latest less earliest
    register, in ps."""
    times = []
    with open(path) as handle:
        for line in handle:
            times.append(1000.0 * float(line.rstrip("\n").split("\t")[2]))
    return max(times) - min(times)


def read_pairs(path):
    """Per slice, each pair's skew as seen from the slice: positive when the
    slice's clock would have to come later to centre it."""
    points = {slice_name: [] for slice_name in SLICES}
    count = 0
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["pin", "launch", "capture", "capture_minus_launch_ps"]:
            raise ValueError("%s has the columns %s" % (path, reader.fieldnames))
        for row in reader:
            slice_name = row["pin"].split("/")[0]
            if slice_name not in points:
                raise ValueError("%s: pair through %s names no slice" % (path, row["pin"]))
            signed = float(row["capture_minus_launch_ps"])
            # Delaying the slice by d moves a slice-to-allocator pair by -d
            # and an allocator-to-slice pair by +d
            if row["launch"].startswith(slice_name + "/") and row["capture"].startswith("u_alloc/"):
                points[slice_name].append(signed)
            elif row["launch"].startswith("u_alloc/") and row["capture"].startswith(slice_name + "/"):
                points[slice_name].append(-signed)
            else:
                raise ValueError("%s: pair %s -> %s is not between u_alloc and %s" % (path, row["launch"], row["capture"], slice_name))
            count += 1
    return points, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", required=True, help="pairs.tsv of a clock skew run at SS")
    parser.add_argument("--arrivals", required=True, help="arrivals.tsv of the same run")
    parser.add_argument("--offsets", required=True, help="clock report of the built top (FLW-0977)")
    parser.add_argument("--aims", required=True, help="aim file of the top's flow")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--source", required=True, help="what the pairs were timed on, for the file's note")
    parser.add_argument("--built-allowance", type=float, default=0.0,
                        help="ps that the built top's flow took off a slice's aim for each delay buffer at its pin "
                             "beyond the allocator's (6 before commit that removed it, 0 since)")
    parser.add_argument("--write", action="store_true", help="write the derived aims into the aim file")
    args = parser.parse_args()

    for path in (args.pairs, args.arrivals, args.offsets, args.aims):
        if not os.path.isfile(path):
            print("FAIL: %s not found" % path)
            return 1
    try:
        aims, lines = read_aims(args.aims)
        points, count = read_pairs(args.pairs)
        built_offset, misses = read_offset(args.offsets)
        means = read_means(args.arrivals)
    except ValueError as error:
        print("FAIL: %s" % error)
        return 1
    if args.outline not in aims:
        print("FAIL: %s gives no aims for the %s outline" % (args.aims, args.outline))
        return 1
    print("%d register pairs read from %s" % (count, args.pairs))

    # Centre each slice's pairs: the aim moves by the middle of the window
    derived = {}
    worst = 0.0
    # A slice stands at its aim plus the miss that the clock report gives,
    # and moves from there by the middle of its pairs' window
    print("%-9s %8s %8s %8s %10s %8s %8s" % ("slice", "pairs", "window", "shift", "aim built", "miss", "aim new"))
    for slice_name in SLICES:
        values = points[slice_name]
        if not values:
            print("FAIL: no register pair between u_alloc and %s" % slice_name)
            return 1
        shift = (max(values) + min(values)) / 2.0
        half = (max(values) - min(values)) / 2.0
        worst = max(worst, half)
        miss, buffers = misses[slice_name]
        built = aims[args.outline][slice_name] + miss - buffers * args.built_allowance
        derived[slice_name] = round(built + shift, 1)
        print("%-9s %8d %8.1f %+8.1f %+10.1f %+8.1f %+8.1f" % (slice_name, len(values), 2 * half, shift,
                                                               aims[args.outline][slice_name], miss,
                                                               derived[slice_name]))
    print("pair skew left at the aims: %.1f ps (half the widest window)" % worst)

    # Level the allocator's registers with the top's own in flat timing,
    # from where the layout's timer put them, but only where the skew
    # across the hierarchy comes near its limit: each delay buffer at the
    # allocator's pin moves it 15 to 25 ps, which the slices must then
    # follow in steps as coarse, so an allocator left where the tree put it
    # leaves the pairs nearer their aims.
    flat_offset = means["u_alloc"] - means["rxq"]
    spread = read_spread(args.arrivals)
    if spread > SPREAD_LEVEL:
        alloc_aim = "%.1f" % (built_offset - flat_offset)
    else:
        alloc_aim = ""
    print("allocator against the top's registers: %+.1f ps built in the layout's timer, %+.1f ps in flat timing; "
          "skew across the hierarchy %.1f ps, %s" % (built_offset, flat_offset, spread,
                                                     "aim %s ps" % alloc_aim if alloc_aim else
                                                     "under %.0f ps, so the allocator is left free" % SPREAD_LEVEL))

    if args.write:
        text = " ".join("%s %.1f" % (name, derived[name]) for name in SLICES)
        out = []
        for line in lines:
            match = AIM_LINE.match(line)
            alloc = ALLOC_LINE.match(line)
            if match and match.group(1) == args.outline:
                out.append("# %s: derived by scripts/clock_aim.py from %d pairs of %s" % (args.outline, count, args.source))
                out.append("SLICE_CLOCK_AIM_%s = %s" % (args.outline, text))
                out.append(("ALLOC_CLOCK_AIM_%s = %s" % (args.outline, alloc_aim)).rstrip())
            elif (alloc and alloc.group(1) == args.outline) or line.startswith("# %s: derived by" % args.outline):
                continue
            else:
                out.append(line)
        with open(args.aims, "w") as handle:
            handle.write("\n".join(out) + "\n")
        print("wrote the %s aims to %s" % (args.outline, args.aims))
    return 0


if __name__ == "__main__":
    sys.exit(main())
