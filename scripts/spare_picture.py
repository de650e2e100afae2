#!/usr/bin/env python3
"""Picture of a level's spare islands."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, PLATFORM_LEF, master_sizes  # noqa: E402

SPARE = re.compile(r"^spare_(\d{3})_")
REGISTER = re.compile(r"^(SDFH|DFFH)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the level's macros")
    parser.add_argument("--title", required=True, help="level name for the progress line")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    print("reading %s" % args.def_file)
    layout = Layout(args.def_file)
    lefs = glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(PLATFORM_LEF, "fakeregfile_128x64.lef"))
    sizes = master_sizes(lefs + args.lef)
    x0, y0, x1, y1 = layout.die
    scale = 760.0 / max(x1 - x0, y1 - y0)
    width, height = (x1 - x0) * scale + 20, (y1 - y0) * scale + 20

    def box(x, y, w, h, style):
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>' % (
            10 + (x - x0) * scale, 10 + (y1 - y - h) * scale, max(w * scale, 0.8), max(h * scale, 0.8), style)

    shapes = [box(x0, y0, x1 - x0, y1 - y0, 'fill="#101010" stroke="#808080"')]
    islands = {}
    registers = 0
    for name, (master, x, y, _) in layout.components.items():
        if x is None or master not in sizes:
            continue
        w, h = sizes[master]
        match = SPARE.match(name)
        if match:
            islands.setdefault(match.group(1), []).append((x, y, w, h))
        elif w > 5 and h > 5:
            shapes.append(box(x, y, w, h, 'fill="#30405a" stroke="#7090c0"'))
        elif REGISTER.match(master):
            shapes.append(box(x, y, w, h, 'fill="#5a5a5a"'))
            registers += 1
    for cells in islands.values():
        left = min(c[0] for c in cells)
        bottom = min(c[1] for c in cells)
        right = max(c[0] + c[2] for c in cells)
        top = max(c[1] + c[3] for c in cells)
        middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
        mark = max(right - left, top - bottom, 6 / scale)
        shapes.append(box(middle_x - mark / 2, middle_y - mark / 2, mark, mark, 'fill="#ff3030" stroke="#ffd0d0"'))
    title = "%s: %d spare islands (red) and %d registers (grey)" % (args.title, len(islands), registers)
    svg = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width, height),
           '<rect width="100%" height="100%" fill="white"/>'] + shapes + ["</svg>"]
    source = args.out[:-4] + ".svg"
    with open(source, "w") as handle:
        handle.write("\n".join(svg))
    subprocess.run(["magick", source, "-colors", "48", args.out], check=True)
    os.remove(source)
    print("wrote %s: %s" % (args.out, title))
    return 0


if __name__ == "__main__":
    sys.exit(main())
