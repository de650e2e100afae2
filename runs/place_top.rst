Top placement
=============

The top was placed with ``make place-rxq`` from its netlist (8,522 cells, the
partitions as black boxes), with the slices and the allocator as macros of
the abstract and timing views written from their own placements. A run takes
about a minute and a half, the views included.

Floorplan
---------

The die is 319.68 x 237.6 um (1.35:1), grown from the first estimate of
286 x 204 um by the allocator's port buffers and the wider slices. From south
to north it holds the 10.26 um south channel, the row of slices (8.208 um
channels), the 6.21 um joint, the allocator and a 1.35 um gap under the core
pins, in which no rows lie. The top's core ends 1.08 um short of the east
strip (x = 303.696 um), so its own logic fits the reduced outline, and the
channels between slices hold no rows, since they are narrower than 14 um.
Each core pin stands straight above the allocator pin that it feeds, on the
same layer, and each partition scan pin straight below its partition pin. The
grid ends on an M8 and M9 mesh (each rail every 40 um) with its pins on M9,
and M7 straps that cross the partitions join their M6 straps to it.

Port buffers far from the ports
-------------------------------

Run 1 missed by 145 ps on ``core_data``:

::

    u_alloc/core_data[1604] (rxq_alloc)  32.3 fF   363.0
    wire3587/Y (BUFx2)                              443.6
    max_length3629/Y (BUFx2)                        535.2
    output942/Y (BUFx2)                             652.1
    core_data[1604] (out)                           670.1
    slack (VIOLATED)                               -145.1

The flow put a buffer on every port, but the core pins have no rows near them,
so the 2,048 output buffers stood in the top's columns, far from both the
allocator pin and the port. The top's ports are now left unbuffered: the
allocator's flops drive the core ports straight across the gap, and the
partitions keep their own port cells.

The grant into a slice
----------------------

With timing aimed at sign-off (run 3) the grant missed by 98 ps:

::

    u_alloc/grant_valid[0] (rxq_alloc)    8.98 fF  456.4
    u_slice0/grant_valid (rxq_slice)               456.9
    library setup time                            -726.4
    slack (VIOLATED)                               -98.3

The slice's ``grant_valid`` drove its whole fan-out from the pin, 9 fF, where
the allocator's budget assumes a 2 fF load. Every partition input now has one
buffer, and in run 4 the grant met by 7.3 ps.

Steal counters and a second repair
----------------------------------

The first placement of the reduced outline missed by 60 ps and 8.7 ns in all
on the steal counters' increment (``u_csr.g_count[6].count_q[31]``), which
synthesis had already shown as tight. A repair on every failing end of the
legal placement, after the one on the global placement, took that trial to
-52 ps and -0.16 ns, so the flow now repairs twice and keeps 20 ps in hand.

Scan enable
-----------

The worst path left is ``scan_en`` into the slices' scan enables. The layout
constraints give ``scan_en`` 40% of the period outside the top and again
outside each slice, so the top's buffer tree of about 140 ps comes on top of
both budgets. ``scan_en`` is held at 0 in the functional mode and shifts at
10 ns, so this path exists only in the layout constraints; it is reported
here for whoever owns them. Without it the top meets setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - WNS without ``scan_en`` (ps)
   * - 1
     - port buffers, stock timing
     - -145.1
     - -1204.2
     -
   * - 2
     - top ports unbuffered
     - +2.7
     - 0
     -
   * - 3
     - aimed at sign-off, setup repair
     - -98.3
     - -189.0
     -
   * - 4
     - partition inputs buffered
     - +7.3
     - 0
     -
   * - 5
     - allocator reports moved south
     - -50.7
     - -145.9
     - -33.9
   * - 6
     - second repair with 20 ps in hand, in every level
     - -30.9
     - -51.9
     - +16.6
   * - reduced 1
     - reduced outline, one repair
     - -59.8
     - -8720.0
     -
   * - reduced 2
     - reduced outline, as run 6
     - -40.9
     - -146.1
     - -24.1

In the reduced outline the worst functional path is ``core_data[1972]``
(-24.1 ps), an allocator output that crosses the gap to its pin. ``make
check-floorplan CHECK_LEVELS=rxq TOP_OUTLINE=reduced`` compared both
outlines: the partitions and all 2,293 north, south and west pins keep their
places, and the 124 east pins their order and heights.

The top's cells fill 1,629 um2 of the rows left beside the partitions, and
utilisation counts the partitions (51,679 um2) as macros. ``make
check-floorplan CHECK_LEVELS='rxq_slice rxq_alloc rxq'`` passed on runs 4 to 6,
including the 640 joint pins.

Not checked
-----------

The partition views come from placements with ideal clocks, so the paths
across the partitions' edges are estimates until the partitions have their
trees. Flat timing was not run.
