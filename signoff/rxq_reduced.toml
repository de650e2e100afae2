# Dykhtau-RXQ top level, reduced outline
include = ["signoff/rxq_reduced.limits.toml", "signoff/rxq_bumps.toml", "signoff/rxq_common.toml"]

# The reduced outline is its own variant of the top's layout, and starts
# from the base outline's final layout.
[vars]
reduced = "$build/pnr/rxq/results/asap7/rxq/reduced"
base = "$build/pnr/rxq/results/asap7/rxq/base"

[files]
synth = "$build/synth/rxq/netlist.v"
def = "$reduced/6_final.def"
gds = "$reduced/6_final.gds"

# Outline: the base die less its east strip, 339.552 x 255.960 um
# (86,911.7 um2), within one row of 0.27 um either way
[[goal]]
figure = "die_area_um2"
min = 86820
max = 87003

# The netlist, the ports and the order of the pins on every edge stay as the
# base outline has them. The top's own cells are placed again and the east
# pins move west with the edge, so placement, pin shapes and outline are
# not kept.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "logic", "pin_order"]
