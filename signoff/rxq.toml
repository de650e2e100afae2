# Dykhtau-RXQ top level
include = "signoff/rxq.limits.toml"
design = "design.json"

# Partition views: the built ones by default; CI, which routes no partition,
# passes -D slice_views=views -D alloc_views=views for the committed copies.
[vars]
slice_views = "build/pnr/rxq_slice/results/asap7/rxq_slice/base"
alloc_views = "build/pnr/rxq_alloc/results/asap7/rxq_alloc/base"

[files]
synth = "build/synth/rxq/netlist.v"
def = "build/pnr/rxq/results/asap7/rxq/base/6_final.def"
gds = "build/pnr/rxq/results/asap7/rxq/base/6_final.gds"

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
gds = "build/pnr/rxq_slice/results/asap7/rxq_slice/base/6_final.gds"
lib = { slow = "$slice_views/rxq_slice_slow.lib", typical = "$slice_views/rxq_slice_typical.lib", fast = "$slice_views/rxq_slice_fast.lib" }

[[macro]]
name = "rxq_alloc"
lef = "$alloc_views/rxq_alloc.lef"
gds = "build/pnr/rxq_alloc/results/asap7/rxq_alloc/base/6_final.gds"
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

# Feed points: the bumps of each rail on the 40 um array, VSS at x = 5.08 um
# and y = 40 um, VDD 20 um away in x and y, and every 40 um from there in
# both, where the bump's centre falls on the die. A bump is its 16 um pad,
# so each is fed at ten points 1.6 um apart along the M9 strap under it:
# the drop in the thin M9 close to a single point would count against the
# grid.
[power]
sources.VDD = [
  ["M9", 25.08, 12.8], ["M9", 25.08, 14.4], ["M9", 25.08, 16.0], ["M9", 25.08, 17.6], ["M9", 25.08, 19.2], ["M9", 25.08, 20.8], ["M9", 25.08, 22.4], ["M9", 25.08, 24.0], ["M9", 25.08, 25.6], ["M9", 25.08, 27.2],
  ["M9", 65.08, 12.8], ["M9", 65.08, 14.4], ["M9", 65.08, 16.0], ["M9", 65.08, 17.6], ["M9", 65.08, 19.2], ["M9", 65.08, 20.8], ["M9", 65.08, 22.4], ["M9", 65.08, 24.0], ["M9", 65.08, 25.6], ["M9", 65.08, 27.2],
  ["M9", 105.08, 12.8], ["M9", 105.08, 14.4], ["M9", 105.08, 16.0], ["M9", 105.08, 17.6], ["M9", 105.08, 19.2], ["M9", 105.08, 20.8], ["M9", 105.08, 22.4], ["M9", 105.08, 24.0], ["M9", 105.08, 25.6], ["M9", 105.08, 27.2],
  ["M9", 145.08, 12.8], ["M9", 145.08, 14.4], ["M9", 145.08, 16.0], ["M9", 145.08, 17.6], ["M9", 145.08, 19.2], ["M9", 145.08, 20.8], ["M9", 145.08, 22.4], ["M9", 145.08, 24.0], ["M9", 145.08, 25.6], ["M9", 145.08, 27.2],
  ["M9", 185.08, 12.8], ["M9", 185.08, 14.4], ["M9", 185.08, 16.0], ["M9", 185.08, 17.6], ["M9", 185.08, 19.2], ["M9", 185.08, 20.8], ["M9", 185.08, 22.4], ["M9", 185.08, 24.0], ["M9", 185.08, 25.6], ["M9", 185.08, 27.2],
  ["M9", 225.08, 12.8], ["M9", 225.08, 14.4], ["M9", 225.08, 16.0], ["M9", 225.08, 17.6], ["M9", 225.08, 19.2], ["M9", 225.08, 20.8], ["M9", 225.08, 22.4], ["M9", 225.08, 24.0], ["M9", 225.08, 25.6], ["M9", 225.08, 27.2],
  ["M9", 265.08, 12.8], ["M9", 265.08, 14.4], ["M9", 265.08, 16.0], ["M9", 265.08, 17.6], ["M9", 265.08, 19.2], ["M9", 265.08, 20.8], ["M9", 265.08, 22.4], ["M9", 265.08, 24.0], ["M9", 265.08, 25.6], ["M9", 265.08, 27.2],
  ["M9", 305.08, 12.8], ["M9", 305.08, 14.4], ["M9", 305.08, 16.0], ["M9", 305.08, 17.6], ["M9", 305.08, 19.2], ["M9", 305.08, 20.8], ["M9", 305.08, 22.4], ["M9", 305.08, 24.0], ["M9", 305.08, 25.6], ["M9", 305.08, 27.2],
  ["M9", 25.08, 52.8], ["M9", 25.08, 54.4], ["M9", 25.08, 56.0], ["M9", 25.08, 57.6], ["M9", 25.08, 59.2], ["M9", 25.08, 60.8], ["M9", 25.08, 62.4], ["M9", 25.08, 64.0], ["M9", 25.08, 65.6], ["M9", 25.08, 67.2],
  ["M9", 65.08, 52.8], ["M9", 65.08, 54.4], ["M9", 65.08, 56.0], ["M9", 65.08, 57.6], ["M9", 65.08, 59.2], ["M9", 65.08, 60.8], ["M9", 65.08, 62.4], ["M9", 65.08, 64.0], ["M9", 65.08, 65.6], ["M9", 65.08, 67.2],
  ["M9", 105.08, 52.8], ["M9", 105.08, 54.4], ["M9", 105.08, 56.0], ["M9", 105.08, 57.6], ["M9", 105.08, 59.2], ["M9", 105.08, 60.8], ["M9", 105.08, 62.4], ["M9", 105.08, 64.0], ["M9", 105.08, 65.6], ["M9", 105.08, 67.2],
  ["M9", 145.08, 52.8], ["M9", 145.08, 54.4], ["M9", 145.08, 56.0], ["M9", 145.08, 57.6], ["M9", 145.08, 59.2], ["M9", 145.08, 60.8], ["M9", 145.08, 62.4], ["M9", 145.08, 64.0], ["M9", 145.08, 65.6], ["M9", 145.08, 67.2],
  ["M9", 185.08, 52.8], ["M9", 185.08, 54.4], ["M9", 185.08, 56.0], ["M9", 185.08, 57.6], ["M9", 185.08, 59.2], ["M9", 185.08, 60.8], ["M9", 185.08, 62.4], ["M9", 185.08, 64.0], ["M9", 185.08, 65.6], ["M9", 185.08, 67.2],
  ["M9", 225.08, 52.8], ["M9", 225.08, 54.4], ["M9", 225.08, 56.0], ["M9", 225.08, 57.6], ["M9", 225.08, 59.2], ["M9", 225.08, 60.8], ["M9", 225.08, 62.4], ["M9", 225.08, 64.0], ["M9", 225.08, 65.6], ["M9", 225.08, 67.2],
  ["M9", 265.08, 52.8], ["M9", 265.08, 54.4], ["M9", 265.08, 56.0], ["M9", 265.08, 57.6], ["M9", 265.08, 59.2], ["M9", 265.08, 60.8], ["M9", 265.08, 62.4], ["M9", 265.08, 64.0], ["M9", 265.08, 65.6], ["M9", 265.08, 67.2],
  ["M9", 305.08, 52.8], ["M9", 305.08, 54.4], ["M9", 305.08, 56.0], ["M9", 305.08, 57.6], ["M9", 305.08, 59.2], ["M9", 305.08, 60.8], ["M9", 305.08, 62.4], ["M9", 305.08, 64.0], ["M9", 305.08, 65.6], ["M9", 305.08, 67.2],
  ["M9", 25.08, 92.8], ["M9", 25.08, 94.4], ["M9", 25.08, 96.0], ["M9", 25.08, 97.6], ["M9", 25.08, 99.2], ["M9", 25.08, 100.8], ["M9", 25.08, 102.4], ["M9", 25.08, 104.0], ["M9", 25.08, 105.6], ["M9", 25.08, 107.2],
  ["M9", 65.08, 92.8], ["M9", 65.08, 94.4], ["M9", 65.08, 96.0], ["M9", 65.08, 97.6], ["M9", 65.08, 99.2], ["M9", 65.08, 100.8], ["M9", 65.08, 102.4], ["M9", 65.08, 104.0], ["M9", 65.08, 105.6], ["M9", 65.08, 107.2],
  ["M9", 105.08, 92.8], ["M9", 105.08, 94.4], ["M9", 105.08, 96.0], ["M9", 105.08, 97.6], ["M9", 105.08, 99.2], ["M9", 105.08, 100.8], ["M9", 105.08, 102.4], ["M9", 105.08, 104.0], ["M9", 105.08, 105.6], ["M9", 105.08, 107.2],
  ["M9", 145.08, 92.8], ["M9", 145.08, 94.4], ["M9", 145.08, 96.0], ["M9", 145.08, 97.6], ["M9", 145.08, 99.2], ["M9", 145.08, 100.8], ["M9", 145.08, 102.4], ["M9", 145.08, 104.0], ["M9", 145.08, 105.6], ["M9", 145.08, 107.2],
  ["M9", 185.08, 92.8], ["M9", 185.08, 94.4], ["M9", 185.08, 96.0], ["M9", 185.08, 97.6], ["M9", 185.08, 99.2], ["M9", 185.08, 100.8], ["M9", 185.08, 102.4], ["M9", 185.08, 104.0], ["M9", 185.08, 105.6], ["M9", 185.08, 107.2],
  ["M9", 225.08, 92.8], ["M9", 225.08, 94.4], ["M9", 225.08, 96.0], ["M9", 225.08, 97.6], ["M9", 225.08, 99.2], ["M9", 225.08, 100.8], ["M9", 225.08, 102.4], ["M9", 225.08, 104.0], ["M9", 225.08, 105.6], ["M9", 225.08, 107.2],
  ["M9", 265.08, 92.8], ["M9", 265.08, 94.4], ["M9", 265.08, 96.0], ["M9", 265.08, 97.6], ["M9", 265.08, 99.2], ["M9", 265.08, 100.8], ["M9", 265.08, 102.4], ["M9", 265.08, 104.0], ["M9", 265.08, 105.6], ["M9", 265.08, 107.2],
  ["M9", 305.08, 92.8], ["M9", 305.08, 94.4], ["M9", 305.08, 96.0], ["M9", 305.08, 97.6], ["M9", 305.08, 99.2], ["M9", 305.08, 100.8], ["M9", 305.08, 102.4], ["M9", 305.08, 104.0], ["M9", 305.08, 105.6], ["M9", 305.08, 107.2],
  ["M9", 25.08, 132.8], ["M9", 25.08, 134.4], ["M9", 25.08, 136.0], ["M9", 25.08, 137.6], ["M9", 25.08, 139.2], ["M9", 25.08, 140.8], ["M9", 25.08, 142.4], ["M9", 25.08, 144.0], ["M9", 25.08, 145.6], ["M9", 25.08, 147.2],
  ["M9", 65.08, 132.8], ["M9", 65.08, 134.4], ["M9", 65.08, 136.0], ["M9", 65.08, 137.6], ["M9", 65.08, 139.2], ["M9", 65.08, 140.8], ["M9", 65.08, 142.4], ["M9", 65.08, 144.0], ["M9", 65.08, 145.6], ["M9", 65.08, 147.2],
  ["M9", 105.08, 132.8], ["M9", 105.08, 134.4], ["M9", 105.08, 136.0], ["M9", 105.08, 137.6], ["M9", 105.08, 139.2], ["M9", 105.08, 140.8], ["M9", 105.08, 142.4], ["M9", 105.08, 144.0], ["M9", 105.08, 145.6], ["M9", 105.08, 147.2],
  ["M9", 145.08, 132.8], ["M9", 145.08, 134.4], ["M9", 145.08, 136.0], ["M9", 145.08, 137.6], ["M9", 145.08, 139.2], ["M9", 145.08, 140.8], ["M9", 145.08, 142.4], ["M9", 145.08, 144.0], ["M9", 145.08, 145.6], ["M9", 145.08, 147.2],
  ["M9", 185.08, 132.8], ["M9", 185.08, 134.4], ["M9", 185.08, 136.0], ["M9", 185.08, 137.6], ["M9", 185.08, 139.2], ["M9", 185.08, 140.8], ["M9", 185.08, 142.4], ["M9", 185.08, 144.0], ["M9", 185.08, 145.6], ["M9", 185.08, 147.2],
  ["M9", 225.08, 132.8], ["M9", 225.08, 134.4], ["M9", 225.08, 136.0], ["M9", 225.08, 137.6], ["M9", 225.08, 139.2], ["M9", 225.08, 140.8], ["M9", 225.08, 142.4], ["M9", 225.08, 144.0], ["M9", 225.08, 145.6], ["M9", 225.08, 147.2],
  ["M9", 265.08, 132.8], ["M9", 265.08, 134.4], ["M9", 265.08, 136.0], ["M9", 265.08, 137.6], ["M9", 265.08, 139.2], ["M9", 265.08, 140.8], ["M9", 265.08, 142.4], ["M9", 265.08, 144.0], ["M9", 265.08, 145.6], ["M9", 265.08, 147.2],
  ["M9", 305.08, 132.8], ["M9", 305.08, 134.4], ["M9", 305.08, 136.0], ["M9", 305.08, 137.6], ["M9", 305.08, 139.2], ["M9", 305.08, 140.8], ["M9", 305.08, 142.4], ["M9", 305.08, 144.0], ["M9", 305.08, 145.6], ["M9", 305.08, 147.2],
  ["M9", 25.08, 172.8], ["M9", 25.08, 174.4], ["M9", 25.08, 176.0], ["M9", 25.08, 177.6], ["M9", 25.08, 179.2], ["M9", 25.08, 180.8], ["M9", 25.08, 182.4], ["M9", 25.08, 184.0], ["M9", 25.08, 185.6], ["M9", 25.08, 187.2],
  ["M9", 65.08, 172.8], ["M9", 65.08, 174.4], ["M9", 65.08, 176.0], ["M9", 65.08, 177.6], ["M9", 65.08, 179.2], ["M9", 65.08, 180.8], ["M9", 65.08, 182.4], ["M9", 65.08, 184.0], ["M9", 65.08, 185.6], ["M9", 65.08, 187.2],
  ["M9", 105.08, 172.8], ["M9", 105.08, 174.4], ["M9", 105.08, 176.0], ["M9", 105.08, 177.6], ["M9", 105.08, 179.2], ["M9", 105.08, 180.8], ["M9", 105.08, 182.4], ["M9", 105.08, 184.0], ["M9", 105.08, 185.6], ["M9", 105.08, 187.2],
  ["M9", 145.08, 172.8], ["M9", 145.08, 174.4], ["M9", 145.08, 176.0], ["M9", 145.08, 177.6], ["M9", 145.08, 179.2], ["M9", 145.08, 180.8], ["M9", 145.08, 182.4], ["M9", 145.08, 184.0], ["M9", 145.08, 185.6], ["M9", 145.08, 187.2],
  ["M9", 185.08, 172.8], ["M9", 185.08, 174.4], ["M9", 185.08, 176.0], ["M9", 185.08, 177.6], ["M9", 185.08, 179.2], ["M9", 185.08, 180.8], ["M9", 185.08, 182.4], ["M9", 185.08, 184.0], ["M9", 185.08, 185.6], ["M9", 185.08, 187.2],
  ["M9", 225.08, 172.8], ["M9", 225.08, 174.4], ["M9", 225.08, 176.0], ["M9", 225.08, 177.6], ["M9", 225.08, 179.2], ["M9", 225.08, 180.8], ["M9", 225.08, 182.4], ["M9", 225.08, 184.0], ["M9", 225.08, 185.6], ["M9", 225.08, 187.2],
  ["M9", 265.08, 172.8], ["M9", 265.08, 174.4], ["M9", 265.08, 176.0], ["M9", 265.08, 177.6], ["M9", 265.08, 179.2], ["M9", 265.08, 180.8], ["M9", 265.08, 182.4], ["M9", 265.08, 184.0], ["M9", 265.08, 185.6], ["M9", 265.08, 187.2],
  ["M9", 305.08, 172.8], ["M9", 305.08, 174.4], ["M9", 305.08, 176.0], ["M9", 305.08, 177.6], ["M9", 305.08, 179.2], ["M9", 305.08, 180.8], ["M9", 305.08, 182.4], ["M9", 305.08, 184.0], ["M9", 305.08, 185.6], ["M9", 305.08, 187.2],
  ["M9", 25.08, 212.8], ["M9", 25.08, 214.4], ["M9", 25.08, 216.0], ["M9", 25.08, 217.6], ["M9", 25.08, 219.2], ["M9", 25.08, 220.8], ["M9", 25.08, 222.4], ["M9", 25.08, 224.0], ["M9", 25.08, 225.6], ["M9", 25.08, 227.2],
  ["M9", 65.08, 212.8], ["M9", 65.08, 214.4], ["M9", 65.08, 216.0], ["M9", 65.08, 217.6], ["M9", 65.08, 219.2], ["M9", 65.08, 220.8], ["M9", 65.08, 222.4], ["M9", 65.08, 224.0], ["M9", 65.08, 225.6], ["M9", 65.08, 227.2],
  ["M9", 105.08, 212.8], ["M9", 105.08, 214.4], ["M9", 105.08, 216.0], ["M9", 105.08, 217.6], ["M9", 105.08, 219.2], ["M9", 105.08, 220.8], ["M9", 105.08, 222.4], ["M9", 105.08, 224.0], ["M9", 105.08, 225.6], ["M9", 105.08, 227.2],
  ["M9", 145.08, 212.8], ["M9", 145.08, 214.4], ["M9", 145.08, 216.0], ["M9", 145.08, 217.6], ["M9", 145.08, 219.2], ["M9", 145.08, 220.8], ["M9", 145.08, 222.4], ["M9", 145.08, 224.0], ["M9", 145.08, 225.6], ["M9", 145.08, 227.2],
  ["M9", 185.08, 212.8], ["M9", 185.08, 214.4], ["M9", 185.08, 216.0], ["M9", 185.08, 217.6], ["M9", 185.08, 219.2], ["M9", 185.08, 220.8], ["M9", 185.08, 222.4], ["M9", 185.08, 224.0], ["M9", 185.08, 225.6], ["M9", 185.08, 227.2],
  ["M9", 225.08, 212.8], ["M9", 225.08, 214.4], ["M9", 225.08, 216.0], ["M9", 225.08, 217.6], ["M9", 225.08, 219.2], ["M9", 225.08, 220.8], ["M9", 225.08, 222.4], ["M9", 225.08, 224.0], ["M9", 225.08, 225.6], ["M9", 225.08, 227.2],
  ["M9", 265.08, 212.8], ["M9", 265.08, 214.4], ["M9", 265.08, 216.0], ["M9", 265.08, 217.6], ["M9", 265.08, 219.2], ["M9", 265.08, 220.8], ["M9", 265.08, 222.4], ["M9", 265.08, 224.0], ["M9", 265.08, 225.6], ["M9", 265.08, 227.2],
  ["M9", 305.08, 212.8], ["M9", 305.08, 214.4], ["M9", 305.08, 216.0], ["M9", 305.08, 217.6], ["M9", 305.08, 219.2], ["M9", 305.08, 220.8], ["M9", 305.08, 222.4], ["M9", 305.08, 224.0], ["M9", 305.08, 225.6], ["M9", 305.08, 227.2],
]
sources.VSS = [
  ["M9", 5.08, 32.8], ["M9", 5.08, 34.4], ["M9", 5.08, 36.0], ["M9", 5.08, 37.6], ["M9", 5.08, 39.2], ["M9", 5.08, 40.8], ["M9", 5.08, 42.4], ["M9", 5.08, 44.0], ["M9", 5.08, 45.6], ["M9", 5.08, 47.2],
  ["M9", 45.08, 32.8], ["M9", 45.08, 34.4], ["M9", 45.08, 36.0], ["M9", 45.08, 37.6], ["M9", 45.08, 39.2], ["M9", 45.08, 40.8], ["M9", 45.08, 42.4], ["M9", 45.08, 44.0], ["M9", 45.08, 45.6], ["M9", 45.08, 47.2],
  ["M9", 85.08, 32.8], ["M9", 85.08, 34.4], ["M9", 85.08, 36.0], ["M9", 85.08, 37.6], ["M9", 85.08, 39.2], ["M9", 85.08, 40.8], ["M9", 85.08, 42.4], ["M9", 85.08, 44.0], ["M9", 85.08, 45.6], ["M9", 85.08, 47.2],
  ["M9", 125.08, 32.8], ["M9", 125.08, 34.4], ["M9", 125.08, 36.0], ["M9", 125.08, 37.6], ["M9", 125.08, 39.2], ["M9", 125.08, 40.8], ["M9", 125.08, 42.4], ["M9", 125.08, 44.0], ["M9", 125.08, 45.6], ["M9", 125.08, 47.2],
  ["M9", 165.08, 32.8], ["M9", 165.08, 34.4], ["M9", 165.08, 36.0], ["M9", 165.08, 37.6], ["M9", 165.08, 39.2], ["M9", 165.08, 40.8], ["M9", 165.08, 42.4], ["M9", 165.08, 44.0], ["M9", 165.08, 45.6], ["M9", 165.08, 47.2],
  ["M9", 205.08, 32.8], ["M9", 205.08, 34.4], ["M9", 205.08, 36.0], ["M9", 205.08, 37.6], ["M9", 205.08, 39.2], ["M9", 205.08, 40.8], ["M9", 205.08, 42.4], ["M9", 205.08, 44.0], ["M9", 205.08, 45.6], ["M9", 205.08, 47.2],
  ["M9", 245.08, 32.8], ["M9", 245.08, 34.4], ["M9", 245.08, 36.0], ["M9", 245.08, 37.6], ["M9", 245.08, 39.2], ["M9", 245.08, 40.8], ["M9", 245.08, 42.4], ["M9", 245.08, 44.0], ["M9", 245.08, 45.6], ["M9", 245.08, 47.2],
  ["M9", 285.08, 32.8], ["M9", 285.08, 34.4], ["M9", 285.08, 36.0], ["M9", 285.08, 37.6], ["M9", 285.08, 39.2], ["M9", 285.08, 40.8], ["M9", 285.08, 42.4], ["M9", 285.08, 44.0], ["M9", 285.08, 45.6], ["M9", 285.08, 47.2],
  ["M9", 5.08, 72.8], ["M9", 5.08, 74.4], ["M9", 5.08, 76.0], ["M9", 5.08, 77.6], ["M9", 5.08, 79.2], ["M9", 5.08, 80.8], ["M9", 5.08, 82.4], ["M9", 5.08, 84.0], ["M9", 5.08, 85.6], ["M9", 5.08, 87.2],
  ["M9", 45.08, 72.8], ["M9", 45.08, 74.4], ["M9", 45.08, 76.0], ["M9", 45.08, 77.6], ["M9", 45.08, 79.2], ["M9", 45.08, 80.8], ["M9", 45.08, 82.4], ["M9", 45.08, 84.0], ["M9", 45.08, 85.6], ["M9", 45.08, 87.2],
  ["M9", 85.08, 72.8], ["M9", 85.08, 74.4], ["M9", 85.08, 76.0], ["M9", 85.08, 77.6], ["M9", 85.08, 79.2], ["M9", 85.08, 80.8], ["M9", 85.08, 82.4], ["M9", 85.08, 84.0], ["M9", 85.08, 85.6], ["M9", 85.08, 87.2],
  ["M9", 125.08, 72.8], ["M9", 125.08, 74.4], ["M9", 125.08, 76.0], ["M9", 125.08, 77.6], ["M9", 125.08, 79.2], ["M9", 125.08, 80.8], ["M9", 125.08, 82.4], ["M9", 125.08, 84.0], ["M9", 125.08, 85.6], ["M9", 125.08, 87.2],
  ["M9", 165.08, 72.8], ["M9", 165.08, 74.4], ["M9", 165.08, 76.0], ["M9", 165.08, 77.6], ["M9", 165.08, 79.2], ["M9", 165.08, 80.8], ["M9", 165.08, 82.4], ["M9", 165.08, 84.0], ["M9", 165.08, 85.6], ["M9", 165.08, 87.2],
  ["M9", 205.08, 72.8], ["M9", 205.08, 74.4], ["M9", 205.08, 76.0], ["M9", 205.08, 77.6], ["M9", 205.08, 79.2], ["M9", 205.08, 80.8], ["M9", 205.08, 82.4], ["M9", 205.08, 84.0], ["M9", 205.08, 85.6], ["M9", 205.08, 87.2],
  ["M9", 245.08, 72.8], ["M9", 245.08, 74.4], ["M9", 245.08, 76.0], ["M9", 245.08, 77.6], ["M9", 245.08, 79.2], ["M9", 245.08, 80.8], ["M9", 245.08, 82.4], ["M9", 245.08, 84.0], ["M9", 245.08, 85.6], ["M9", 245.08, 87.2],
  ["M9", 285.08, 72.8], ["M9", 285.08, 74.4], ["M9", 285.08, 76.0], ["M9", 285.08, 77.6], ["M9", 285.08, 79.2], ["M9", 285.08, 80.8], ["M9", 285.08, 82.4], ["M9", 285.08, 84.0], ["M9", 285.08, 85.6], ["M9", 285.08, 87.2],
  ["M9", 5.08, 112.8], ["M9", 5.08, 114.4], ["M9", 5.08, 116.0], ["M9", 5.08, 117.6], ["M9", 5.08, 119.2], ["M9", 5.08, 120.8], ["M9", 5.08, 122.4], ["M9", 5.08, 124.0], ["M9", 5.08, 125.6], ["M9", 5.08, 127.2],
  ["M9", 45.08, 112.8], ["M9", 45.08, 114.4], ["M9", 45.08, 116.0], ["M9", 45.08, 117.6], ["M9", 45.08, 119.2], ["M9", 45.08, 120.8], ["M9", 45.08, 122.4], ["M9", 45.08, 124.0], ["M9", 45.08, 125.6], ["M9", 45.08, 127.2],
  ["M9", 85.08, 112.8], ["M9", 85.08, 114.4], ["M9", 85.08, 116.0], ["M9", 85.08, 117.6], ["M9", 85.08, 119.2], ["M9", 85.08, 120.8], ["M9", 85.08, 122.4], ["M9", 85.08, 124.0], ["M9", 85.08, 125.6], ["M9", 85.08, 127.2],
  ["M9", 125.08, 112.8], ["M9", 125.08, 114.4], ["M9", 125.08, 116.0], ["M9", 125.08, 117.6], ["M9", 125.08, 119.2], ["M9", 125.08, 120.8], ["M9", 125.08, 122.4], ["M9", 125.08, 124.0], ["M9", 125.08, 125.6], ["M9", 125.08, 127.2],
  ["M9", 165.08, 112.8], ["M9", 165.08, 114.4], ["M9", 165.08, 116.0], ["M9", 165.08, 117.6], ["M9", 165.08, 119.2], ["M9", 165.08, 120.8], ["M9", 165.08, 122.4], ["M9", 165.08, 124.0], ["M9", 165.08, 125.6], ["M9", 165.08, 127.2],
  ["M9", 205.08, 112.8], ["M9", 205.08, 114.4], ["M9", 205.08, 116.0], ["M9", 205.08, 117.6], ["M9", 205.08, 119.2], ["M9", 205.08, 120.8], ["M9", 205.08, 122.4], ["M9", 205.08, 124.0], ["M9", 205.08, 125.6], ["M9", 205.08, 127.2],
  ["M9", 245.08, 112.8], ["M9", 245.08, 114.4], ["M9", 245.08, 116.0], ["M9", 245.08, 117.6], ["M9", 245.08, 119.2], ["M9", 245.08, 120.8], ["M9", 245.08, 122.4], ["M9", 245.08, 124.0], ["M9", 245.08, 125.6], ["M9", 245.08, 127.2],
  ["M9", 285.08, 112.8], ["M9", 285.08, 114.4], ["M9", 285.08, 116.0], ["M9", 285.08, 117.6], ["M9", 285.08, 119.2], ["M9", 285.08, 120.8], ["M9", 285.08, 122.4], ["M9", 285.08, 124.0], ["M9", 285.08, 125.6], ["M9", 285.08, 127.2],
  ["M9", 5.08, 152.8], ["M9", 5.08, 154.4], ["M9", 5.08, 156.0], ["M9", 5.08, 157.6], ["M9", 5.08, 159.2], ["M9", 5.08, 160.8], ["M9", 5.08, 162.4], ["M9", 5.08, 164.0], ["M9", 5.08, 165.6], ["M9", 5.08, 167.2],
  ["M9", 45.08, 152.8], ["M9", 45.08, 154.4], ["M9", 45.08, 156.0], ["M9", 45.08, 157.6], ["M9", 45.08, 159.2], ["M9", 45.08, 160.8], ["M9", 45.08, 162.4], ["M9", 45.08, 164.0], ["M9", 45.08, 165.6], ["M9", 45.08, 167.2],
  ["M9", 85.08, 152.8], ["M9", 85.08, 154.4], ["M9", 85.08, 156.0], ["M9", 85.08, 157.6], ["M9", 85.08, 159.2], ["M9", 85.08, 160.8], ["M9", 85.08, 162.4], ["M9", 85.08, 164.0], ["M9", 85.08, 165.6], ["M9", 85.08, 167.2],
  ["M9", 125.08, 152.8], ["M9", 125.08, 154.4], ["M9", 125.08, 156.0], ["M9", 125.08, 157.6], ["M9", 125.08, 159.2], ["M9", 125.08, 160.8], ["M9", 125.08, 162.4], ["M9", 125.08, 164.0], ["M9", 125.08, 165.6], ["M9", 125.08, 167.2],
  ["M9", 165.08, 152.8], ["M9", 165.08, 154.4], ["M9", 165.08, 156.0], ["M9", 165.08, 157.6], ["M9", 165.08, 159.2], ["M9", 165.08, 160.8], ["M9", 165.08, 162.4], ["M9", 165.08, 164.0], ["M9", 165.08, 165.6], ["M9", 165.08, 167.2],
  ["M9", 205.08, 152.8], ["M9", 205.08, 154.4], ["M9", 205.08, 156.0], ["M9", 205.08, 157.6], ["M9", 205.08, 159.2], ["M9", 205.08, 160.8], ["M9", 205.08, 162.4], ["M9", 205.08, 164.0], ["M9", 205.08, 165.6], ["M9", 205.08, 167.2],
  ["M9", 245.08, 152.8], ["M9", 245.08, 154.4], ["M9", 245.08, 156.0], ["M9", 245.08, 157.6], ["M9", 245.08, 159.2], ["M9", 245.08, 160.8], ["M9", 245.08, 162.4], ["M9", 245.08, 164.0], ["M9", 245.08, 165.6], ["M9", 245.08, 167.2],
  ["M9", 285.08, 152.8], ["M9", 285.08, 154.4], ["M9", 285.08, 156.0], ["M9", 285.08, 157.6], ["M9", 285.08, 159.2], ["M9", 285.08, 160.8], ["M9", 285.08, 162.4], ["M9", 285.08, 164.0], ["M9", 285.08, 165.6], ["M9", 285.08, 167.2],
  ["M9", 5.08, 192.8], ["M9", 5.08, 194.4], ["M9", 5.08, 196.0], ["M9", 5.08, 197.6], ["M9", 5.08, 199.2], ["M9", 5.08, 200.8], ["M9", 5.08, 202.4], ["M9", 5.08, 204.0], ["M9", 5.08, 205.6], ["M9", 5.08, 207.2],
  ["M9", 45.08, 192.8], ["M9", 45.08, 194.4], ["M9", 45.08, 196.0], ["M9", 45.08, 197.6], ["M9", 45.08, 199.2], ["M9", 45.08, 200.8], ["M9", 45.08, 202.4], ["M9", 45.08, 204.0], ["M9", 45.08, 205.6], ["M9", 45.08, 207.2],
  ["M9", 85.08, 192.8], ["M9", 85.08, 194.4], ["M9", 85.08, 196.0], ["M9", 85.08, 197.6], ["M9", 85.08, 199.2], ["M9", 85.08, 200.8], ["M9", 85.08, 202.4], ["M9", 85.08, 204.0], ["M9", 85.08, 205.6], ["M9", 85.08, 207.2],
  ["M9", 125.08, 192.8], ["M9", 125.08, 194.4], ["M9", 125.08, 196.0], ["M9", 125.08, 197.6], ["M9", 125.08, 199.2], ["M9", 125.08, 200.8], ["M9", 125.08, 202.4], ["M9", 125.08, 204.0], ["M9", 125.08, 205.6], ["M9", 125.08, 207.2],
  ["M9", 165.08, 192.8], ["M9", 165.08, 194.4], ["M9", 165.08, 196.0], ["M9", 165.08, 197.6], ["M9", 165.08, 199.2], ["M9", 165.08, 200.8], ["M9", 165.08, 202.4], ["M9", 165.08, 204.0], ["M9", 165.08, 205.6], ["M9", 165.08, 207.2],
  ["M9", 205.08, 192.8], ["M9", 205.08, 194.4], ["M9", 205.08, 196.0], ["M9", 205.08, 197.6], ["M9", 205.08, 199.2], ["M9", 205.08, 200.8], ["M9", 205.08, 202.4], ["M9", 205.08, 204.0], ["M9", 205.08, 205.6], ["M9", 205.08, 207.2],
  ["M9", 245.08, 192.8], ["M9", 245.08, 194.4], ["M9", 245.08, 196.0], ["M9", 245.08, 197.6], ["M9", 245.08, 199.2], ["M9", 245.08, 200.8], ["M9", 245.08, 202.4], ["M9", 245.08, 204.0], ["M9", 245.08, 205.6], ["M9", 245.08, 207.2],
  ["M9", 285.08, 192.8], ["M9", 285.08, 194.4], ["M9", 285.08, 196.0], ["M9", 285.08, 197.6], ["M9", 285.08, 199.2], ["M9", 285.08, 200.8], ["M9", 285.08, 202.4], ["M9", 285.08, 204.0], ["M9", 285.08, 205.6], ["M9", 285.08, 207.2],
]
