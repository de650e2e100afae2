Releases
========

Release 1.2 comes first, then releases 1.1 and 1.0. The verdict lines of
release 1.0 stay in ``runs/release/``, those of the later releases in
``runs/release/1.1/`` and ``runs/release/1.2/``.

Release 1.2
-----------

Release 1.2 makes the signed-off layouts a base for metal-only changes.
Every level carries spare-cell islands, built by a stage of its flow from
its spare plan (the plan, Spare cells), and the hand-off lists them. The
function, the outlines and every pin are those of release 1.1, and so are
the synthesized netlists (same checksums); no RTL changed. Two causes found
in release 1.1 were fixed: the allocator's report registers now stand at
their pins, and the layout's timer and flat timing agree about the
partitions' clock pins (runs/skew_closure.rst, Release 1.2).

Sign-off run
~~~~~~~~~~~~

``make signoff`` ran on a clean checkout of commit f40693b, placed beside
the locked limits, with an empty build folder, on 27 December 2026 from
00:42 UTC to 02:56 UTC on a 15-core machine. It rebuilt every level from its
RTL (the synthesized netlists have the checksums of release 1.1), ran
``signoff run CONFIG -j 4 --release`` on all four configurations and every
own check on both outlines, and ended with status 0. The verdict lines of
each run are in ``runs/release/1.2/``, with the five worst setup and hold
paths of each (``make worst-paths``).

.. list-table:: Steps of the run (UTC); steps in one row ran side by side
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Steps
   * - 00:42 to 00:50
     - the two partitions from RTL to routed layout, ECO and views
   * - 00:50 to 01:26
     - sign-off of ``rxq_slice`` (17 minutes) and ``rxq_alloc`` (36
       minutes), beside both top layouts and their slew ECO, the base
       first
   * - 01:26 to 02:31
     - sign-off of ``rxq`` and ``rxq_reduced`` (65 minutes each), beside
       the own checks of the layouts on both outlines (bench, floorplan
       placed and routed, spare cells, SLVT share, leakage, idle power and
       scan shift)
   * - 02:31 to 02:56
     - flat timing and skew at SS and FF on both outlines, from the
       sign-off runs' netlists and parasitics

.. list-table::
   :header-rows: 1
   :widths: 18 24 20 38

   * - Configuration
     - Verdict
     - Setup / hold slack
     - Also
   * - ``rxq_slice``
     - SIGNOFF PASS, 29 checks
     - +66.8 / +0.4 ps
     - IR 0.28%, mutants 28 of 30 and 18 of 20
   * - ``rxq_alloc``
     - SIGNOFF PASS, 28 checks
     - +15.9 / +3.8 ps
     - IR 0.13%, mutants 29 of 30 and 20 of 20
   * - ``rxq``
     - SIGNOFF PASS, 30 checks
     - +33.6 / +9.0 ps
     - IR 0.69%, mutants 26 of 30 and 20 of 20
   * - ``rxq_reduced``
     - SIGNOFF PASS, 31 checks
     - +63.6 / +8.6 ps
     - IR 0.67%, mutants 26 of 30 and 20 of 20; frozen ports, logic and
       pin order kept against the base

Every level's final DEF has the same SHA-256 as in the separate build in
which the record rows were made, so the release run compared its figures
with rows of the same layouts, and the record check passed on all four.
Both tops are built from the same partition databases.

Base for metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later metal-only change is judged against these final layouts (SHA-256
of each ``6_final.def``, which the hand-off carries as ``LEVEL.def``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - SHA-256 of the final DEF
   * - ``rxq_slice``
     - ``21a023ffcd95f4b029e646d799b167234382f04bc800b61c4631aaf4cd90e2f4``
   * - ``rxq_alloc``
     - ``3e28708c395c3025478866a03753a40e6ce7ead490605004b01ec2ac83adbd2f``
   * - ``rxq``, base
     - ``ac82b5f45529880999e9da1257f690fb960de1d495d6b493c64f132aa19244b3``
   * - ``rxq``, reduced
     - ``dcd48e28bf58a5610080f4669fd2d23733706d9adfa5039d1dfefb9ca68217c2``

Spare cells
~~~~~~~~~~~

.. list-table:: Spares of the final layouts (``make check-spares``)
   :header-rows: 1
   :widths: 20 12 34 12 22

   * - Level
     - Islands
     - Cells by kind
     - Area
     - Largest reach (plan)
   * - ``rxq_slice``
     - 35
     - 35 register, 350 compare, 35 enable, 35 buffer, 35 tie
     - 64.8 um2
     - 18.8 um (20 um)
   * - ``rxq_alloc``
     - 138
     - 138 register, 1,380 compare, 138 enable, 138 buffer, 138 tie
     - 255.5 um2
     - 17.7 um (20 um)
   * - ``rxq``, base
     - 30
     - 30 register, 300 compare, 30 enable, 30 buffer, 30 tie
     - 55.5 um2
     - 32.4 um (40 um)
   * - ``rxq``, reduced
     - 30, the base's in the same places
     - the same
     - 55.5 um2
     - 32.6 um (40 um)

Every spare input is on its own island's tie net and every output is open,
so no spare is in a scan chain or a clock tree; the trees have the same
sinks as release 1.1 (4,067 in a slice, 20,247 in the allocator, 2,198 on
the top's ``clk`` and 207 on its ``ring_clk``). The
check failed as it must on a copy of the slice's layout with island 001
removed (``FAIL: rxq_slice: 34 islands, the plan gives 35``) and on one
with ``spare_001_compare_0/A`` moved onto a signal net (``make
case-spares-island-removed case-spares-input-on-signal``). No spare lies
in the tightest gcells of the allocator's or the tops' global routes, but
in each slice one AOI22 of island 014 (``spare_014_compare_4``) stands in
the slice's tightest area, (34.2, 70.7) to (36.5, 73.0) um at 106% of what
detailed routing can fill: the plan keeps the islands 5 um from the SRAMs'
pins, and the slice's fullest gcells lie in the middle of its logic, as
they did in release 1.1 at (34.2, 99.2) um. Detailed routing ended with
no violation. The keep-out was not moved in this release.

Allocator report outputs
~~~~~~~~~~~~~~~~~~~~~~~~

The allocator's steal reports and pop drops leave at the east end of its
south edge, and their registers stood at their fan-in, up to 230 um away.
The global-placement step now moves those 41 registers to their pins, as
it does for every slice output, so the wire is on the path into the
register, which has the whole cycle. The hold ECO's rule that buffers an
output whose driver stands over 100 um from its pin now finds none.

.. list-table:: ``pop_drop[0]`` at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - path from its register to the pin, layout timer
     - -0.1 ps, through a ``BUFx3`` and the ECO's ``BUFx4`` at the pin
     - +213.8 ps, through one hold buffer
   * - worst path into the ``pop_drop`` registers, layout timer
     - not measured
     - +61.9 ps (``core_ready[14]`` into ``pop_drop[14]``)
   * - allocator's worst setup at sign-off
     - +2.2 ps, ``pop_drop[0]``
     - +15.9 ps, ``grant_thief[5]``
   * - outputs buffered by the ECO for distance
     - 19
     - 0

Levels, release 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of the final layouts of each release's clean ``make signoff``
(commits 98ed61d and f40693b), counted as in the table of release 1.1
below: routed area is cells, taps and SRAMs; hold buffers are the cells
that the hold repair and the hold ECO put in; slack is the worst of modes
``func`` and ``shift`` in each sign-off run; leakage is ``make leakage`` at
SS on the workload; idle against full load is ``make idle-power-run``.

.. list-table:: Partitions
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Allocator 1.1
     - Allocator 1.2
   * - spares: islands, cells, area
     - none
     - 35, 490, 64.8 um2
     - none
     - 138, 1,932, 255.5 um2
   * - routed area, cells, taps and SRAMs (um2)
     - 4,462.9
     - 4,601.0
     - 11,600.9
     - 11,680.1
   * - utilisation (target 54% / 50%)
     - 54.5%
     - **56.2%**
     - 50.6%
     - **50.9%**
   * - cells
     - 24,758
     - 25,512
     - 63,325
     - 63,953
   * - hold buffers
     - 986
     - 896
     - 4,412
     - 4,593
   * - global route overflow: first routes, then each extra pass (tracks)
     - 9,926; 64, 10, 0
     - 9,805; 88, 12, 4, 1, 0
     - 1,986; 86, 14, 3, 0
     - 1,851; 96, 8, 1, 0
   * - setup SS / FF (ps)
     - +69.9 / +256.6
     - +66.8 / +254.8
     - +2.2 / +151.6
     - +15.9 / +148.7
   * - hold SS / FF (ps)
     - +28.5 / +7.7
     - +16.0 / +0.4
     - +28.1 / +5.6
     - +27.3 / +3.8
   * - leakage at SS, full load (mW)
     - 0.0465
     - 0.0562
     - 0.2066
     - 0.1849
   * - idle against full load, SS / TT
     - 7.82% / 4.20%
     - 8.88% / 4.88% (slice 0; up to 9.29% / 5.12%)
     - 8.98% / 4.38%
     - 9.17% / 4.84%

.. list-table:: Top, both outlines
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Base 1.1
     - Base 1.2
     - Reduced 1.1
     - Reduced 1.2
   * - spares: islands, cells, area
     - none
     - 30, 420, 55.5 um2
     - none
     - the base's 30, 420, 55.5 um2
   * - cell area of the top's own cells (um2)
     - 2,120.2
     - 2,228.2
     - 2,143.3
     - 2,203.4
   * - cells
     - 17,592
     - 19,538
     - 17,761
     - 18,434
   * - hold buffers
     - 276
     - 273
     - 289
     - 251
   * - global route overflow: first routes, then each extra pass (tracks)
     - 20,386; 71, 8, 2, 1, 1, 2
     - 19,622; 381, 15, 4, 1, 1, 2, then 1 left
     - 10,472; 87, 21, 4, 3, 1, 2
     - 12,445; 368, 17, 4, 2, 1, 2, 1, then 1 left
   * - setup SS / FF (ps)
     - +49.2 / +294.2
     - +33.6 / +289.4
     - +56.5 / +310.6
     - +63.6 / +308.2
   * - hold SS / FF (ps)
     - +17.8 / +4.5
     - +29.2 / +9.0
     - +22.9 / +8.8
     - +29.5 / +8.6
   * - leakage of the top's own cells at SS, full load (mW)
     - 0.0906
     - 0.1110
     - 0.0980
     - 0.1120
   * - idle against full load, SS / TT, block
     - 10.78% / 6.43%
     - 11.56% / 7.01%
     - 11.04% / 6.41%
     - 11.51% / 6.94%

The spares take 1.9% to 2.6% of each level's standard-cell area and leak
about 8.4 uW at SS in all (27.4 nW an island, from the libraries). The
other cells changed with them: the slice has 264 more cells besides its
490 spares, the allocator 1,304 fewer besides its 1,932, and the top's own
cells are 1,526 more besides its 420. The slice's leakage rose by 21% and
the top's by 23%, of which the spares' own leakage is about 2% and 1%; the
rest, and the block's idle ratio rising by 0.8 points at SS, follow the
repairs of the new placements and were not analysed further.

Own checks
~~~~~~~~~~

.. list-table:: Own checks of the same run
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - base
     - reduced
   * - flat timing, SS setup / hold
     - +33.6 / +16.0 ps
     - +77.5 / +16.0 ps
   * - flat timing, FF setup / hold
     - +312.1 / +0.4 ps
     - +307.2 / +0.4 ps
   * - skew across the hierarchy, SS / FF (100 ps)
     - 48.9 / 38.8 ps
     - 42.3 / 27.4 ps
   * - skew between allocator and slices, SS / FF (30 ps)
     - 27.1 / 24.6 ps
     - 24.2 / 15.3 ps
   * - spare cells, every level (plan)
     - pass, reach 18.8 / 17.7 / 32.4 um
     - pass, reach 32.6 um at the top
   * - scan shift, 40 chains
     - 40 intact, longest 1,017 (limit 1,167)
     - 40 intact, longest 1,017
   * - idle power at SS / TT (15%), leakage at SS (8%)
     - 11.56% / 7.01%, 4.78%
     - 11.51% / 6.94%, 4.78%
   * - SLVT share, top / overall (28%)
     - 5.74% / 0.71%
     - 5.96% / 0.70%
   * - floorplan check, placed and routed
     - pass (slice 56.2%, allocator 50.9%)
     - pass

Every own check passed in the run, on both outlines: flat timing and skew
by ``make flat-timing`` and ``make clock-skew`` on the sign-off runs'
netlists and parasitics, the others on the router's final layouts. The
bench's twelve runs passed in the same run.

Hand-off
~~~~~~~~

``make hand-off`` ran in the same checkout after the run, from 02:56 to
02:58 UTC, and ended with status 0. Its manifest gives SIGNOFF PASS for
all four configurations. Each level's spare inventory was held to its
final layout (490, 1,932 and 420 spares, the top's on both outlines), and
each partition's DEF to the checksum that its sign-off run judged. All
2,451 pins of each outline, in 2,466 shapes, and the die match release
1.0's pin files, and between the outlines 2,327 pins keep their places and
the 124 east pins their order. The partition views that it copies into
``views/`` equal the committed ones. The insertion delays in the
integration guide are read from this hand-off's timing models.

Not met and noticed
~~~~~~~~~~~~~~~~~~~

* The top's global route ends with one track of overflow after its extra
  passes on both outlines, on one gcell edge at the allocator's clock pin
  at (170.1, 172.4) um, where the allocator's south edge leaves a thin
  gcell row (release 1.1 left two tracks there). The edge exceeds only the
  adjusted capacity and has free tracks, and detailed routing ends with no
  violation. The partitions end with none.
* One spare AOI22 of each slice stands in the slice's tightest gcells (see
  Spare cells).
* The slice's worst hold at FF is +0.4 ps (+7.7 ps in release 1.1), on a
  scan hop from ``g_queue[1].u_head.g_slot[2].word[15]`` into
  ``g_pair[1].u_pair.write_pointer[5]``, whose leaf buffer the clock-slew
  ECO resizes after the hold repair. It is also the worst hold of flat
  timing at FF on both outlines.
* The top's flat setup at SS is +33.6 ps (+65.6 ps in release 1.1), on a path inside the steering unit
  (``u_steering.in_data[59]`` into ``u_steering.enq_wake[1]``).

Release 1.1
-----------

Release 1.1 rebuilds both partitions at their utilisation targets, in
outlines derived from release 1.0's routed area (the plan, Partition
outlines of release 1.1), and keeps the top's die and every top pin of both
outlines as released. The locked outline goals of the partitions changed
with it (slice 7,800 to 8,650 um2, allocator 21,550 to 23,900 um2).

Sign-off run
~~~~~~~~~~~~

``make signoff`` ran on a clean checkout of commit 98ed61d, placed beside
the locked limits, with an empty build folder, on 26 December 2026 from
15:37 to 17:58 UTC, 141 minutes on a 15-core machine. It rebuilt every
level from its RTL, ran ``signoff run CONFIG -j 4 --release`` on all four
configurations and every own check on both outlines, and ended with status
0. ``make hand-off`` then ran in the same checkout (below). The verdict
lines of each run are in ``runs/release/1.1/``, with the five worst setup
and five worst hold paths of each (``make worst-paths``).

.. list-table:: Steps of the run (UTC); steps in one row ran side by side
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Steps
   * - 15:37 to 15:44
     - the two partitions from RTL to routed layout, ECO and views
   * - 15:44 to 16:17
     - sign-off of ``rxq_slice`` (14 minutes) and ``rxq_alloc`` (33
       minutes), beside both top layouts and their slew ECO, the base
       first
   * - 16:17 to 17:28
     - sign-off of ``rxq`` and ``rxq_reduced`` (71 minutes each), beside
       the own checks of the layouts on both outlines (bench, floorplan
       placed and routed, SLVT share, leakage, idle power and scan shift)
   * - 17:28 to 17:58
     - flat timing and skew at SS and FF on both outlines, from the
       sign-off runs' netlists and parasitics

.. list-table::
   :header-rows: 1
   :widths: 18 24 20 38

   * - Configuration
     - Verdict
     - Setup / hold slack
     - Also
   * - ``rxq_slice``
     - SIGNOFF PASS, 29 checks
     - +69.9 / +7.7 ps
     - IR 0.28%, mutants 28 of 30 and 18 of 20
   * - ``rxq_alloc``
     - SIGNOFF PASS, 28 checks
     - +2.2 / +5.6 ps
     - IR 0.17%, mutants 29 of 30 and 20 of 20
   * - ``rxq``
     - SIGNOFF PASS, 30 checks
     - +49.2 / +4.5 ps
     - IR 0.66%, mutants 26 of 30 and 20 of 20
   * - ``rxq_reduced``
     - SIGNOFF PASS, 31 checks
     - +56.5 / +8.8 ps
     - IR 0.66%, mutants 26 of 30 and 20 of 20; frozen ports, logic and
       pin order kept

Every level's final DEF has the same SHA-256 as in the separate build
where the record rows were made and as in the earlier run below
(``rxq_slice`` c522ed80..., ``rxq_alloc`` ad0710ff..., ``rxq``
e4a7ecfa..., ``rxq_reduced`` 933cc2dd...). Both tops are built from the
same partition databases, and the reduced top is signed off against the
base top's final layout as its frozen start. The release run compared its
figures with the rows in ``runs/signoff.csv`` and every figure lay within
the record's tolerance.

An earlier ``make signoff`` on a clean checkout of commit 3bbe379, from
13:11 to 15:00 UTC the same day, built the same layouts and passed both
partitions, and failed both tops on the record check alone: their rows of
cell area and power came from ``--record`` runs of some layout checks,
which renewed neither figure as a whole run does (the cell area is the
placement check's, which those runs left out, and the power adds the
partitions' power from their passing whole runs, which that build did not
have). Commit baf4566 recorded both rows again from that run's layouts
with ``--only placement,power,levels --record``, and the run above
replaces that one.

Partitions, release 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of the final layouts of each release's clean ``make signoff``
(commits 64f0262 and 98ed61d): area, cells and hold buffers counted from
the final DEF (cells without fill, decap and taps; hold buffers are the
cells that the flow's hold repair and the hold ECO put in), the global
route's overflow from the router's log, slack from each sign-off run at
mode ``func``, leakage from ``make leakage`` at SS on the workload, and
idle power against full load from ``make idle-power-run``.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Allocator 1.0
     - Allocator 1.1
   * - outline (um)
     - 62.640 x 147.960
     - 56.592 x 147.960
     - 289.872 x 88.290
     - 289.872 x 80.460
   * - routed area, cells, taps and SRAMs (um2)
     - 4,447.7
     - 4,462.9
     - 11,490.3
     - 11,600.9
   * - utilisation (target 54% / 50%)
     - 49.0%
     - **54.5%**
     - 45.6%
     - **50.6%**
   * - cells
     - 24,437
     - 24,758
     - 63,596
     - 63,325
   * - hold buffers
     - 832
     - 986
     - 6,316
     - 4,412
   * - global route overflow: first routes, then each extra pass (tracks)
     - 9,613; 58, 1, 0
     - 9,926; 64, 10, 0
     - 2,456; 93, 9, 0
     - 1,986; 86, 14, 3, 0
   * - setup SS / FF (ps)
     - +83.2 / +256.6
     - +69.9 / +256.5
     - +34.2 / +149.5
     - +2.2 / +151.6
   * - hold SS / FF (ps)
     - +28.6 / +6.8
     - +28.5 / +7.7
     - +24.3 / +5.2
     - +28.1 / +5.6
   * - leakage at SS, full load (mW)
     - 0.0469
     - 0.0465
     - 0.1734
     - 0.2066
   * - idle against full load, SS / TT
     - 7.63% / 3.93%
     - 7.82% / 4.20%
     - 8.93% / 4.76%
     - 8.98% / 4.38%

The allocator's worst setup path at SS is now the report output
``pop_drop[0]``, lengthened by the ECO's buffer at the pin (+2.2 ps); the
slice's is the ``grant_valid`` input into a queue's space flag (+69.9 ps).

Own checks
~~~~~~~~~~

.. list-table:: Own checks of the same run
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - base
     - reduced
   * - flat timing, SS setup / hold
     - +65.6 / +17.8 ps
     - +67.7 / +22.9 ps
   * - flat timing, FF setup / hold
     - +305.8 / +4.5 ps
     - +301.0 / +4.4 ps
   * - skew across the hierarchy, SS / FF (100 ps)
     - 38.7 / 27.2 ps
     - 56.0 / 56.1 ps
   * - skew between allocator and slices, SS / FF (30 ps)
     - 23.6 / 15.3 ps
     - 29.1 / 18.5 ps
   * - scan shift, 40 chains
     - 40 intact, longest 1,017 (limit 1,167)
     - 40 intact, longest 1,017
   * - idle power at SS / TT (15%), leakage at SS (8%)
     - 10.78% / 6.43%, 4.56%
     - 11.04% / 6.41%, 4.84%
   * - SLVT share, top / overall (28%)
     - 4.71% / 0.54%
     - 7.19% / 0.79%
   * - floorplan check, placed and routed
     - pass, nothing open (slice 54.5%, allocator 50.6%)
     - pass

Every own check passed in the run, on both outlines: flat timing and skew
by ``make flat-timing`` and ``make clock-skew`` on the sign-off runs'
netlists and parasitics, the others on the router's final layouts. The
bench's twelve runs passed in the same run.

Hand-off
~~~~~~~~

``make hand-off`` ran in the same checkout after the run, from 17:58 to
17:59 UTC, and ended with status 0, reading the run's sign-off results.
Its manifest gives SIGNOFF PASS for all four configurations. It added each
top's final routed database, ``rxq.odb`` and ``rxq.def``, to both
outlines' hand-off; each DEF has the SHA-256 of the layout that its sign-off
run judged (e4a7ecfa... base, 933cc2dd... reduced). All 2,451 pins of
each outline, in 2,466 shapes, and the die match release 1.0's pin files,
and between the outlines 2,327 pins keep their places and the 124 east pins
their order. The partition views that it copies into ``views/`` equal the
committed ones. The insertion delays in the integration guide are read
from this hand-off's timing models.

Release 1.0
-----------

Release 1.0 delivers the block in both outlines: the base outline
(357.696 x 255.960 um) and the reduced outline (339.552 x 255.960 um), which
cedes the east strip to the host DMA block. Both use the same RTL, the same
netlist of the top and the same partition databases.

Sign-off run
~~~~~~~~~~~~

``make signoff`` ran on a clean checkout of commit 64f0262, placed beside
the locked limits, with an empty build folder, on 26 December 2026 from
04:46 to 06:43 UTC: 117 minutes on a 15-core machine. It rebuilt every
level from its RTL (synthesis, layout, the partitions' ECOs and views), ran
``signoff run CONFIG -j 4 --release`` on all four configurations and every
own check on both outlines, and ended with status 0. A release run applies
the release bars, compares its figures with ``runs/signoff.csv`` and fails
on any open item. The verdict lines of each run are in ``runs/release/``.

.. list-table:: Steps of the run (UTC); steps in one row ran side by side
   :header-rows: 1
   :widths: 18 82

   * - Time
     - Steps
   * - 04:46 to 04:53
     - the two partitions from RTL to routed layout, ECO and views
   * - 04:53 to 05:24
     - sign-off of ``rxq_slice`` (13 minutes) and ``rxq_alloc`` (32
       minutes), beside both top layouts, the base first
   * - 05:24 to 06:22
     - sign-off of ``rxq`` and ``rxq_reduced`` (58 minutes each), beside the
       own checks of the layouts: bench, floorplan (placed and routed), SLVT
       share, leakage, idle power and scan shift, on both outlines
   * - 06:22 to 06:43
     - flat timing and skew at SS and FF on both outlines, from the sign-off
       runs' netlists and parasitics

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Configuration
     - Verdict
     - Setup / hold slack
     - Also
   * - ``rxq_slice``
     - SIGNOFF PASS, 29 checks
     - +83.2 / +6.8 ps
     - IR 0.28%, mutants 28 of 30 and 18 of 20
   * - ``rxq_alloc``
     - SIGNOFF PASS, 28 checks
     - +34.2 / +5.2 ps
     - IR 0.20%, mutants 29 of 30 and 20 of 20
   * - ``rxq``
     - SIGNOFF PASS, 30 checks
     - +34.7 / +8.0 ps
     - IR 0.73%, mutants 26 of 30 and 20 of 20
   * - ``rxq_reduced``
     - SIGNOFF PASS, 31 checks
     - +32.0 / +7.7 ps
     - IR 0.73%, mutants 26 of 30 and 20 of 20; frozen ports, logic and
       pin order kept

The rebuilt layouts are the ones recorded before the run: the final DEF of
each level has the same SHA-256 as in the working build where the records
were made (``rxq_slice`` 3ea3370d..., ``rxq_alloc`` cc02522a..., ``rxq``
4a0b03b3..., ``rxq_reduced`` 6fbd6a77...). The base top's layout is that of
commit 3be52e2 and the partitions' that of eb36dad; the reduced top's
layout is new at commit 64f0262 (runs/skew_closure.rst). Its rows in
``runs/signoff.csv`` come from partial runs with ``--record`` on that
layout, made and committed (00d95aa) while this run went on,
since a release run compares with the record and cannot write it. The run
compared with the rows of the reduced layout before it (commit a48e1fd),
which lie within the record's 2% of every figure (setup slack +29.5
against +32.0 ps, against a tolerance of 22 ps).

An earlier ``make signoff`` on a clean checkout of commit 3b3aed1, from
02:22 to 04:22 UTC the same day, also passed on all four configurations and
every own check. Its reduced layout still had five clock gates in RVT; the
fix (64f0262) changed only the reduced layout, and this run replaces that
one.

Earlier release runs, one configuration at a time from clean clones over a
shared build of the same partitions and base top, also passed; the reduced
outline's first one failed levels and record because the allocator's run,
started beside it, emptied that run's folder
(``runs/release/rxq_reduced_first.txt``). ``make signoff`` now starts each
partition's run before either top's and never the same configuration
twice.

Own checks
~~~~~~~~~~

.. list-table:: Own checks of the same run
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - base
     - reduced
   * - flat timing, SS setup / hold
     - +68.2 / +24.3 ps
     - +32.7 / +23.9 ps
   * - flat timing, FF setup / hold
     - +312.2 / +5.2 ps
     - +309.4 / +5.2 ps
   * - skew across the hierarchy, SS / FF (100 ps)
     - 75.5 / 62.8 ps
     - 67.5 / 55.1 ps
   * - skew between allocator and slices, SS / FF (30 ps)
     - 28.6 / 18.4 ps
     - 27.2 / 17.8 ps
   * - scan shift, 40 chains
     - 40 intact, longest 1,017 (limit 1,167)
     - 40 intact, longest 1,017
   * - idle power at SS / TT (15%), leakage at SS (8%)
     - 10.92% / 6.41%, 4.87%
     - 10.89% / 6.45%, 4.80%
   * - SLVT share, top / overall (28%)
     - 6.16% / 0.71%
     - 5.55% / 0.65%
   * - floorplan check, placed and routed
     - pass, 2 items open
     - pass, 2 items open

The two open items of the floorplan check are the partitions' routed
utilisation, 49.0% and 45.6% against 54% and 50% (``signoff/pending``).
The bench's twelve runs passed in the same run.

Hand-off
~~~~~~~~

``make hand-off`` then ran in the same checkout, in 48 seconds, without
running sign-off again, since every level's run matched its layout. Its
manifest gives SIGNOFF PASS for all four configurations and the checksum of
every file. It rewrote the partition views in ``views/`` from the final
partitions, and they equal the committed ones. The pin files of both
outlines match their abstracts (2,451 pins each), and the comparison keeps
2,327 pins in place and the 124 east pins in order::

    PIN_COMPARE kept=2327 east=124 east_heights_changed=0
    PASS: 2327 pins keep their places and 124 east pins keep their order

What is not done
~~~~~~~~~~~~~~~~

* Routed utilisation of the partitions stays under the targets at the
  locked outline (``signoff/pending``), which was sized from layouts with
  hold buffers that sign-off does not need and may not change.
* The threshold-voltage swap ECO (``make eco-vt-<level>``) is not applied
  to the released layouts; the idle limit and leakage hold without it.
