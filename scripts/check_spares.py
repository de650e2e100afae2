#!/usr/bin/env python3
"""Spare-cell check of a final layout."""

import argparse
import csv
import glob
import itertools
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, PLATFORM_LEF, master_sizes  # noqa: E402

SPARE = re.compile(r"^spare_(\d{3})_(tie|[a-z]+_\d+)$")
REGISTER = re.compile(r"^(SDFH|DFFH)")
KINDS = ("register", "compare", "enable", "buffer")


def read_mix(flow):
    """Kind of each spare cell and its count in one island."""
    path = os.path.join(flow, "common", "spare_mix.csv")
    rows = [line for line in open(path) if line.strip() and not line.startswith("#")]
    mix = {}
    for row in csv.DictReader(rows):
        mix[row["cell"]] = (row["kind"], int(row["count"]))
    return mix


def read_plan(flow, level):
    """The island count and the reach of the level's spare plan."""
    path = os.path.join(flow, level, "spare_plan.tcl")
    text = open(path).read()
    plan = {}
    for key in ("spare_islands", "spare_reach"):
        match = re.search(r"^set %s (\S+)\s*$" % key, text, re.M)
        if not match:
            raise SystemExit("FAIL: %s sets no %s" % (path, key))
        plan[key] = float(match.group(1))
    return plan


def cell_pins(cells):
    """Input and output signal pins of each cell, from the platform's LEF."""
    pins = {}
    for lef in glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef")):
        text = open(lef).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            if name not in cells:
                continue
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
                (inputs if direction == "INPUT" else outputs).add(pin)
            pins[name] = (inputs, outputs)
    missing = set(cells) - set(pins)
    if missing:
        raise SystemExit("FAIL: no LEF pins for %s" % ", ".join(sorted(missing)))
    return pins


def strip_edge(flow):
    """West edge of the top's east strip: the reduced outline's die width."""
    env = dict(os.environ, TOP_OUTLINE="reduced")
    out = subprocess.run(["tclsh", os.path.join(flow, "common", "geometry.tcl"), "rxq", "die"],
                         check=True, capture_output=True, text=True, env=env).stdout
    return float(out.split()[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--flow", required=True, help="folder of the flow settings")
    parser.add_argument("--level", required=True, help="rxq_slice, rxq_alloc or rxq")
    parser.add_argument("--outline", default="base", help="outline of the top: base or reduced")
    parser.add_argument("--inventory", help="spare-cell inventory that must list the layout's spares")
    args = parser.parse_args()

    name = args.level if args.level != "rxq" else "rxq (%s)" % args.outline
    faults = []
    mix = read_mix(args.flow)
    plan = read_plan(args.flow, args.level)
    if not os.path.exists(args.def_file):
        print("FAIL: %s: no final layout at %s" % (name, args.def_file))
        return 1
    print("%s: reading %s" % (name, args.def_file))
    layout = Layout(args.def_file)
    pins = cell_pins(set(mix))
    lefs = glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef"))
    sizes = master_sizes(lefs)

    # Spares by island, and cells named like spares that the mix does not know
    islands = {}
    for inst, (master, x, y, _) in layout.components.items():
        match = SPARE.match(inst)
        if inst.startswith("spare_") and not match:
            faults.append("%s is named as a spare but fits no spare name" % inst)
            continue
        if not match:
            continue
        if master not in mix:
            faults.append("spare %s is a %s, which the island mix does not hold" % (inst, master))
            continue
        kind = mix[master][0]
        named = match.group(2).rsplit("_", 1)[0] if match.group(2) != "tie" else "tie"
        if named != kind:
            faults.append("spare %s is a %s, a %s, not a %s" % (inst, master, kind, named))
        if x is None:
            faults.append("spare %s is not placed" % inst)
            continue
        islands.setdefault(int(match.group(1)), []).append(inst)

    # Islands against the mix and the plan
    count = len(islands)
    if count != int(plan["spare_islands"]):
        faults.append("%d islands, the plan gives %d" % (count, plan["spare_islands"]))
    for island, members in sorted(islands.items()):
        held = {}
        for inst in members:
            held[layout.components[inst][0]] = held.get(layout.components[inst][0], 0) + 1
        for cell, (kind, wanted) in mix.items():
            if held.get(cell, 0) != wanted:
                faults.append("island %03d holds %d of %s, the mix %d" % (island, held.get(cell, 0), cell, wanted))
    totals = {}
    area = 0.0
    for members in islands.values():
        for inst in members:
            master = layout.components[inst][0]
            kind = mix[master][0]
            totals[kind] = totals.get(kind, 0) + 1
            width, height = sizes[master]
            area += width * height
    print("SPARES %s: %d islands (plan %d), %s; %.1f um2" % (
        name, count, plan["spare_islands"], ", ".join("%d %s" % (totals.get(k, 0), k) for k in KINDS + ("tie",)), area))

    # Standard-cell area, taps, fill, macros and spares left out
    cell_area = 0.0
    for inst, (master, _, _, _) in layout.components.items():
        if SPARE.match(inst) or master not in sizes:
            continue
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        cell_area += width * height
    share = 100.0 * area / cell_area if cell_area else 0.0
    print("SPARES %s: %.2f%% of %.1f um2 of standard cells (plan 1.5%% to 3%%)" % (name, share, cell_area))
    if not 1.5 <= share <= 3.0:
        faults.append("the spares take %.2f%% of the standard-cell area, outside 1.5%% to 3%%" % share)

    # Ties and open outputs
    net_of = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of.setdefault((inst, pin), []).append(net)
    tied = 0
    for island, members in sorted(islands.items()):
        tie = "spare_%03d_tie" % island
        if tie not in members:
            faults.append("island %03d has no tie cell" % island)
            continue
        tie_nets = net_of.get((tie, "L"), [])
        if len(tie_nets) != 1:
            faults.append("tie cell %s drives %d nets" % (tie, len(tie_nets)))
            continue
        tie_net = tie_nets[0]
        for inst, pin in layout.nets[tie_net]:
            if inst == "PIN" or not inst.startswith("spare_%03d_" % island):
                faults.append("tie net %s of island %03d reaches %s/%s outside the island" % (tie_net, island, inst, pin))
        for inst in members:
            if inst == tie:
                continue
            inputs, outputs = pins[layout.components[inst][0]]
            for pin in sorted(inputs):
                nets = net_of.get((inst, pin), [])
                if nets != [tie_net]:
                    faults.append("spare input %s/%s is on %s, not on its island's tie net %s" % (
                        inst, pin, ", ".join(nets) or "no net", tie_net))
                else:
                    tied += 1
            for pin in sorted(outputs):
                for net in net_of.get((inst, pin), []):
                    others = [t for t in layout.nets[net] if t != (inst, pin)]
                    if others:
                        faults.append("spare output %s/%s drives %s (%s/%s)" % (inst, pin, net, others[0][0], others[0][1]))
    print("SPARES %s: %d spare inputs tied to their islands' tie cells, outputs open" % (name, tied))

    # No spare in the top's east strip, which the reduced outline gives up
    if args.level == "rxq":
        edge = strip_edge(args.flow)
        for members in islands.values():
            for inst in members:
                master, x, _, _ = layout.components[inst]
                if x + sizes[master][0] > edge + 1e-6:
                    faults.append("spare %s reaches x = %.3f um, into the east strip from %.3f um" % (
                        inst, x + sizes[master][0], edge))

    # Reach: from every register of the level to the nearest spare of each kind
    centres = {kind: [] for kind in KINDS}
    for members in islands.values():
        for inst in members:
            master, x, y, _ = layout.components[inst]
            kind = mix[master][0]
            if kind in centres:
                width, height = sizes[master]
                centres[kind].append((x + width / 2, y + height / 2))
    registers = []
    for inst, (master, x, y, _) in layout.components.items():
        if REGISTER.match(master) and not SPARE.match(inst) and x is not None:
            width, height = sizes[master]
            registers.append((inst, x + width / 2, y + height / 2))
    if not registers:
        faults.append("no registers found")
    for kind in KINDS:
        if not centres[kind]:
            faults.append("no spare %s" % kind)
            continue
        worst, worst_register = 0.0, None
        # Bucket the spares in tiles, and search the tiles outward.
        tile = 20.0
        buckets = {}
        for cx, cy in centres[kind]:
            buckets.setdefault((int(cx // tile), int(cy // tile)), []).append((cx, cy))
        for inst, rx, ry in registers:
            tx, ty = int(rx // tile), int(ry // tile)
            best = math.inf
            for ring in itertools.count():
                if best <= (ring - 1) * tile:
                    break
                for i in range(tx - ring, tx + ring + 1):
                    for j in range(ty - ring, ty + ring + 1):
                        if max(abs(i - tx), abs(j - ty)) != ring:
                            continue
                        for cx, cy in buckets.get((i, j), ()):
                            best = min(best, abs(cx - rx) + abs(cy - ry))
            if best > worst:
                worst, worst_register = best, inst
        verdict = "ok" if worst <= plan["spare_reach"] else "over"
        print("SPARES %s: reach %s %.1f um from %s (plan %.1f um) %s" % (
            name, kind, worst, worst_register, plan["spare_reach"], verdict))
        if worst > plan["spare_reach"]:
            faults.append("register %s lies %.1f um from the nearest spare %s, over the plan's %.1f um" % (
                worst_register, worst, kind, plan["spare_reach"]))
    print("SPARES %s: %d registers" % (name, len(registers)))

    # Inventory against the layout
    if args.inventory:
        listed = {}
        if not os.path.exists(args.inventory):
            faults.append("no inventory at %s" % args.inventory)
        else:
            rows = [line for line in open(args.inventory) if line.strip() and not line.startswith("#")]
            for row in csv.DictReader(rows):
                listed[row["instance"]] = (row["cell"], float(row["x_um"]), float(row["y_um"]), row["orientation"],
                                           row["island"], row["tie_cell"])
        placed = {}
        for members in islands.values():
            for inst in members:
                master, x, y, orient = layout.components[inst]
                placed[inst] = (master, x, y, orient)
        for inst in sorted(set(placed) | set(listed)):
            if inst not in listed:
                faults.append("inventory lacks spare %s" % inst)
            elif inst not in placed:
                faults.append("inventory lists %s, which the layout lacks" % inst)
            else:
                cell, x, y, orient, island, tie = listed[inst]
                master, px, py, porient = placed[inst]
                if (cell, orient) != (master, porient) or abs(x - px) > 0.0005 or abs(y - py) > 0.0005:
                    faults.append("inventory has %s as %s at %.3f %.3f %s, the layout %s at %.3f %.3f %s" % (
                        inst, cell, x, y, orient, master, px, py, porient))
                if tie != "spare_%s_tie" % inst[6:9] or island != inst[6:9]:
                    faults.append("inventory gives %s island %s and tie cell %s" % (inst, island, tie))
        print("SPARES %s: inventory %s lists %d spares" % (name, args.inventory, len(listed)))

    for line in faults[:40]:
        print("FAIL: %s: %s" % (name, line))
    if len(faults) > 40:
        print("FAIL: %s: %d more faults" % (name, len(faults) - 40))
    print("%s %s: spares %s" % ("FAIL" if faults else "PASS", name, "with %d faults" % len(faults) if faults else "as planned"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
