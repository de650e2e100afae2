# Dykhtau-RXQ top level, common to both outlines

design = "design.json"

# Build tree and partition views: the built ones by default; CI, which
# routes no partition, passes -D slice_views=views -D alloc_views=views for
# the committed copies, and a run in another tree -D build=DIR with the
# views of that tree.
[vars]
build = "build"
slice_views = "build/pnr/rxq_slice/results/asap7/rxq_slice/base"
alloc_views = "build/pnr/rxq_alloc/results/asap7/rxq_alloc/base"

[[mode]]
name = "func"
sdc = ["constraints/rxq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxq_shift.sdc"]

# hardened partitions
[[macro]]
name = "rxq_slice"
lef = "$slice_views/rxq_slice.lef"
gds = "$build/pnr/rxq_slice/results/asap7/rxq_slice/base/6_final.gds"
lib = { slow = "$slice_views/rxq_slice_slow.lib", typical = "$slice_views/rxq_slice_typical.lib", fast = "$slice_views/rxq_slice_fast.lib" }

[[macro]]
name = "rxq_alloc"
lef = "$alloc_views/rxq_alloc.lef"
gds = "$build/pnr/rxq_alloc/results/asap7/rxq_alloc/base/6_final.gds"
lib = { slow = "$alloc_views/rxq_alloc_slow.lib", typical = "$alloc_views/rxq_alloc_typical.lib", fast = "$alloc_views/rxq_alloc_fast.lib" }

# queue SRAM inside the slices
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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, asserted asynchronously and synchronised in their own domains"

# four-phase handshake between the ring node and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.crossing_req_q*"]
reason = "request, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_q*"]
reason = "acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write*", "u_ring.request_address*"]
reason = "held while the request is high, and loaded into the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.crossing_status*", "u_csr.crossing_read_data*"]
reason = "held while the acknowledge is high, and loaded into the ring node only after the synchronised acknowledge"

# core reset seen by the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_delay_n*"]
reason = "the ring node answers with an error status while the core domain is in reset"

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4476]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4476]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# functional ports in the shift mode, with the functional budgets
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "core_valid*"
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "core_data*"
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The clock-gate probes reach inside the design, which the design's own bench
# must not, so the idle run that judges the gates is a bench of its own.
[[extra_bench]]
top = "rxq_tb"
files = ["model/rxq_model_pkg.sv", "tb/rxq_tb.sv", "tb/rxq_gate_probe.sv"]
plusargs = ["+test=idle"]
