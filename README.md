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

![Routed top level: the allocator across the north, four slices below, the top's own logic in the columns west and east](doc/images/rxq_routed.png)

**Release 1.2, signed off.** Release 1.2 makes the signed-off layouts a
base for metal-only changes: every level carries spare-cell islands (35 in
each slice, 138 in the allocator, 30 in the top on both outlines), placed
by a stage of its flow from its spare plan, and the hand-off lists them
with each level's final DEF. The function, the outlines (slice 56.592 x
147.960 um, allocator 289.872 x 80.460 um, top 357.696 x 255.960 um,
reduced 339.552 x 255.960 um) and every pin are those of release 1.1.
One `make signoff` from a clean checkout of commit f40693b gave SIGNOFF
PASS at the release bars on `rxq_slice`, `rxq_alloc`, `rxq` and
`rxq_reduced`, and every own check passed on both outlines
(runs/release.rst); `make hand-off` was rebuilt in the same checkout. `signoff/pending` is empty. The records of releases 1.0 and 1.1
stay in runs/release.rst.

## Targets and results

Each figure names its run in the last column. Figures are from the one
`make signoff` on a clean checkout of commit f40693b (runs/release.rst):
the sign-off figures from its `signoff run --release` of each
configuration, the own checks from the same run. Figures through the
SRAMs rest on the macro's typical-only Liberty with a 10% derate and are
estimates.

| Target | Limit | rxq_slice | rxq_alloc | rxq (base) | rxq_reduced | Run |
|---|---|---|---|---|---|---|
| sign-off verdict at release | SIGNOFF PASS | **PASS** (29 checks) | **PASS** (28 checks) | **PASS** (30 checks) | **PASS** (31 checks) | `signoff run --release` in `make signoff` |
| die | locked goal | 56.592 x 147.960 um (8,373 um2) | 289.872 x 80.460 um (23,323 um2) | 357.696 x 255.960 um | 339.552 x 255.960 um | `goals` |
| setup slack at SS, 5% OCV, 34 ps uncertainty | >= 0 | +66.8 ps | +15.9 ps | +33.6 ps | +63.6 ps | `slack` |
| hold slack, worst corner | >= 0 | +0.4 ps | +3.8 ps | +9.0 ps | +8.6 ps | `slack` |
| flat setup / hold across the levels | >= 0 | | | +33.6 / +16.0 ps at SS, +312.1 / +0.4 ps at FF | +77.5 / +16.0 ps at SS, +307.2 / +0.4 ps at FF | `make flat-timing` |
| clock skew across the hierarchy | <= 100 ps | | | 48.9 ps at SS, 38.8 ps at FF | 42.3 ps at SS, 27.4 ps at FF | `make clock-skew` |
| skew between allocator and slice registers | <= 30 ps (plan) | | | 27.1 ps at SS, 24.6 ps at FF | 24.2 ps at SS, 15.3 ps at FF | `make clock-skew` |
| static IR drop | 1% partition, 2% top | 0.28% | 0.13% | 0.69% | 0.67% | `signoff` |
| utilisation after routing (cells, taps and SRAMs over the core) | 54% slice, 50% allocator (-1 / +4) | **56.2%** | **50.9%** | | | `make check-floorplan-routed` |
| spare cells: islands, share of the standard-cell area, largest reach | 1.5% to 3%, reach of the plan | 35, 1.92%, 18.8 um (20) | 138, 2.25%, 17.7 um (20) | 30, 2.56%, 32.4 um (40) | 30, the base's, 32.6 um (40) | `make check-spares` |
| channels between slices | <= 12 um | | | 11.664 um | 11.664 um | floorplan |
| top pins against release 1.0 | unchanged | | | 2,449 signal pins placed from release 1.0's pin file; all 2,451 match it at hand-off | the same | top floorplan, `make hand-off` |
| SLVT share of cells | <= 28% | 0.14% | 0.09% | 5.74% (0.71% overall) | 5.96% (0.70% overall) | `make vt-share` |
| idle standard-cell power against full load, SS / TT | <= 15% | | | **11.56% / 7.01%** block (leakage 4.78% at SS) | **11.51% / 6.94%** block (leakage 4.78% at SS) | `make idle-power-run` |
| ingress rate, sustained workload | 1000 per 1000 cycles | | | 1000 | 1000 | bench `+test=workload` |
| pop latency, largest | <= 7 cycles | | | 5 | 5 | same |
| steal latency, largest | <= 10 cycles | | | 9 | 9 | same |
| mutants caught by the design's bench (general / control) | 26 of 30 / 14 of 20 | 28 / 18 | 29 / 20 | 26 / 20 | 26 / 20 | `signoff` |
| scan chains shifted intact, longest chain | 40, <= 1.2 x mean | | | 40 of 40, longest 1,017 (limit 1,167) | 40 of 40, longest 1,017 | `make scan-shift` |

The idle-power ratio counts leakage in both runs, as the plan's section on
idle power sets it, and the limit holds for the block (runs/idle_power.rst).
The spare cells are counted in every figure. How the partitions' outlines
were derived is in runs/outline_1_1.rst, the clock aims and the agreement
of the two timers in runs/skew_closure.rst.

## Open items

- The top's global route leaves one track of overflow after its extra
  passes on both outlines, at the allocator's clock pin, where a thin gcell
  row lies; detailed routing ends with no violation.
- One spare AOI22 of each slice stands in the slice's tightest gcells, which
  lie in the middle of its logic and not beside the SRAM pins that the
  spare plan keeps clear.
- The slice's worst hold at FF is +0.4 ps, on a scan hop whose capture
  leaf buffer the clock-slew ECO resizes after the hold repair.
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
| `make check-floorplan`, `make check-floorplan-routed`, `make check-spares`, `make vt-share`, `make leakage`, `make idle-power-run`, `make scan-shift`, `make flat-timing`, `make clock-skew` | the project's own checks, on the reduced outline with `TOP_OUTLINE=reduced` (`make signoff-own-reduced` runs them all) |
| `make image-routed-<level>`, `make image-spares-<level>` | the routed picture of a level, and a picture of its spare islands over its registers, in `doc/images/` |
| `make eco-rxq_slice`, `make eco-rxq_alloc`, `make eco-rxq` | the scripted ECOs on a routed layout: the slice's clock-pin slew; the allocator's port buffers and last hold misses; the top's signal slew |
| `make outline` | the partition outlines at the utilisation targets, derived from a release's routed partitions (`OUTLINE_PNR`), checked against the geometry |
| `make clock-offsets`, `make clock-aim` | where the partitions' registers stand in the built top's clock tree, and the slices' and allocator's clock aims derived from flat timing of it |
| `make worst-paths` | the five worst setup and hold paths of each configuration's sign-off run, in `runs/release/` |
| `make signoff` | every level from a clean build to GDS with its ECO, then `signoff run --release` on `rxq_slice`, `rxq_alloc`, `rxq` and `rxq_reduced`, and the project's own checks on both outlines; steps that read nothing of each other run side by side, with their logs in `build/signoff-logs` (`SIGNOFF_FLAGS=` runs without the release bars) |
| `make hand-off`, `make pin-files` | the hand-off set of both outlines and both partitions in `build/hand-off`, with each top's routed database, and the pin files of both outlines, compared with each other and with release 1.0's |

`.ci/run` installs what it uses and calls `make ci`. Build products go to
`build/`, which you can make a link to a cache folder.

## Documents

The specification is in `doc/`: `plan.rst` (design, pipelines, clocks,
resets, floorplan, power and the derived sizes and margins),
`interface.rst` (ports, protocol, registers and resets, enough to verify
from), `design_review.rst` (review findings and the run that covers each),
`protocol_models.rst` (the Murphi models) and `integration.rst` (notes for
chip integration and the hand-off views).
