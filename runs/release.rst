Release 1.0
===========

Release 1.0 delivers the block in both outlines: the base outline
(357.696 x 255.960 um) and the reduced outline (339.552 x 255.960 um), which
cedes the east strip to the host DMA block. Both use the same RTL, the same
netlist of the top and the same partition databases.

Sign-off run
------------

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
----------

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
--------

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
----------------

* Routed utilisation of the partitions stays under the targets at the
  locked outline (``signoff/pending``), which was sized from layouts with
  hold buffers that sign-off does not need and may not change.
* The threshold-voltage swap ECO (``make eco-vt-<level>``) is not applied
  to the released layouts; the idle limit and leakage hold without it.
