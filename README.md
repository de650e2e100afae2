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

**Status: both outlines built at the outline at RTL freeze; not yet
released.** Every level was built again at the locked outline (die
357.696 x 255.960 um, 1.40:1) with the layout timer matched to sign-off,
balanced scan chains and branch clock gates at the top. `rxq_slice`,
`rxq_alloc` and the reduced outline `rxq_reduced` give SIGNOFF PASS on
whole runs recorded in `runs/signoff.csv`. The base top's whole run passes
all 29 checks and recorded its figures, but its verdict is FAIL because the
pending row that waited for that record was still listed; the row is gone
and the run is to be repeated. Each open item stands in `signoff/pending`
with its figure and cause.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
the partitions' whole sign-off runs from a clean clone of commit eb36dad
(`--record`), the top's and the reduced outline's whole runs from the same
commit, and the project's own checks on the same layouts. Figures through
the SRAMs rest on the macro's typical-only Liberty with a 10% derate and are
estimates.

| Target | Limit | rxq_slice | rxq_alloc | rxq (base) | rxq_reduced | Run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | **PASS** (27 checks) | **PASS** (26 checks) | 29 checks pass; FAIL only on a stale pending row of the record, which the run wrote | **PASS** (30 checks) | whole `signoff run` |
| die | locked outline | 62.640 x 147.960 um | 289.872 x 88.290 um | 357.696 x 255.960 um | 339.552 x 255.960 um | `goals` |
| setup slack at SS, 5% OCV, 34 ps uncertainty | >= 0 | +83.2 ps | +34.2 ps | +18.5 ps | +7.3 ps | `slack` |
| hold slack, worst corner | >= 0 | +6.8 ps | +5.2 ps | +7.8 ps | +7.9 ps | `slack` |
| flat setup / hold across the levels, SS and FF | >= 0 | | | +40.6 / +24.3 ps at SS, +307.5 / **-3.3 ps** at FF (open) | | `make flat-timing` |
| clock skew across the hierarchy | <= 100 ps | 43.0 ps | 23.6 ps | 22.7 ps own tree; 66.5 ps at SS, 51.9 ps at FF across all levels | | `signoff`, `make clock-skew` |
| skew between allocator and slice registers | <= 30 ps | | | **33.7 ps** at SS (open), 28.8 ps at FF | | `make clock-skew` |
| clock-pin slew | <= 60 ps | 52.2 ps | 43.2 ps | 34.8 ps | | `signoff` |
| static IR drop | 1% partition, 2% top | 0.28% | 0.20% | 0.73% | 0.73% | `signoff` |
| utilisation after routing (cells, taps and SRAMs over the core) | 54% slice, 50% allocator | 49.0% (open) | 45.6% (open) | | | `make check-floorplan-routed` |
| channels between slices | <= 12 um | | | 9.072 um | 9.072 um | floorplan |
| SLVT share of cells | <= 28% | 0.11% | 0.03% | 5.66% (0.65% overall) | | `make vt-share` |
| idle standard-cell power against full load, SS / TT | <= 15% | 7.6-8.0% / 3.9-4.1% | 8.93% / 4.76% | 23.96% / 17.35% own cells; **10.65% / 6.24% block** | | `make idle-power-run` |
| leakage at SS against full load | 8% (plan) | | | 4.74% block | | `make idle-power-run` |
| ingress rate, sustained workload | 1000 per 1000 cycles | | | 1000 | | bench `+test=workload` |
| pop latency, largest | <= 7 cycles | | | 5 | | same |
| steal latency, largest | <= 10 cycles | | | 9 | | same |
| mutants caught (general / control) | 26 of 30 / 14 of 20 | 28 / 18 | 30 / 20 | 29 / 20 (25 / 19 by the design's bench alone) | same | `signoff` |
| scan chains shifted intact, longest chain | 40, <= 1.2 x mean | 4 | 20 | 40 of 40 through the top, longest 1,017 (limit 1,167) | | `make scan-shift` |

The idle-power ratio counts leakage in both runs, as the plan's section on
idle power sets it, and the limit holds for the block: the top's own cells
idle at 24% of their small full-load power, mostly the trunk to the
allocator's clock pin, which stays free-running (runs/idle_power.rst).

## Open items

- Utilisation after routing is 49.0% in the slice and 45.6% in the
  allocator, against 54% and 50%. The locked outline was sized from
  layouts whose flow added hold buffers that sign-off does not need; with
  the flow's timing matched to sign-off the same logic fills less of it,
  and the outline may not change (runs/route_frozen.rst).
- At a release, mutants count the design's own bench alone: 25 of 30 at
  the top, one under the bar. The extra bench run that probes the clock
  gates catches the four gate-enable survivors, and the last survivor, a
  round-robin compare, is equivalent (doc/verification.rst).
- Skew between allocator and slice registers is 33.7 ps at SS against
  30 ps (28.8 ps at FF passes): the slice branches pass a branch gate that
  the allocator's branch has not, and slice 3 ends 3.7 ps outside the
  balance.
- Flat timing at FF misses hold by 3.3 ps on `scan_in[37]`, a top port
  path whose delay refers to an allocator register in the flat netlist; the
  top's own sign-off gives that path +7.8 ps or more.
- The threshold-voltage swap ECO was not applied: the idle limit and the
  leakage share hold without it.
- `make hand-off` and `signoff run --release` have not been run end to
  end, so release 1.0 is not declared.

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
| `make check-floorplan`, `make check-floorplan-routed`, `make vt-share`, `make leakage`, `make idle-power-run`, `make scan-shift`, `make flat-timing`, `make clock-skew` | the project's own checks |
| `make eco-rxq_slice`, `make eco-rxq_alloc` | the scripted ECOs on a routed partition: the slice's clock-pin slew, the allocator's last hold misses |
| `make outline` | the outline at the utilisation targets, from the routed partitions |
| `make signoff` | every level from a clean build to GDS with its ECO, then `signoff run` on `rxq_slice`, `rxq_alloc`, `rxq` and `rxq_reduced`, and the project's own checks |
| `make hand-off`, `make pin-files` | the hand-off set of both outlines and both partitions in `build/hand-off`, and the pin files of both outlines, compared |

`.ci/run` installs what it uses and calls `make ci`. Build products go to
`build/`, which you can make a link to a cache folder.

## Documents

The specification is in `doc/`: `plan.rst` (design, pipelines, clocks,
resets, floorplan, power and the derived sizes and margins),
`interface.rst` (ports, protocol, registers and resets, enough to verify
from), `design_review.rst` (review findings and the run that covers each),
`protocol_models.rst` (the Murphi models) and `integration.rst` (notes for
chip integration and the hand-off views).
