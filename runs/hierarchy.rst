Flat timing and clock skew across the levels
============================================

The whole block was timed flat in OpenSTA with ``make flat-timing`` and its
``clk`` tree measured with ``make clock-skew``, at SS and FF, each corner in
a session of its own on 2 threads. A session reads the corner's ASAP7
Liberty (RVT, LVT and SLVT, with the SRAM's typical view), the final
netlists of the top, the slice and the allocator, links ``rxq`` flat with
``u_slice0`` to ``u_slice3`` and ``u_alloc``, and reads each level's SPEF,
a partition's with ``-path`` for each of its instances. The top's
functional constraints are read as sign-off reads them, with propagated
clocks, and the SRAM derate of the slice's constraints is added. A session
takes about six minutes.

Inputs
------

The sign-off runs of all three levels had written their layouts and
parasitics when these figures were taken, so each netlist is that run's
``layout/final.v`` and each SPEF its ``parasitics/SS.spef`` or ``FF.spef``
under ``build/signoff``. The allocator's and the top's sign-off runs were
still going.

.. list-table:: Annotation at SS
   :header-rows: 1
   :widths: 60 40

   * - Drivers
     - Count
   * - in the flat netlist
     - 208,322
   * - without parasitics
     - 2
   * - missing a load of their own level
     - 91
   * - on a net that crosses a partition pin
     - 3,078

The check allows 0.1% of drivers without parasitics or missing a load of
their own level, and found 0.045%. The 91 are allocator outputs that also
feed logic inside the allocator, for which the timer takes the top's
network of the net. A net that crosses a partition pin is
annotated by the top up to the pin and by the partition from the pin, and
the timer joins no networks across a hierarchical pin. The wire inside the
partition is therefore left out of the flat delay of each such net. In the
allocator's SPEF these stubs have a median of 0.2 fF, 329 of them exceed
5 fF and the largest (``core_steal[30]``) is 21 fF. In the slice the
largest is 6.4 fF. Leaving a stub out makes a path through the pin faster,
which flatters setup and makes hold look worse than it is. The stubs of
the partitions' ``clk`` ports are 0.1 and 0.2 fF, so the clock arrivals
are not affected.

Flat timing
-----------

.. list-table:: Worst slack, ns
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Setup
     - Hold
   * - SS
     - 0.0944
     - -0.0470
   * - FF
     - 0.3091
     - -0.0371

Every register clock pin is reached by a clock at both corners. Setup
passes. Hold fails at both corners on the ``core_ready`` inputs, which
reach the allocator's port-buffer flops through one input buffer and one
gate. At SS:

::

    -0.0470  rxq -> u_alloc  core_ready[23] -> u_alloc/g_port[23].u_port.offer_stolen$_DFF_P_/D
    -0.0271  rxq -> u_alloc  core_ready[20] -> u_alloc/g_port[20].u_port.turn_stolen$_DFF_P_/D
    -0.0195  rxq -> u_alloc  core_ready[30] -> u_alloc/g_port[30].u_port.offer_stolen$_DFF_P_/D

At FF the same path is worst at -0.0371 ns, and at least ten ``core_ready``
paths miss. The top's own sign-off, which times the allocator by its
Liberty view, shows the same path as its worst hold (-0.0428 ns at SS,
-0.0351 at FF). The flat run is 4 ps worse at SS and 2 ps worse at FF. The port-buffer flops sit behind the port's
leaf gate and are clocked 85 ps after the register that the input delay is
referred to (early against late, OCV included), so the 0 ps minimum input
delay leaves no room. In
the flat run that reference is the register nearest the mean arrival of
all levels, a slice register, where the top's sign-off takes the top's own
registers.

.. list-table:: Worst path of each pair of levels at SS, ns
   :header-rows: 1
   :widths: 22 13 13 52

   * - Levels
     - Setup
     - Hold
     - Worst setup path
   * - top to allocator
     - 0.0944
     - -0.0470
     - ``core_ready[2]`` to a home-buffer count
   * - allocator to top
     - 0.1151
     - none found
     - port buffer to ``core_data[360]``
   * - allocator to slice
     - 0.2430
     - 0.3090
     - grant flop to a queue head (slice 0)
   * - slice to allocator
     - 0.2919
     - 0.2667
     - occupancy to a ranking flop (slice 1)
   * - top to slice
     - 0.1742
     - 0.1721
     - ``scan_in`` to a slice's first scan flop
   * - slice to top
     - 0.2065
     - 0.1494
     - a slice's last scan flop to ``scan_out``; hold on ``enq_space``
       to the steering unit

"None found" marks a pair with no path among the 200 worst that the search
found through that partition's pins. The grant, which the slice resolves in its
own cycle, keeps 243 ps of setup slack flat, and no path between two
partitions is within 240 ps of failing at SS. At FF the closest pairs are
the ``enq_space`` bits into the steering unit's space register, with 60 ps
of hold slack, and the grant's thief into the slice, with 153 ps.

Clock skew
----------

The arrival of every register clock pin of ``clk`` (38,696 at each corner)
is taken midway between early and late, so that the spread is the tree's
own and OCV stays in the derates. Clock gates and SRAMs are not counted.
The pair skew is the largest difference between a register that launches
onto one of the 631 nets between the allocator and a slice and a register
that the net reaches.

.. list-table:: Arrival of ``clk``, ns
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - SS earliest
     - SS latest
     - SS spread
     - FF earliest
     - FF latest
     - FF spread
   * - top
     - 0.4393
     - 0.4638
     - 0.0245
     - 0.2577
     - 0.2778
     - 0.0201
   * - allocator
     - 0.4294
     - 0.4449
     - 0.0155
     - 0.2618
     - 0.2748
     - 0.0130
   * - slice 0
     - 0.3846
     - 0.4303
     - 0.0457
     - 0.2253
     - 0.2573
     - 0.0319
   * - slice 1
     - 0.3859
     - 0.4316
     - 0.0457
     - 0.2233
     - 0.2553
     - 0.0319
   * - slice 2
     - 0.3918
     - 0.4375
     - 0.0457
     - 0.2261
     - 0.2581
     - 0.0319
   * - slice 3
     - 0.3949
     - 0.4406
     - 0.0457
     - 0.2339
     - 0.2658
     - 0.0319

.. list-table:: Skew, ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - across the levels (``SKEW_ALL``)
     - 79.2
     - 54.4
     - 100
   * - allocator and slice registers (``SKEW_ALLOC_SLICE``)
     - 44.2
     - 36.0
     - 30

The skew across the levels passes. Its extremes are a slice's prefetch
flop (``u_slice0/g_queue[3].u_head.g_slot[4].word[60]``, 0.3846 ns at SS)
and the top's reset delay flop (``u_core_reset_sync.rst_delay_n``,
0.4638 ns). The pair skew fails at both corners. At SS the allocator's
grant flops are clocked at 0.430 to 0.434 ns and the slices' queue-head
registers at 0.389 to 0.397 ns in slice 0, so every head register that a
grant reaches is clocked about 40 ps before the grant launches. The widest
pair is ``u_alloc/u_rank.grant_valid[0]`` (0.4334 ns) against
``u_slice0/g_queue[0].u_head.head[3]`` (0.3892 ns). The offset costs the
grant that much setup, which it can afford (243 ps of slack flat), but it
breaks the 30 ps on which the partitions' port budgets were derived. The
SRAM clock pins (0.413 to 0.426 ns at SS) are left out of both figures.

Failing inputs
--------------

``make hierarchy-cases`` runs each check on a bad input under
``tests/cases`` and passes only when the check fails with the expected
message.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Case
     - Input
     - Result
   * - ``flat-timing-tight-period``
     - the top's constraints with ``clk`` at 800 ps
     - ``FAIL: setup slack -0.2232 ns at SS``
   * - ``flat-timing-missing-spef``
     - an allocator SPEF that does not exist
     - ``FAIL: allocator SPEF ... not found``
   * - ``clock-skew-slow-slice-tree``
     - the top's constraints with slice 3's clock cells 60% slower
     - ``SKEW_ALL SS 185.8``, ``SKEW_ALLOC_SLICE SS 135.6``, both failed

Not run
-------

TT was not run, and neither was the scan shift mode or the reduced
outline. The partition stubs of the boundary nets are left
out of the flat delays, as described under Inputs.

Final layouts
-------------

Both checks were run again on slice-13, alloc-16 with its hold ECO and
top-17, with the partitions' netlists and SPEFs from their whole sign-off
runs under ``build/signoff`` and the top's from the router (its sign-off run
writes no SPEF of its own), each corner in a session of its own.

.. list-table:: Flat timing and skew, ns and ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - flat setup, worst
     - +0.0474
     - +0.3043
   * - flat hold, worst
     - +0.0178
     - +0.0051
   * - worst hold across a partition boundary
     - +0.0858 (``core_ready[11]`` into the allocator)
     - +0.0420 (``core_ready[15]``)
   * - skew across the hierarchy
     - 54.2 ps
     - 34.2 ps
   * - skew between allocator and slice registers
     - 25.5 ps
     - 18.5 ps

The ``core_ready`` paths, which failed hold by 47 ps at SS on the first
layouts, now pass both checks with their worst setup at +47.4 ps, because
every path from the ready is a few cells long and was padded where the
fast corner needed it.
