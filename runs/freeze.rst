RTL freeze
==========

The RTL is frozen at the commit that adds this record. From here on an RTL
change needs a reason from a report, a review or a failing test, and it is
recorded below with that reason.

Last changes before the freeze
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Evidence after it
   * - Each port buffer, port FIFO and steal tracker builds its next state
       for a stall and for a transfer, and ``core_ready`` selects between
       them at the last gate. The head register loads by ``body_empty``,
       and the pop counter adds a home transfer a cycle late from
       ``home_credit`` (commit 8d70ca9).
     - The allocator's first whole sign-off run: hold -67.3 ps at SS and
       -63.9 ps at FF from ``core_ready`` into the port buffers, with 41 to
       50 ps of setup slack left on the same ports (runs/route_alloc.rst).
     - The bench's 12 runs with the same cycle counts; the allocator's
       whole sign-off run passes every check (runs/signoff/rxq_alloc.txt).

The testbench gained cases after the freeze point for the surviving mutants
(commit 251ad61); the RTL did not change for them.

Outline
-------

The outline that the utilisation targets give is derived in the plan,
section Outline at RTL freeze, from the routed partitions of runs slice-13
and alloc-16 (with its hold ECO), by ``make outline``:

.. include:: ../doc/outline_table.rst

The die at the targets is 357.696 x 255.960 um (91,556 um2, 1.40:1), with
each slice 62.640 x 147.960 um and the allocator 289.872 x 88.290 um. The
layouts signed off so far use the outline of the first floorplan
(328.320 x 239.490 um for the top), where the partitions run at 64% and 63%
after routing.

Changes after the freeze
------------------------

Allocator scan chains
~~~~~~~~~~~~~~~~~~~~~

The closure review, scan chain balance, found that the allocator's four
chains set the shift time. Each held about 5,062 flops, 3.1 times the mean of
the block's 24 chains, where the longest chain may hold at most 1.2 times the
mean. The scan shift check now holds every level to that limit, and on the
layouts of the first floorplan it shifts all 24 chains of the top intact but
fails on their balance:

::

    SCAN_BALANCE rxq longest 5062 limit 1944.5 total 38891 chains 24
    FAIL: rxq chain 16 holds 5062 flops, over 1.2 x 38891 / 24 = 1944.5

The allocator now has 20 chains (``ALLOC_CHAINS``), and the top's scan ports
grow from 24 to 40 bits (``TOP_CHAINS``). The allocator's chains take top
chains 16 to 35, and the top's own chains move from 20 to 23 to 36 to 39.
The slices keep their four chains each. No other RTL changed: the
allocator's scan outputs stay tied low until the chains are stitched after
global placement, which now cuts its ``clk`` domain into 20 stripes.

.. list-table:: Chain lengths in flops
   :header-rows: 1

   * - Chains
     - Before
     - After
   * - slices
     - 0 to 15, 1,016 to 1,017
     - 0 to 15, 1,016 to 1,017
   * - allocator
     - 16 to 19, 5,061 to 5,062
     - 16 to 35, 1,012 to 1,013
   * - top, ``clk``
     - 20 to 22, 725 to 726
     - 36 to 38, 725 to 726
   * - top, ``ring_clk``
     - 23, 200
     - 39, 200
   * - longest, mean
     - 5,062, 1,620.5
     - 1,017, 972.3
   * - limit, 1.2 times the mean
     - 1,944.5
     - 1,166.7

The allocator was synthesized with its 20 ports (20,247 registers, as
before) and placed alone in the outline at RTL freeze, where the stitch made
20 chains of 1,012 and 1,013 flops. The scan shift check shifts all 20
intact on that placement:

::

    SCAN_BALANCE rxq_alloc longest 1013 limit 1214.8 total 20247 chains 20

The top was synthesized with 40 scan ports. The testbench runs pass at the
top (16 of 16) and on the allocator alone. The other lengths are those of
the first-floorplan layouts, since the chains of the slices and of the top
do not change. The top has not been placed with the new ports, so its 40
chains have not yet been shifted end to end. The partition views in ``views/``, which the top's early check reads in
CI, were written again from the allocator and slice routed at the outline at
RTL freeze, with the allocator's 20 scan pins.

Clock branches of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The closure review, idle power, found the block's idle power at SS at
19.03% of full load against 15%. The top's own cells kept 41% of their
full-load power while idle, most of it in the free-running ``clk`` trunk to
the 35 leaf gates of the registers, and each slice kept 65 uW of dynamic
power in its free-running capture flops and the tree to them. The new unit
``rxq_clock_root`` gates the branch of each slice and the branch of the
register banks (``u_csr``) at the top, so an idle slice and the idle
registers see no edge. The plan gives the enables, the wakes and the idle
condition in its section Clock gating and the idle condition. No partition
or partition port changed, and the allocator's branch stays free-running.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Evidence after it
   * - ``rxq_clock_root``: a branch gate for each slice and one for
       ``u_csr``, with 12 flops for their enables; ``rxq`` clocks the
       slices and ``u_csr`` from them.
     - The closure review, idle power: 19.03% at SS against 15%, and the
       top's own cells at 41% of their full-load power while idle.
     - The bench's 16 items and the 12 four-state runs pass with the same
       figures (``pop_latency_max`` 5, ``steal_latency_max`` 9). A
       per-cycle trace of the core ports and the partitions' outputs is
       the same with and without the gates in all 12 runs, except that the
       core side takes each ring access to the registers two cycles later.
       The top's synthesized netlist is equivalent to its RTL, with the
       partitions as boxes.

.. list-table:: Top synthesis, partitions as black boxes
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 8,429
     - 8,640
   * - registers
     - 2,388
     - 2,400
   * - area, um2
     - 1,208.6
     - 1,226.3

From the first-floorplan figures the change should take idle power to
about 16.0% at SS and 5.4% at TT. It has not been placed or routed yet, so
the idle power, the enables' timing at the gates, the clock balance through
the gates, the crossings and the mutants are unchecked.
