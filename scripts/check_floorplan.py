#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import glob
import math
import os
import re
import subprocess
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# utilisation targets in percent of the core, with the band that is allowed
UTILISATION = {"rxq_slice": 54.0, "rxq_alloc": 50.0}
UTILISATION_BELOW = 1.0
UTILISATION_ABOVE = 4.0

TOP_LAYER = {"rxq_slice": "M6", "rxq_alloc": "M6", "rxq": "M7"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# register names of the synchroniser flops, which stay out of the chains
SYNC_FLOPS = re.compile(r"sync_stage1|sync_stage2|rst_delay_n")

# spare cells, which no chain holds (the plan's section on spare cells)
SPARE_CELL = re.compile(r"^spare_\d{3}_")

SLICE_NORTH = re.compile(r"^(lane_|occupancy|grant_|result_|steal_room|busy|pop\[|home_credit)")
SLICE_SOUTH = re.compile(r"^(enq_|scan_|clk$|rst_n$)")
ALLOC_SOUTH = re.compile(r"^(lane_|occupancy|grant_|result_|steal_room|busy|pop\[|home_credit|pop_drop|steal_hit|scan_|clk$|rst_n$)")


class Layout:
    """Die, rows, components, pins and nets of one DEF."""

    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.scale for v in die]
        self.components = {}
        body = section(text, "COMPONENTS")
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x) / self.scale, int(y) / self.scale, orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)", entry).group(1)
                self.components[unescape(name)] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name and "USE POWER" not in entry and "USE GROUND" not in entry:
                xy = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None
                self.pins[unescape(name.group(1))] = (xy, layer.group(1) if layer else None)
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                # The connections come before the wiring of a routed layout.
                connections = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)\b", entry)[0]
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                self.nets[unescape(name.group(1))] = [(unescape(a), b) for a, b in terms]
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", section(text, "SPECIALNETS")))

    def side(self, xy):
        x, y = xy
        x0, y0, x1, y1 = self.die
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def master_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def geometry(flow, level, what):
    """Figures of the base outline from the flow's geometry."""
    script = os.path.join(flow, "common", "geometry.tcl")
    env = {k: v for k, v in os.environ.items() if k != "TOP_OUTLINE"}
    out = subprocess.run(["tclsh", script, level, what], check=True, capture_output=True, text=True, env=env).stdout
    return [float(v) for v in out.split()]


def flow_setting(flow, level, name):
    text = open(os.path.join(flow, level, "config.mk")).read()
    match = re.search(r"^export %s\s*=\s*(.*)$" % name, text, re.M)
    return match.group(1).strip() if match else None


def scan_chains(flow, level):
    """Chain numbers of each clock, from the level's SCAN_CHAINS setting."""
    setting = flow_setting(flow, level, "SCAN_CHAINS") or ""
    return {clock: [int(n) for n in numbers.split()] for clock, numbers in re.findall(r"(\w+)\s*\{([^}]*)\}", setting)}


def chain_plan(flow):
    """Chain numbers that each level's scan ports carry, from the RTL package."""
    package = os.path.join(os.path.dirname(os.path.abspath(flow)), "rtl", "rxq_pkg.sv")
    text = open(package).read()
    sizes = {name: int(value) for name, value in re.findall(r"localparam int (\w+)\s*=\s*(\d+);", text)}
    first_top = sizes["NUM_SLICES"] * sizes["SLICE_CHAINS"] + sizes["ALLOC_CHAINS"]
    return {"rxq_slice": list(range(sizes["SLICE_CHAINS"])),
            "rxq_alloc": list(range(sizes["ALLOC_CHAINS"])),
            "rxq": list(range(first_top, sizes["TOP_CHAINS"]))}


OPEN_ITEMS = []


def east_strip(width):
    """West edge of the east strip: 95% of the die width, snapped down to
    the 0.432 um grid, as the reduced outline's edge."""
    return math.floor(0.95 * width / 0.432 + 1e-9) * 0.432


def pending_reason(key):
    """Reason of a row of signoff/pending, which lists a miss that stands."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else "no reason given"
    return None


def check_level(level, layout, sizes, flow, faults, routed):
    def fault(message):
        faults.append("%s: %s" % (level, message))

    # utilisation over the core
    core = geometry(flow, level, "core")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, x, y, orient) in layout.components.items():
        if master not in sizes:
            fault("no LEF size for %s" % master)
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        if x is None:
            fault("%s is not placed" % name)
        width, height = sizes[master]
        used += width * height
    utilisation = 100.0 * used / core_area
    print("%s: utilisation %.1f%% of a %.0f um2 core" % (level, utilisation, core_area))
    if level in UTILISATION and not routed:
        print("%s: utilisation not judged before routing, since the clock tree and repair add to it" % level)
    elif level in UTILISATION:
        target = UTILISATION[level]
        if not target - UTILISATION_BELOW <= utilisation <= target + UTILISATION_ABOVE:
            message = "utilisation %.1f%% is outside %.0f%% -%.0f/+%.0f" % (utilisation, target, UTILISATION_BELOW, UTILISATION_ABOVE)
            reason = pending_reason("utilisation_%s" % level)
            if reason:
                print("OPEN %s: %s; pending: %s" % (level, message, reason))
                OPEN_ITEMS.append(level)
            else:
                fault(message)

    # macros
    macros = {n: c for n, c in layout.components.items() if c[0].startswith("fakeregfile")}
    if level == "rxq_slice":
        if len(macros) != 4:
            fault("%d SRAMs, not 4" % len(macros))
        for name, (master, x, y, orient) in macros.items():
            width, height = sizes[master]
            if orient != "FN":
                fault("SRAM %s is %s, not mirrored to face its pins east (FN)" % (name, orient))
            if x is None or abs(x - core[0]) > 0.01 or y < core[1] or y + height > core[3]:
                fault("SRAM %s is not in the west column of the core" % name)
        if macros:
            ram_east = max(c[1] + sizes[c[0]][0] for c in macros.values() if c[1] is not None)
            for name, (xy, layer) in layout.pins.items():
                if xy and xy[0] < ram_east:
                    fault("pin %s lies over the SRAM column" % name)
    elif macros:
        fault("SRAMs outside the slice: %s" % ", ".join(macros))

    # partitions and keep-outs of the top
    if level == "rxq":
        reduced = east_strip(geometry(flow, "rxq", "die")[2])
        parts = {n: c for n, c in layout.components.items() if c[0] in ("rxq_slice", "rxq_alloc")}
        if sorted(parts) != ["u_alloc", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
            fault("partitions found: %s" % ", ".join(sorted(parts)))
        for name, (master, x, y, orient) in parts.items():
            if orient != "N":
                fault("%s is %s, not N" % (name, orient))
            if x + sizes[master][0] > reduced + 1e-3:
                fault("%s reaches into the east strip" % name)
        for s in range(3):
            west, east = parts.get("u_slice%d" % s), parts.get("u_slice%d" % (s + 1))
            if west and east and east[1] - (west[1] + sizes["rxq_slice"][0]) > 12.0:
                fault("channel east of u_slice%d is wider than 12 um" % s)
        for name, (master, x, y, orient) in layout.components.items():
            if x is not None and master in sizes and master not in ("rxq_slice", "rxq_alloc"):
                if x + sizes[master][0] > reduced + 1e-3 and not master.startswith("TAPCELL"):
                    fault("cell %s lies in the east strip" % name)
                    break
        for name, (xy, layer) in layout.pins.items():
            if xy and layout.side(xy) in ("north", "south") and xy[0] > reduced:
                fault("pin %s is in the east strip" % name)

    # pin sides
    for name, (xy, layer) in layout.pins.items():
        if xy is None:
            fault("pin %s is not placed" % name)
            continue
        side = layout.side(xy)
        if level == "rxq_slice":
            wanted = "north" if SLICE_NORTH.match(name) else "south" if SLICE_SOUTH.match(name) else None
        elif level == "rxq_alloc":
            wanted = "north" if name.startswith("core_") else "south" if ALLOC_SOUTH.match(name) else None
        else:
            wanted = {"core": "north", "rx": "west", "ring": "east"}.get(name.split("_")[0], "south")
        if wanted is None:
            fault("pin %s belongs to no edge" % name)
        elif side != wanted:
            fault("pin %s is on the %s edge, not the %s" % (name, side, wanted))
        if layer and LAYERS.index(layer) > LAYERS.index(TOP_LAYER[level]):
            fault("pin %s is on %s, above %s" % (name, layer, TOP_LAYER[level]))

    # supply layers
    supply_top = max(layout.special_layers, key=LAYERS.index) if layout.special_layers else None
    if level == "rxq":
        if not {"M8", "M9"} <= layout.special_layers:
            fault("no power mesh on M8 and M9")
    elif supply_top != "M6":
        fault("power grid tops out on %s, not M6" % supply_top)

    # scan flops and chains
    plain = [n for n, c in layout.components.items() if c[0].startswith(("DFFHQN", "DFFHQx4"))]
    unswapped = [n for n in plain if not SYNC_FLOPS.search(n)]
    if unswapped:
        fault("%d plain flops not swapped for scan, such as %s" % (len(unswapped), unswapped[0]))
    # Spare flops stay out of the chains; the spare-cell check holds them.
    scan = {n for n, c in layout.components.items() if c[0].startswith("SDFH") and not SPARE_CELL.match(n)}
    caught = [n for n in scan if SYNC_FLOPS.search(n)]
    if caught:
        fault("synchroniser flop %s is a scan flop" % caught[0])
    check_chains(level, layout, scan, flow, fault)


# Repair may put a long run of buffers and inverters between two flops of a
# chain where the scan net is also a functional one.
BUFFER_DEPTH = 32


def check_chains(level, layout, scan, flow, fault):
    """Follow each chain from scan_in to scan_out through SI and QN, and
    through the buffers that repair may have put between two flops."""
    net_of = {}
    loads = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def is_buffer(inst):
        return layout.components.get(inst, ("",))[0].startswith(("BUF", "HB", "INV"))

    def next_flops(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SI" and inst in scan:
                found.append(inst)
            elif pin == "A" and is_buffer(inst) and depth < BUFFER_DEPTH:
                found += next_flops(net_of.get((inst, "Y")), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if pin == "A" and is_buffer(inst) and depth < BUFFER_DEPTH and reaches_port(net_of.get((inst, "Y")), port, depth + 1):
                return True
        return False

    chains = sorted(n for numbers in scan_chains(flow, level).values() for n in numbers)
    seen = set()
    for chain in chains:
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        while True:
            flops = next_flops(net)
            if len(flops) != 1:
                break
            flop = flops[0]
            if flop in seen:
                fault("chain %d loops at %s" % (chain, flop))
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        print("%s: chain %d holds %d flops" % (level, chain, length))
        if length == 0:
            fault("chain %d from scan_in[%d] reaches no scan flop" % (chain, chain))
        elif not reaches_port(net, "scan_out[%d]" % chain):
            fault("chain %d does not end at scan_out[%d], but after %s" % (chain, chain, flop))
    if len(seen) != len(scan):
        fault("%d of %d scan flops are in no chain" % (len(scan) - len(seen), len(scan)))


def check_settings(flow, faults):
    """Hold every level's settings to the layer plan and the top's keep-outs."""
    for level in TOP_LAYER:
        if flow_setting(flow, level, "MAX_ROUTING_LAYER") != TOP_LAYER[level]:
            faults.append("%s: MAX_ROUTING_LAYER is not %s" % (level, TOP_LAYER[level]))
        grid = flow_setting(flow, level, "PDN_TCL").replace("$(FLOW_DIR)", flow)
        text = open(grid).read()
        for sourced in re.findall(r"source \$::env\(FLOW_DIR\)/(\S+)", text):
            text += open(os.path.join(flow, sourced)).read()
        layers = set(re.findall(r"add_pdn_stripe .*-layer (M\d)", text))
        wanted = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} if level == "rxq" else {"M1", "M2", "M5", "M6"}
        if layers != wanted:
            faults.append("%s: power straps on %s, not %s" % (level, " ".join(sorted(layers)), " ".join(sorted(wanted))))

    # Each level stitches exactly the chains of its scan ports, and no
    # clock shares a chain with another.
    plan = chain_plan(flow)
    for level in TOP_LAYER:
        domains = scan_chains(flow, level)
        numbers = sorted(n for chains in domains.values() for n in chains)
        if numbers != plan[level]:
            faults.append("%s: SCAN_CHAINS stitches chains %s, not %d to %d as the RTL's scan ports give"
                          % (level, " ".join(map(str, numbers)) or "none", plan[level][0], plan[level][-1]))
        wanted = {"clk", "ring_clk"} if level == "rxq" else {"clk"}
        if set(domains) != wanted or not all(domains.values()):
            faults.append("%s: SCAN_CHAINS gives chains to %s, not to %s" % (level, " ".join(sorted(domains)) or "no clock", " and ".join(sorted(wanted))))
        print("settings: %s stitches %d scan chains" % (level, len(numbers)))

    die = geometry(flow, "rxq", "die")
    core = geometry(flow, "rxq", "core")
    if core[2] > east_strip(die[2]) + 1e-3:
        faults.append("rxq: the core reaches into the east strip")
    origins = geometry(flow, "origins", "")
    slice_width = geometry(flow, "rxq_slice", "die")[2]
    for s in range(3):
        if origins[2 * s + 2] - origins[2 * s] - slice_width > 12.0:
            faults.append("rxq: channel east of slice %d is wider than 12 um" % s)
    print("settings: layers, grids and keep-outs of %d levels checked" % len(TOP_LAYER))


def check_joint(slice_layout, alloc_layout, flow, faults):
    """Each allocator pin of slice s must stand right above its slice pin."""
    origins = geometry(flow, "origins", "")
    alloc_x = origins[8]
    widths = {}
    for name in slice_layout.pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    checked = 0
    for name, (xy, layer) in slice_layout.pins.items():
        if not SLICE_NORTH.match(name):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        for s in range(4):
            if match:
                port, index = match.group(1), int(match.group(2))
                other = "%s[%d]" % (port, widths[port] * s + index)
            else:
                other = "%s[%d]" % (name, s)
            facing = alloc_layout.pins.get(other)
            expected = origins[2 * s] - alloc_x + xy[0]
            if facing is None or facing[0] is None or abs(facing[0][0] - expected) > 0.001 or facing[1] != layer:
                faults.append("joint: %s of slice %d does not face allocator pin %s" % (name, s, other))
            checked += 1
    print("joint: %d slice pins checked against the allocator" % checked)


def check_outlines(base, reduced, faults):
    """The reduced top keeps partitions, north, south and west pins in place,
    and the east pins in order."""
    for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_alloc"):
        if base.components.get(name) != reduced.components.get(name):
            faults.append("outlines: %s moved" % name)
    east = {}
    for name, (xy, layer) in base.pins.items():
        other = reduced.pins.get(name)
        if other is None or xy is None or other[0] is None:
            faults.append("outlines: pin %s is missing" % name)
            continue
        if base.side(xy) == "east":
            east[name] = (xy[1], other[0][1])
            if reduced.side(other[0]) != "east":
                faults.append("outlines: pin %s leaves the east edge" % name)
        elif other != (xy, layer):
            faults.append("outlines: pin %s moved" % name)
    if [n for n, _ in sorted(east.items(), key=lambda e: e[1][0])] != [n for n, _ in sorted(east.items(), key=lambda e: e[1][1])]:
        faults.append("outlines: east pins changed their order")
    print("outlines: %d pins and 5 partitions compared" % len(base.pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="folder of the layout runs")
    parser.add_argument("--flow", required=True, help="folder of the flow settings")
    parser.add_argument("--def", dest="def_file", help="check this DEF in place of the level's placement")
    parser.add_argument("--outline", default="base", help="outline of the top: base or reduced")
    parser.add_argument("--stage", default="placed", choices=["placed", "routed"],
                        help="layout to read: placed, or routed, where the utilisation is judged")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(PLATFORM_LEF, "fakeregfile_128x64.lef"))
    for part in ("rxq_slice", "rxq_alloc"):
        lefs += glob.glob(os.path.join(args.pnr, part, "results/asap7", part, "base", part + ".lef"))
    sizes = master_sizes(lefs)

    faults = []
    check_settings(args.flow, faults)
    layouts = {}
    stage = {"placed": "3_place.def", "routed": "6_final.def"}[args.stage]
    for level in args.levels:
        variant = args.outline if level == "rxq" else "base"
        path = args.def_file or os.path.join(args.pnr, level, "results/asap7", level, variant, stage)
        print("%s: reading %s" % (level, path))
        if not os.path.exists(path):
            faults.append("%s: no %s layout at %s" % (level, args.stage, path))
            continue
        layouts[level] = Layout(path)
        check_level(level, layouts[level], sizes, args.flow, faults, args.stage == "routed")
    if "rxq" in layouts and args.outline == "reduced" and not args.def_file:
        base = os.path.join(args.pnr, "rxq/results/asap7/rxq/base", stage)
        if os.path.exists(base):
            check_outlines(Layout(base), layouts["rxq"], faults)
        else:
            faults.append("outlines: no placed base outline at %s" % base)
    if "rxq_slice" in layouts and "rxq_alloc" in layouts:
        check_joint(layouts["rxq_slice"], layouts["rxq_alloc"], args.flow, faults)

    for line in faults:
        print("FAIL " + line)
    verdict = "FAIL, %d faults" % len(faults) if faults else "pass"
    if OPEN_ITEMS:
        verdict += ", %d open in signoff/pending" % len(OPEN_ITEMS)
    print("check_floorplan: %s" % verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
