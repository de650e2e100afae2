# Dykhtau-RXQ top level
include = ["signoff/rxq.limits.toml", "signoff/rxq_bumps.toml", "signoff/rxq_common.toml"]

[files]
synth = "$build/synth/rxq/netlist.v"
def = "$build/pnr/rxq/results/asap7/rxq/base/6_final.def"
gds = "$build/pnr/rxq/results/asap7/rxq/base/6_final.gds"
