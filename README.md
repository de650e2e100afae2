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

**Release 1.0, signed off.** Every level is built at the outline locked at
RTL freeze (die 357.696 x 255.960 um, 1.40:1, and the reduced outline
339.552 x 255.960 um). One `make signoff` from a clean checkout of commit
64f0262 rebuilt every level and gave SIGNOFF PASS at the release bars on
`rxq_slice`, `rxq_alloc`, `rxq` and `rxq_reduced`, and every own check
passed on both outlines, in 117 minutes (runs/release.rst). The hand-off
set of both outlines is built by `make hand-off`. Two items stay open in
`signoff/pending`, and the floorplan check passes with them listed: the
partitions' routed utilisation is under its targets at the locked outline,
which may not change.

## Targets and results

Each figure names its run in the last column. Every figure comes from the
one `make signoff` on a clean checkout of commit 64f0262: the sign-off
figures from its `signoff run --release` of each configuration, the own
checks from the same build. Figures through the SRAMs rest on the macro's
typical-only Liberty with a 10% derate and are estimates.

| Target | Limit | rxq_slice | rxq_alloc | rxq (base) | rxq_reduced | Run |
|---|---|---|---|---|---|---|
| sign-off verdict at release | SIGNOFF PASS | **PASS** (29 checks) | **PASS** (28 checks) | **PASS** (30 checks) | **PASS** (31 checks) | `signoff run --release` in `make signoff` |
| die | locked outline | 62.640 x 147.960 um | 289.872 x 88.290 um | 357.696 x 255.960 um | 339.552 x 255.960 um | `goals` |
| setup slack at SS, 5% OCV, 34 ps uncertainty | >= 0 | +83.2 ps | +34.2 ps | +34.7 ps | +32.0 ps | `slack` |
| hold slack, worst corner | >= 0 | +6.8 ps | +5.2 ps | +8.0 ps | +7.7 ps | `slack` |
| flat setup / hold across the levels | >= 0 | | | +68.2 / +24.3 ps at SS, +312.2 / +5.2 ps at FF | +32.7 / +23.9 ps at SS, +309.4 / +5.2 ps at FF | `make flat-timing` |
| clock skew across the hierarchy | <= 100 ps | | | 75.5 ps at SS, 62.8 ps at FF | 67.5 ps at SS, 55.1 ps at FF | `make clock-skew` |
| skew between allocator and slice registers | <= 30 ps (plan) | | | 28.6 ps at SS, 18.4 ps at FF | 27.2 ps at SS, 17.8 ps at FF | `make clock-skew` |
| static IR drop | 1% partition, 2% top | 0.28% | 0.20% | 0.73% | 0.73% | `signoff` |
| utilisation after routing (cells, taps and SRAMs over the core) | 54% slice, 50% allocator | 49.0% (open) | 45.6% (open) | | | `make check-floorplan-routed` |
| channels between slices | <= 12 um | | | 9.072 um | 9.072 um | floorplan |
| SLVT share of cells | <= 28% | 0.11% | 0.03% | 6.16% (0.71% overall) | 5.55% (0.65% overall) | `make vt-share` |
| idle standard-cell power against full load, SS / TT | <= 15% | | | **10.92% / 6.41%** block (leakage 4.87% at SS) | **10.89% / 6.45%** block (leakage 4.80% at SS) | `make idle-power-run` |
| ingress rate, sustained workload | 1000 per 1000 cycles | | | 1000 | 1000 | bench `+test=workload` |
| pop latency, largest | <= 7 cycles | | | 5 | 5 | same |
| steal latency, largest | <= 10 cycles | | | 9 | 9 | same |
| mutants caught by the design's bench (general / control) | 26 of 30 / 14 of 20 | 28 / 18 | 29 / 20 | 26 / 20 at release (29 / 20 with the probed idle run) | 26 / 20 at release | `signoff` |
| scan chains shifted intact, longest chain | 40, <= 1.2 x mean | | | 40 of 40 through the top, longest 1,017 (limit 1,167) | 40 of 40, longest 1,017 | `make scan-shift` |

The idle-power ratio counts leakage in both runs, as the plan's section on
idle power sets it, and the limit holds for the block: the top's own cells
idle at about a quarter of their small full-load power, mostly the trunk
to the allocator's clock pin, which stays free-running
(runs/idle_power.rst).

## Open items

- Utilisation after routing is 49.0% in the slice and 45.6% in the
  allocator, against 54% and 50%. The locked outline was sized from
  layouts whose flow added hold buffers that sign-off does not need; with
  the flow's timing matched to sign-off the same logic fills less of it,
  and the outline may not change (runs/route_frozen.rst).
- The threshold-voltage swap ECO is not applied: the idle limit and the
  leakage share hold without it.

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
| `make check-floorplan`, `make check-floorplan-routed`, `make vt-share`, `make leakage`, `make idle-power-run`, `make scan-shift`, `make flat-timing`, `make clock-skew` | the project's own checks, on the reduced outline with `TOP_OUTLINE=reduced` (`make signoff-own-reduced` runs them all) |
| `make eco-rxq_slice`, `make eco-rxq_alloc` | the scripted ECOs on a routed partition: the slice's clock-pin slew, the allocator's last hold misses |
| `make outline` | the outline at the utilisation targets, from the routed partitions |
| `make signoff` | every level from a clean build to GDS with its ECO, then `signoff run --release` on `rxq_slice`, `rxq_alloc`, `rxq` and `rxq_reduced`, and the project's own checks on both outlines; steps that read nothing of each other run side by side, with their logs in `build/signoff-logs` (`SIGNOFF_FLAGS=` runs without the release bars) |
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
