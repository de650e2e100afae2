Slice placement
===============

The slice was placed from its first netlist (21,736 cells, 4,067 registers)
with ``make place-rxq_slice``: floorplan, SRAM column, pins, taps, power grid
and scan swap, then timing-driven global placement, the scan chains stitched
by location, repair and detailed placement. Each run took about a minute on
4 threads, so the CI target stays far under its 8 minutes.

Outline
-------

The first estimate of 48 x 162 um would have left the die near 1.1:1 once the
allocator was sized for its port buffers, so the slice was made wider. Its
width of 55.296 um and height of 141.75 um put the netlist's cells, with
every flop swapped for SDFH, the taps and the four SRAMs at 54.0% of the
core at the floorplan (``Design area 4135 um^2 54% utilization``), and the
column of four SRAMs (134.4 um) just fits the core's 140.7 um.

Pins over the SRAM column
-------------------------

The first run spread the north and south pins over the whole width, so that
about 30 of them stood over the SRAM column. The SRAMs block M1 to M4 up to
the core's edge, and the joint pins are on M3, so every such pin would have
to jog east in the half micron between the die edge and the macro. The pins
were moved east of the column and its halo (x from 11.8 um), which cost
nothing at placement. The allocator's facing pins moved with them, since one
script places both.

Timing aimed at sign-off
------------------------

The second run met setup by 58.7 ps by the stock estimate. Timed again with
the router aimed at sign-off (cell delays at sign-off's reading and wires
that switch nearby counted), the same placement missed by 240.7 ps:

::

    enq_data_q[57]$_DFF_P_/QN     126.4
    _22123_/Y (INVx1, 11.4 fF)    336.5
    rebuffer949/Y (BUFx2, 15.3 fF) 530.2
    ...
    g_queue[3].u_head.run_head[4]$_SDFF_PP0_/D   1285.2
    slack (VIOLATED)              -240.7

The enqueue descriptor fans out to the heads of all eight queues along the
whole height of the slice, and the stock placement stage repairs only slew
and load. The flow now aims every step at sign-off from the first database
on, and repairs setup after global placement, before legalisation. A trial
repair on that placement took 5 s and gave +70.2 ps.

Port buffers
------------

The top then showed the grant arriving late from the allocator, because
``grant_valid`` drove 9 fF of the slice's own fan-out where the port budgets
assume a small pin (see Top placement). Every partition input now gets one
buffer (97 in the slice), and the slice lost 5 ps of its margin.

Repair margin
-------------

A second setup repair on the legal placement (run 5), added for the top's
steal counters, sizes every cell for slack and area together, and with no
margin it spent the slice's slack on area down to +3.0 ps (29 um2 saved).
Both repairs now keep 20 ps in hand, and run 6 met by 61.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilisation
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 1
     - first netlist, pins over the whole width, stock timing
     - 56.5%
     - +128.4
     - 0
     - -64.2
   * - 2
     - pins east of the SRAM column, stock timing
     - 56.3%
     - +58.7
     - 0
     - -64.1
   * - 2, retimed
     - same placement, aimed at sign-off
     - 56.3%
     - -240.7
     -
     -
   * - 3
     - aimed at sign-off, setup repair after global placement
     - 56.8%
     - +24.6
     - 0
     - -64.6
   * - 4
     - inputs buffered
     - 56.5%
     - +19.4
     - 0
     - -64.9
   * - 5
     - second repair on the legal placement
     - 56.2%
     - +3.0
     - 0
     - -64.9
   * - 6
     - both repairs keep 20 ps in hand
     - 56.1%
     - +61.5
     - 0
     - -64.7

Utilisation counts cells, taps and SRAMs over the core. Hold is not repaired
before the clock tree, and its worst ends are the scan inputs, which have
55 ps of hold margin against ideal clocks. ``make check-floorplan`` passed on
runs 2 to 6. From a clean build folder, ``make place-rxq_slice`` took 1 min
28 s on 4 threads.

Floorplan check
---------------

``scripts/check_floorplan.py`` was run once on the bad layout kept in
``tests/cases/check_floorplan/slice_bad.def`` (an SRAM left unmirrored, one
out of the column, pins on the wrong edge and layer, a power strap on M8, a
plain flop, a synchroniser in a chain and chains that stop short). It failed
with 14 faults and exit code 1, among them:

::

    FAIL rxq_slice: SRAM u_ram2 is N, not mirrored to face its pins east (FN)
    FAIL rxq_slice: pin lane_valid is on the south edge, not the north
    FAIL rxq_slice: 1 plain flops not swapped for scan, such as head_q[0]$_DFF_P_
    FAIL rxq_slice: synchroniser flop u_sync.sync_stage1$_DFF_P_ is a scan flop
    check_floorplan: FAIL, 14 faults

Not checked
-----------

The SRAM timing rests on its typical-only view with the constraints' 10%
derate, so every figure through the SRAMs is an estimate. Routing, the clock
tree and IR drop were not run.
