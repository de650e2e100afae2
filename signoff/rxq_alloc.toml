# Steal allocator partition
include = "signoff/rxq_alloc.limits.toml"
design = "designs/rxq_alloc.json"

# Build tree: a run may take another with -D build=DIR.
[vars]
build = "build"

[files]
synth = "$build/synth/rxq_alloc/netlist.v"
def = "$build/pnr/rxq_alloc/results/asap7/rxq_alloc/base/6_final.def"
gds = "$build/pnr/rxq_alloc/results/asap7/rxq_alloc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxq_alloc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxq_alloc_shift.sdc"]

# queue SRAM of the slices that the top's bench holds
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement, and the RTL ties the scan outputs low"

# drivers, loads and partition budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "core_*"
input_ns = [-0.055, 0.57]
output_ns = [-0.055, 0.63]

[[timing.port]]
name = "grant_wake*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "grant_*"
output_ns = [-0.055, 0.831]

[[timing.port]]
name = "pop*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "home_credit*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "steal_hit_*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "lane_*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "occupancy*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "steal_room*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "busy*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "result_*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "rst_n"
input_ns = [-0.055, 0.476]

# scan chains, budgeted from the top's path: its port buffer and about
# 160 um of channel take up to 150 ps at SS and over the hold margin at FF
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5976]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.055, 0.5976]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.055, 4.0]

# the allocator alone, for a reset in each cycle of a grant
[[extra_bench]]
top = "rxq_alloc_tb"
files = ["tb/rxq_alloc_tb.sv"]
plusargs = ["+test=grant_reset"]
