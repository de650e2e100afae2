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
