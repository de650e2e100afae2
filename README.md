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

**Status: the partitions sign off, the top does not yet.** `rxq_slice`
and `rxq_alloc` give SIGNOFF PASS on their whole runs, with their figures
in `runs/signoff.csv`. The top's whole run gives SIGNOFF OPEN: 27 checks
pass, and it misses only setup by 5.3 ps on one scan input in the
functional mode and the mutation bar by one mutant (see Open items). The RTL is frozen (`runs/freeze.rst`). Each open item
stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
the partitions' whole sign-off runs on slice-13 and alloc-16 with its hold
ECO (commit b0d6c25), and the top's whole run on top-17 (commit
cbb24d7). Figures through the SRAMs rest on the macro's typical-only
Liberty with a 10% derate and are estimates.

| Target | Limit | rxq_slice | rxq_alloc | rxq (top) | Run |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** | **PASS** | OPEN: 27 checks pass, open slack, mutants, record | whole `signoff run` of each level |
| setup slack at SS, 5% OCV, 34 ps uncertainty | >= 0 | +104.5 ps | +10.2 ps | -5.3 ps (one scan input, mode func) | same |
| hold slack, worst corner | >= 0 | +10.0 ps | +4.2 ps | +4.5 ps | same |
| flat setup / hold across the levels | >= 0 | | | +47.4 / +17.8 ps at SS, +304.3 / +5.1 ps at FF | `make flat-timing` |
| clock skew across the hierarchy, SS | <= 100 ps | 52.6 ps | 16.3 ps | 54.2 ps (all levels) | `signoff`, `make clock-skew` |
| skew between allocator and slice registers, SS | <= 30 ps | | | 25.5 ps | `make clock-skew` |
| clock-pin slew | <= 60 ps | 49.5 ps | 31.7 ps | 30.7 ps | `signoff` |
| static IR drop | 1% partition, 2% top | 0.29% | 0.15% | 0.79% | `signoff` |
| utilisation at the floorplan (cells, taps and SRAMs over the core) | 54% slice, 50% allocator | 56.4% | 53.7% | | `make check-floorplan` |
| utilisation after routing | | 63.9% | 63.0% | | `make outline` |
| channels between partitions | <= 12 um | | | 8.2 um | floorplan |
| SLVT share of cells | <= 28% | 4.3% | 3.4% | 10.1% (4.4% overall) | `make vt-share` |
| idle standard-cell power against full load, SS / TT | <= 15% | 16.8% / 5.4% | 14.2% / 4.9% | 41.2% / 31.5% own cells; 19.03% / 8.63% overall | `make idle-power-run` |
| ingress rate, sustained workload | 1000 per 1000 cycles | | | 1000 | bench `+test=workload` |
| pop latency, largest | <= 7 cycles | | | 5 | same |
| steal latency, largest | <= 10 cycles | | | 9 | same |
| mutants caught (general / control) | 26 of 30 / 14 of 20 | 28 / 18 | 30 / 20 | 25 / 20 | `signoff` |
| synthesized cells | plan 20,000 / 24,000 / 10,000 | 21,461 | 46,597 | 8,517 (140,413 in all, by sign-off's count) | `make synth` |
| scan chains shifted intact | 24 | 4 | 4 | 4 own, 24 of 24 through the top | `make scan-shift` |

The idle-power ratio counts leakage in both runs, as the plan's section on
idle power sets it. At SS leakage is 1.90 of the 2.91 mW of idle power,
most of it in SLVT combinational cells, and the top's own cells keep 41% of
their full-load power while idle, mostly in its free-running clock trunk.

## Open items

- Top setup misses by 5.3 ps on `scan_in[16]` into the allocator in mode
  `func`: the net runs 150 um up the rowless channel between slices 1 and
  2, and the allocator's view asks 278 ps of setup at its pin for its own
  padded scan-in path.
- The top's mutation check catches 25 of 30 general mutants, one under the
  bar. The five survivors change no output (three clock-gate enables forced
  on, a wake term that `lane_valid` covers, a round-robin compare equal for
  every pointer), and the check's equivalence proof does not finish at this
  size, so the row carries the reason `tool:`.
- Idle power at SS is 19.03% of full load against 15% (TT passes at 8.63%).
- The reduced outline is placed (setup -81 ps) but not routed.
- The outline at the utilisation targets (357.696 x 255.960 um, 1.40:1) is
  derived but not yet built; the signed-off layouts use the first floorplan.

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
| `make check-floorplan`, `make vt-share`, `make leakage`, `make idle-power-run`, `make scan-shift`, `make flat-timing`, `make clock-skew` | the project's own checks |
| `make eco-rxq_slice`, `make eco-rxq_alloc` | the scripted ECOs on a routed partition: the slice's clock-pin slew, the allocator's last hold misses |
| `make outline` | the outline at the utilisation targets, from the routed partitions |
| `make signoff` | every level from a clean build to GDS with its ECO, then `signoff run` on `rxq_slice`, `rxq_alloc` and `rxq`, and the project's own checks |

`.ci/run` installs what it uses and calls `make ci`. Build products go to
`build/`, which you can make a link to a cache folder.

## Documents

The specification is in `doc/`: `plan.rst` (design, pipelines, clocks,
resets, floorplan, power and the derived sizes and margins),
`interface.rst` (ports, protocol, registers and resets, enough to verify
from), `design_review.rst` (review findings and the run that covers each),
`protocol_models.rst` (the Murphi models) and `integration.rst` (notes for
chip integration and the hand-off views).
