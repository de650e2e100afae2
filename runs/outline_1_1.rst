Partitions at the release 1.1 outlines
======================================

Release 1.1 builds the slice at 56.592 x 147.960 um and the allocator at
289.872 x 80.460 um, the outlines that ``make outline`` derives from
release 1.0's routed area at 54% and 50% (the plan, Partition outlines of
release 1.1). The top keeps its die and pins. Each partition was taken
from its netlist to its routed layout, ECO and views in one
``make signoff-ready-<level>`` on 4 threads, about 4 minutes for the slice
and 6 for the allocator. A second build of both, after a change of a
comment in the geometry script, gave final DEFs of the same SHA-256
(slice c522ed80..., allocator 96e6a3af...).

The allocator at 50%
--------------------

The allocator's crossbar takes each lane across the full width, so the
shorter outline takes away horizontal tracks from the same wires. It was
judged at global route before detailed routing. The first routes overflowed
on fewer edges than release 1.0's, and the extra iterations cleared the
overflow, one iteration later than release 1.0:

.. list-table:: Global route of the allocator
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (88.29 um)
     - Release 1.1 (80.46 um)
   * - overflow of the first routes
     - 2,456 tracks on 1,656 edges
     - 1,986 tracks on 1,499 edges
   * - after the regular iterations
     - 93 tracks on 89 edges
     - 86 tracks on 85 edges
   * - after the extra iterations
     - 9, then 0
     - 14, 3, then 0
   * - tightest gcells
     - 85%, at (155.0, 33.1) um
     - 85%, at (167.6, 25.1) um
   * - usage of M2 to M6
     - 26.6%
     - 29.2%
   * - wire length
     - 611,027 um
     - 612,359 um

The tightest gcells lie at the middle of the crossbar, under the clock and
scan pins in the middle channel, in both. The global route's timing was
+35.0 ps of setup slack at SS, and detailed routing ended with no violation,
so the first attempt routed and closed and no other was needed (the plan
allowed three). The routed picture (doc/images/rxq_alloc_routed.png) shows
the crossbar's vertical M5 wires over the full height and the port buffers
under the north edge, as in release 1.0.

Routed partitions
-----------------

Figures from the flow's final report (layout timer, its own extraction),
the allocator's after its ECO (next section), of the layouts that
``make signoff`` built from a clean checkout of commit 3bbe379 (and
again, with DEFs of the same SHA-256, of commit 98ed61d). Sign-off's
own figures of both releases are in runs/release.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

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
   * - utilisation of the core
     - 49.0%
     - 54.5%
     - 45.6%
     - 50.6%
   * - global route, tightest gcells
     - 101%
     - 106%
     - 85%
     - 85%
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - setup at SS / FF (ps)
     - +57.8 / +243.1
     - +53.8 / +245.3
     - +31.0 / +162.6
     - -0.1 / +164.5
   * - hold at SS / FF (ps)
     - +28.3 / +6.5
     - +28.0 / +8.0
     - +23.4 / +4.5
     - +27.8 / +6.0

The slice's tightest gcells (106%, 0.4% of the die above 100% before
detailed routing) lie beside its SRAM column at (34.2, 99.2) um, where the
queue logic meets the macros' pins. Detailed routing cleared them. The
allocator's -0.1 ps at SS in the layout's timer is the report output
``pop_drop[0]``, which the ECO's second buffer at the pin lengthens;
sign-off, which times one corner a session, gives that path +2.2 ps, the
allocator's worst.

Allocator ports after the ECO
-----------------------------

The first sign-off of the allocator at its new outline failed one item:
six ports (``core_steal[0]``, ``[1]``, ``[3]`` and ``result_count[1]``,
``[10]``, ``[11]``) met logic with no buffer between, because placement
repair had rebuilt the logic behind them and taken their port buffers into
it. The first sign-off of the top failed on slew at
``u_alloc/pop_drop[4]``, 325 ps against 320 ps: the report outputs leave at
the east end of the allocator's south edge, up to 185 um from their
buffers, and the wire between gave the pin a slow edge in the timing view.
The allocator's ECO (``make eco-rxq_alloc``) now puts a buffer back at such
a port, at the pin, and gives each output whose buffer stands more than
100 um from its pin a second buffer there (19 outputs). Two attempts on the
way failed in partial sign-off runs and were changed:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Port buffer
     - Result
   * - RVT ``BUFx2``, placed by the router
     - allocator setup -4.6 ps at SS on ``result_count[10]``
   * - LVT ``BUFx4``, placed by the router
     - allocator passes; the top's sign-off finds 0.58 ns of slew and
       25 fF at ``u_alloc/result_count[10]`` and ``core_steal[1]``, since
       the buffer stood away from the pin
   * - LVT ``BUFx4`` at the pin
     - both pass: the pins' capacitance in the view falls from 24 fF to
       0.65 fF

The top's slew ECO (``make eco-rxq``) found no net over 300 ps on either
outline once the allocator was mended, so it leaves the routed layouts as
they are.

Top layouts
-----------

Every change of the allocator's views placed the top anew. The final tops'
global routes (commit c3b042a) ended with two tracks of overflow on M2 on
both outlines, at the allocator's clock pin, where its south edge lies
0.12 um above a gcell boundary and leaves a thin gcell row. Detailed
routing cleared them with no violation. The fullest gcells lie at slice
0's south pins, 94% (base, at (52.4, 17.1) um) and 92% (reduced) of what
detailed routing can fill.
