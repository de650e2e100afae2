# Queue slice partition
include = "signoff/rxq_slice.limits.toml"
design = "designs/rxq_slice.json"

# Build tree: a run may take another with -D build=DIR.
[vars]
build = "build"

[files]
synth = "$build/synth/rxq_slice/netlist.v"
def = "$build/pnr/rxq_slice/results/asap7/rxq_slice/base/6_final.def"
gds = "$build/pnr/rxq_slice/results/asap7/rxq_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxq_slice_shift.sdc"]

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
name = "enq_*"
input_ns = [-0.055, 0.476]
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "grant_wake"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "grant_*"
input_ns = [-0.055, 0.324]

[[timing.port]]
name = "pop*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "home_credit*"
input_ns = [-0.055, 0.476]

[[timing.port]]
name = "result_*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "lane_*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "occupancy*"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "steal_room"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "busy"
output_ns = [-0.055, 0.679]

[[timing.port]]
name = "rst_n"
input_ns = [-0.055, 0.476]

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.055, 0.4476]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.055, 0.4476]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.055, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.055, 4.0]
