Allocator placement
===================

The allocator was placed with ``make place-rxq_alloc`` from its netlist of
46,811 cells, 20,245 of them registers, most in the port buffers. A run takes
about a minute and a half on 4 threads.

Outline
-------

The first estimate of a 232 x 26 um strip holds less than a third of the
allocator. With every flop swapped for SDFH the cells and taps come to
9,903 um2, so at 50% the core needs 19,980 um2. The strip was widened to
260.5 um, to span the four wider slices with a margin of about 7 um on each
side, and made 78.03 um high; the floorplan read ``Design area 9903 um^2 50%
utilization``. The die is then 319.68 x 237.6 um, 1.35:1.

Pins
----

Core *c* has a window of 8.08 um on the north edge, in core order from the
west, with its 68 pins alternating between M3 and M5. The M5 pins keep clear
of the grid's M5 straps, which run up to the core's edge. On the south edge
each slice's 160 pins stand exactly above the slice's own, bit for bit, and
the floorplan check confirms all 640. The clock, reset and scan pins lie over
the channel between slices 1 and 2, where the clock comes up from the south.
In run 5 the pop and steal reports moved from the east edge to the east end
of the south edge, as the plan places them, just west of the ring column.

Timing
------

The allocator met setup in every run, also with timing aimed at sign-off
(run 3 on), where its worst path is the port buffer's output select to
``core_data`` against the 630 ps output budget. Buffering its inputs (run 4)
put 634 buffers on the lane, occupancy and result inputs and cost nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilisation
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 1
     - first netlist, stock timing
     - 52.8%
     - +38.5
     - 0
     - -4.3
   * - 2
     - new netlist, joint pins east of the slices' SRAM columns
     - 52.8%
     - +41.7
     - 0
     - -14.9
   * - 3
     - aimed at sign-off, setup repair after global placement
     - 52.9%
     - +32.5
     - 0
     - -16.6
   * - 4
     - inputs buffered
     - 52.8%
     - +35.9
     - 0
     - -15.7
   * - 5
     - reports on the south edge
     - 52.4%
     - +48.1
     - 0
     - -15.8
   * - 7
     - both repairs keep 20 ps in hand
     - 52.5%
     - +59.9
     - 0
     - -16.1

Run 6, with the second repair but no margin, gave the same figures as run 5.
Hold is not repaired before the clock tree. The four chains hold 5,061 or
5,062 flops each, so the allocator sets the shift time.

Not checked
-----------

Routing congestion under the 2,176 north pins and across the crossbar was not
judged; global placement ended at an overflow of 0.099 in every run.
