Top clock tree, routing and GDS
===============================

The top was placed again on the partitions' final abstracts and timing
views and taken to GDS with ``make place-rxq cts-rxq gds-rxq``, with
``u_slice0`` to ``u_slice3`` and ``u_alloc`` as hardened blocks. On 4
threads placement takes about two minutes, the tree one, routing two and
the final report with the GDS merge about two.

Constraints
-----------

The base top had been placed from the same stand-in constraint file as
the allocator (see the allocator's record). The project's constraints were
copied into the run before this placement.

Clock tree
----------

The ``clk`` tree starts at the south pin and balances the top's registers
against the partitions' clock pins, taking each partition's insertion
delay from its view (267 ps for a slice and for the allocator at the slow
corner, 156 and 158 ps at the fast one). The tree builder reports the
spread from the partition pins to the top's registers, which is the
insertion it makes up (pass 3):

::

    clk:      Latency 195.4 - 461.9 ps, skew 266.6 ps, largest slew at a register 43.9 ps
    ring_clk: Latency 135.5 - 137.8 ps, skew 2.3 ps

The nets between the allocator and the 2,176 core pins cross the north gap,
where no rows are. In the first pass, the tree's repair put hold buffers
on them in the top's columns, far from both ends, and ``core_data`` went
to -394 ps:

::

    u_alloc/core_data[839] (rxq_alloc)   20.0 fF   1296.6
    hold3266/Y (BUFx3_ASAP7_75t_SL)                1419.7
    core_data[839] (out)                           1457.4
    slack (VIOLATED)                               -394.1

Those nets are now left to the allocator's own port cells
(``flow/rxq/clock_tree.tcl``). The allocator's scan outputs (chains 16 to
19) reached the south pins through the channel between slices 1 and 2,
which has no rows, from a BUFx2 at the last flop of each chain, up to
100 um away, and missed by 465 ps. The scan-out buffers of every level
are now BUFx4 at their pins, which took both partitions through their
flow again (pass 2). That showed that the allocator's four scan outputs
shared one net (see the allocator's record); pass 3 is on the allocator
with four scan outputs, and no scan output misses any more. The new
scan-out buffers also had no supply connection in the placed databases
until the stitch ended with a global connection; every level was run
again with it, and every figure came out the same.

Power grid and GDS
------------------

The grid ends on the M8 and M9 mesh, with ``add_pdn_connect -cut_pitch``
of 0.078 um between M6 and M7 and 0.114 um between M8 and M9, and M8 and
M9 get the extraction rules' resistance in the final report. The final
report's own drop analysis, on the top's cells alone and fed over all top
straps, read 12.5 mV on VDD and 6.2 mV on VSS (pass 3). The GDS is merged with the
partitions' GDS; the SRAM cells stay empty (``GDS_ALLOW_EMPTY``), and the
merged file holds both partition cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Stage
     - Setup SS (ps)
     - Setup TNS SS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cell area (um2)
   * - 1
     - tree
     - -461.6
     - -64.7
     - -53.9
     - -36.7
     - 1,770
   * - 1
     - final, extracted
     - -370.1
     - -45.2
     - -69.1
     - -43.3
     - 1,978
   * - 2
     - placement
     - -181.8
     - -1.5
     - +0.9
     -
     - 1,630
   * - 2
     - tree
     - -295.6
     - -81.3
     - -52.7
     - -39.8
     - 1,784
   * - 2
     - global route
     - -316.9
     - -64.2
     - -54.4
     - -37.0
     - 2,044
   * - 2
     - final, extracted
     - -219.8
     - -41.3
     - -35.4
     - -27.0
     - 2,044
   * - 3
     - placement
     - -86.1
     - -0.1
     - +0.3
     -
     - 1,621
   * - 3
     - tree
     - -216.3
     - -44.9
     - -66.0
     - -50.2
     - 1,736
   * - 3
     - global route
     - -240.2
     - -49.9
     - -62.8
     - -51.5
     - 1,940
   * - 3
     - final, extracted
     - -173.6
     - -30.0
     - -55.1
     - -42.7
     - 1,940

Placement is timed with ideal clocks at the top but with the partitions'
insertion delays in their views, so it reads worse than it is. In pass 3
global routing ended with 1,959 gcell edges over the adjusted capacity
(0.5 % of the die above 100 %, the tightest in the south channel) and none
over the raw capacity; detailed routing with no violation and no antenna
violation. At the final report setup at the fast corner is +145.1 ps.

Paths left in the final layout
------------------------------

.. list-table:: Pass 3
   :header-rows: 1

   * - Path
     - Check
     - Ends
     - Worst (ps)
   * - ``scan_en`` to the ring node's scan enables
     - setup SS
     - about 190
     - -157.8
   * - ``u_steering.enq_data`` to ``u_slice3``
     - setup SS
     - 4
     - -45.5
   * - ``u_alloc/core_data`` to ``core_data``
     - setup SS
     - 81
     - -33.5
   * - ``core_ready`` to ``u_alloc/core_ready``
     - hold SS, FF
     - 21, 31
     - -55.1, -42.7

``scan_en`` is free in the layout constraints with 40 % of the period, and
the crossing constraints bound every path from ``clk`` into ``ring_clk``
registers by one period, so its buffer tree across the die misses there.
The functional mode holds ``scan_en`` at 0; with it held here, setup is
-33.1 ps (-0.36 ns in all) at the slow corner and hold -52.8 ps and
-40.9 ps. This path exists only in the layout constraints, which are
owned elsewhere.

The enqueue bus runs about 200 um along the south channel from the
steering column to slice 3 within the 406 ps driving-side budget. In pass
2 the steering registers were clocked 60 ps after the slice's registers,
with the top's registers spread from 520 to 590 ps, and the repeaters that
the repair left were BUFx2 and BUFx3.

``core_data`` is driven from the allocator's head registers through one
select, which the allocator's constraints load with 2 fF, while the top
loads each pin with 4 fF and the wire. The ``core_ready`` hold miss is the
one the allocator cannot pad (see the allocator's record); the top cannot
pad it either, since its nets cross the north gap.

Not checked
-----------

Signoff was not run on the top, and flat timing was not run. A repair on
the routed and extracted pass 2 gained nothing (its round was undone),
and evening out the standing tree left the skew at 96.9 ps and setup
10 ps worse, so neither joined the flow. The reduced
outline was not taken past placement. Every figure rests on the
partitions' timing views, and those through the SRAMs on a typical-only
view, so they are estimates.

Port buffers, mesh and clock balance
------------------------------------

The first whole sign-off run of the top failed on 2,213 unbuffered ports,
2.60% (VDD) and 2.67% (VSS) of static drop against the top's 2%, and 44 ps
of skew between allocator and slice registers against 30 ps. Three
changes took these out, each judged on sign-off's ``--only`` checks of the
routed top over eleven runs. The last, top-17 in the runs table, is on the
partition views of slice-13 and alloc-16 and is the layout that stands:

- The north gap now holds six rows above the allocator's row halo, and
  every port gets a BUFx2 there or at its edge. The 2,176 core-port
  buffers fill 2.3 rows. The die widens to 328.32 um to stay near 1.37:1.
- The drop map showed the current crowding in M9 next to a single feed
  point, in M8 straps only every 40 um and in the thin M7. M8 now runs
  every 8 um a rail, one strap under each bump, M7 at 5.4 um pitch, and
  each bump is its 16 um pad fed at ten points. The drop went 2.60% to
  1.99% (M8 under the bumps), 1.16% (M8 every 8 um), 0.94% (M7 at 5.4 um)
  and 0.77% (pads). Without the pad model the new grid reads 0.92 to
  0.98%.
- Each slice's clock pin is delayed toward the middle of the allocator's
  registers after the tree, again after detailed routing, and trimmed by
  threshold swaps of its own buffers before the final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9 (first whole run)
     - top-17
   * - ports with no buffer
     - 2,213
     - 0
   * - static drop VDD / VSS
     - 2.60 / 2.67%
     - 0.77 / 0.79%
   * - allocator-slice skew SS / FF (``make clock-skew``)
     - 44.2 / 36.0 ps
     - 27.4 / 19.0 ps
   * - skew across the hierarchy SS / FF
     - 79.2 / 54.4 ps
     - 52.1 / 32.2 ps
   * - setup at SS
     - +36.0 ps
     - -5.3 ps (``scan_in[16]`` into ``u_alloc``)
   * - hold, worst corner
     - -42.8 ps
     - +4.5 ps
   * - die
     - 319.68 x 237.60 um
     - 328.32 x 239.49 um
   * - top cells, SLVT share
     - 12,903, 8.4%
     - 15,738, 13.1%

The one setup miss is ``scan_in[16]`` in mode ``func``. Its net runs about
150 um up the channel between slices 1 and 2, which has no rows, behind two
SLVT buffers, and the allocator's view asks 278 ps of setup at its
``scan_in[0]`` pin for its own padded path to the first scan flop. The
layout timer puts about 1,500 hold buffers into the north gap, mostly on
``core_data``, because it counts crosstalk on hold and sign-off does not.
The clock trim leaves some RVT and SLVT buffers in the clock tree where the
plan asks for LVT. The reduced outline was placed only (setup -81 ps at
placement).
