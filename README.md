# Dykhtau-RXQ

Dykhtau-RXQ is the work-stealing receive-queue dispatcher of one 400G port of
a SmartNIC. It takes RPC descriptors from the reassembly block at one per
cycle, steers each one through a 128-entry indirection table to the home core
of its connection, keeps a 64-deep queue for each of 32 host cores and
delivers descriptors to the cores on request. An idle core steals the head
of the longest peer queue, with up to three more entries of the same
connection. It is built in ASAP7 at 893 MHz (1.119 ns) as three levels: the
top `rxq` with the steering unit and the ring node, four hardened queue slices
`rxq_slice` with 16 SRAMs, and the hardened steal allocator `rxq_alloc` with
its 4 x 32 crossbar and port buffers.

![Routed top level: the allocator across the north, four slices below, steering west and the ring node east](doc/images/rxq_routed.png)

**Status: not signed off.** Every level has been routed and streamed to GDS,
but no level gives SIGNOFF PASS yet. Each open item stands in
`signoff/pending` with its figure and cause.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on
the layouts built from commit dc9d029 (allocator and top) and e686618 (slice,
after its clock-slew ECO); the slice's sign-off figures stand in
`runs/signoff.csv`. Figures through the SRAMs rest on the macro's
typical-only Liberty and are estimates.

| Target | Limit | rxq_slice | rxq_alloc | rxq (top) | Run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** | FAIL | FAIL | whole `signoff run` of each level |
| setup slack at SS, 5% OCV, 34 ps uncertainty | >= 0 | +91.8 ps | +30.2 ps | +36.0 ps | same |
| hold slack (worst corner, FF or SS) | >= 0 | +10.7 ps | -67.3 ps | -42.8 ps | same |
| flat setup / hold across the levels, SS | >= 0 | | | +94.4 / -47.0 ps | `make flat-timing` |
| clock skew across the hierarchy, SS | <= 100 ps | 45.7 ps | 15.5 ps | 79.2 ps (all levels) | `signoff`, `make clock-skew` |
| skew between allocator and slice registers, SS | <= 30 ps | | | 44.2 ps | `make clock-skew` |
| clock-pin slew at TT | <= 60 ps | 46.9 ps | 26.7 ps | 34.6 ps | `signoff` |
| static IR drop | 1% partition, 2% top | 0.29% | 0.18% | 2.67% | `signoff` |
| utilisation at the floorplan (cells, taps and SRAMs over the core) | 54% slice, 50% allocator | 54.0% | 50.0% | | `make check-floorplan` |
| utilisation after routing | | 78.2% | 63.4% | | `signoff` |
| channels between partitions | <= 12 um | | | 8.2 um | floorplan |
| SLVT share of cells | <= 28% | 3.0% | 3.9% | 2.6% (placed) | `make vt-share` on the first routed layouts |
| ingress rate, sustained workload | 1000 per 1000 cycles | | | 1000 | bench `+test=workload` |
| pop latency, largest | <= 7 cycles | | | 5 | same |
| steal latency, largest | <= 10 cycles | | | 9 | same |
| mutants caught (general / control) | 26 of 30 / 14 of 20 | 26 / 18 | 26 / 20 | 25 / 20 | `signoff` |
| synthesized cells | plan 20,000 / 24,000 / 10,000 | 21,465 | 46,612 | 8,522 (140,989 in all) | `make synth` |
| scan chains shifted intact | 24 | 4 | 4 | 4 own, 24 through the top | `make scan-shift` |
| idle standard-cell power against full load | <= 15% | not measured | not measured | not measured | |

Every timing figure through an SRAM rests on its typical-only view with a
10% derate, so it is an estimate. The idle-power ratio has not been measured
yet, because no activity file of the idle and workload runs has been taken
through the power script. Leakage on the workload, as the sign-off power
check reports it at TT, is 0.55 mW for a slice (whose 21.95 mW total is
mostly the SRAM view's own 20.3 mW) and 0.11 mW for the allocator.


## Open items

- The allocator misses hold by 67 ps on `core_ready` into its port buffers,
  where the 55 ps hold margin of the partition budget cannot be padded on a
  path with 13 ps of setup slack; its port-select outputs drive 102 pins
  unbuffered, and its `scan_out[1]` has a second driver left by the scan
  stitch.
- The top carries the same hold miss (-42.8 ps), meets 2,213 of its ports
  (`core_data` among them) with no port buffer, and drops 2.6% of the supply
  against its 2% share. Its DRC (the deck on 154 of 768 windows) is clean.
- The skew between allocator and slice registers is 44 ps against 30.
- The mutation check of the top catches 25 of 30, under the 26 needed. The
  five survivors change no output, and the check's equivalence proof does
  not finish at this size.
- The idle-power ratio is not measured, the RTL is not frozen, and the
  reduced outline is placed (-41 ps) but not routed.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator and the
tools listed in [tools/README.rst](tools/README.rst), which names the
synthesis, layout, simulation and equivalence tools and the steps each runs.

| Target | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the top, synthesis of every level, the slice through global placement, its equivalence with the RTL, early sign-off of every level and the floorplan check |
| `make synth-<level>` | synthesis of `rxq_slice`, `rxq_alloc` or `rxq` |
| `make place-<level>`, `make gds-<level>`, `make views-<level>` | layout through placement, through GDS, and the partition abstract and timing views |
| `make bench` | the twelve testbench runs in the simulator |
| `make model` | the two Murphi protocol models (outside CI) |
| `make check-floorplan`, `make vt-share`, `make leakage` | the project's own checks |
| `make signoff` | every level from a clean build to GDS, then `signoff run` on `rxq_slice`, `rxq_alloc` and `rxq` |

`.ci/run` installs what it uses and calls `make ci`. Build products go to
`build/`, which you can make a link to a cache folder.

## Documents

The specification is in `doc/`: `plan.rst` (design, pipelines, clocks,
resets, floorplan, power and the derived sizes and margins),
`interface.rst` (ports, protocol, registers and resets, enough to verify
from), `design_review.rst` (review findings and the run that covers each),
`protocol_models.rst` (the Murphi models) and `integration.rst` (notes for
chip integration and the hand-off views).
