Reduced outline
===============

The reduced outline is the base die less its east strip: 339.552 x
255.960 um (95% of 357.696 um, snapped down to the 0.432 um grid), with the
same origin and height. It is the variant ``reduced`` of the top's flow
(``make TOP_OUTLINE=reduced gds-rxq``), built from the same synthesised
netlist and the same partition databases as the base, with the top's own
logic placed again and the east pins moved west with the edge.

Whole run
---------

``signoff run signoff/rxq_reduced.toml -j 4 --record`` on the layout built
from commit eb36dad gave SIGNOFF PASS with 30 checks, its figures recorded
in runs/signoff.csv (verdict lines in runs/signoff/rxq_reduced.txt):

::

    PASS  frozen       3 of 3 items passed, 63 s
    PASS  slack        36 of 36 items passed, 327 s
    SIGNOFF PASS rxq_reduced: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Reduced outline against its targets
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - die area
     - 86,820 to 87,003 um2
     - 86,911.7 um2
   * - setup slack at SS / hold slack
     - >= 0
     - +7.3 ps / +7.9 ps
   * - static IR drop of the top
     - 2%
     - 0.73%
   * - clock skew / clock-pin slew
     - 100 ps / 60 ps
     - 31.8 ps / 38.5 ps
   * - frozen against the base's final layout
     - ports, logic, pin order kept
     - pass (2,541 cells added, 2,367 removed, 4,493 resized, all buffers
       and sizes)
   * - mutants (general / control)
     - 26 of 30 / 14 of 20
     - 29 / 20

Partition databases
-------------------

The reduced run read the same partition files as the base run, and both
levels' GDS, abstracts and timing views have these checksums (SHA-256, first
16 digits) in the run's report:

.. list-table::
   :header-rows: 1

   * - File
     - Checksum
   * - ``rxq_slice`` 6_final.gds
     - 22eb29930241645a
   * - ``rxq_slice.lef``
     - 5773e6e725f7993e
   * - ``rxq_slice_slow.lib``, ``_typical``, ``_fast``
     - 17ffd408bc57f73b, 7c1be28b3f236977, f19d59ff72bc3d51
   * - ``rxq_alloc`` 6_final.gds
     - 423fb519884dcba4
   * - ``rxq_alloc.lef``
     - 695a83c142bbf38c
   * - ``rxq_alloc_slow.lib``, ``_typical``, ``_fast``
     - ef762385a7678625, 8561db38c8acec67, dc3c8190b70695e0

``make pin-files`` wrote both outlines' pin files from the routed layouts,
held each to its abstract, and compared them:

::

    PIN_COMPARE kept=2327 east=124 east_heights_changed=0
    PASS: 2327 pins keep their places and 124 east pins keep their order

Every partition stands at the same place in both final DEFs: ``u_slice0``
to ``u_slice3`` at x = 31.536, 103.248, 174.960 and 246.672 um and
y = 10.260 um, and ``u_alloc`` at 25.488, 164.430 um, all in orientation N.

What changed from the first pass
--------------------------------

The first pass placed the reduced outline with setup -81 ps, and its worst
functional paths were ``core_data`` outputs that cross the north gap. The
layout timer read those outputs up to 105 ps worse than sign-off, because it
took each output delay's reference pin for a capturing register
(runs/timer_correlation.rst). With that corrected at the cause, no class of
path misses in either outline, and the east column's squeeze costs nothing
that sign-off sees.

The first trial at the frozen outline failed the frozen logic check with
1,119 changes: the layout tool had rebuilt cones of the top's logic
differently in each outline, and the top's chains had been stitched by
location twice. The top now keeps its synthesised logic in both outlines,
and the reduced variant takes each chain's order from the base run
(``scan_order.txt``), so only buffers and sizes differ.

Final layouts
-------------

Both tops were built again for the clock balance of runs/skew_closure.rst
(commit 3be52e2). The partition files kept the checksums above. The
reduced outline's release run on that layout (runs/release/rxq_reduced.txt)
gave SIGNOFF PASS with 31 checks: setup +34.4 ps, hold +7.9 ps, IR drop
0.73%, and no change to the frozen ports, logic or pin order. ``make
hand-off`` compared the two outlines' pin files again with the same
result as above. The skew between allocator and slice registers on this
outline is 38.5 ps at SS, against the plan's 30 ps, and stays open.
