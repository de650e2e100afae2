Release 1.0
===========

Release 1.0 delivers the block in both outlines: the base outline
(357.696 x 255.960 um) and the reduced outline (339.552 x 255.960 um), which
cedes the east strip to the host DMA block. Both use the same RTL, the same
netlist of the top and the same partition databases.

Release runs
------------

Each configuration was run with ``signoff run CONFIG -j 4 --release`` from a
clean clone of the repository placed beside the locked limits, with the
build folder of the layouts below. A release run applies the release bars,
compares its figures with ``runs/signoff.csv`` and fails on any open item.
The verdict lines of each run are in ``runs/release/``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 18 18 30

   * - Configuration
     - Commit
     - Layout
     - Verdict
     - Time on 4 threads
   * - ``rxq_slice``
     - ab85ab6
     - eb36dad
     - SIGNOFF PASS, 29 checks
     - 13 minutes
   * - ``rxq_alloc``
     - ab85ab6
     - eb36dad
     - SIGNOFF PASS, 28 checks
     - 35 minutes
   * - ``rxq``
     - 9161167
     - 3be52e2
     - SIGNOFF PASS, 30 checks
     - 57 minutes
   * - ``rxq_reduced``
     - ab85ab6
     - 3be52e2
     - SIGNOFF PASS, 31 checks
     - 61 minutes

The reduced outline's first release run failed levels and record,
because the allocator's release run, started beside it, emptied that run's
folder (runs/release/rxq_reduced_first.txt). It was repeated alone. The
commits between the runs change records and documents only: the
figures in ``runs/signoff.csv`` that the later runs compare with, the run
records and the plan.

The top's record was written by partial runs with ``--record`` on the same
layouts (commits 9161167 and ab85ab6), since a release run compares with the
record and cannot write it. The figures of the release runs equal the
recorded ones.

Own checks
----------

The project's own checks ran on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - base
     - reduced
   * - flat timing, SS setup / hold
     - +68.2 / +24.3 ps
     - +54.4 / +24.3 ps
   * - flat timing, FF setup / hold
     - +312.2 / +5.2 ps
     - +307.9 / +5.2 ps
   * - skew across the hierarchy, SS / FF
     - 75.5 / 62.8 ps
     - 83.3 / 60.0 ps
   * - skew between allocator and slices, SS / FF (30 ps)
     - 28.6 / 18.4 ps
     - **38.5** / 22.6 ps, open
   * - scan shift, 40 chains
     - 40 intact, longest 1,017
     - 40 intact, longest 1,017
   * - idle power at SS / TT (15%)
     - 10.92% / 6.41%
     - 10.94% / 6.48%
   * - SLVT share, top / overall (28%)
     - 6.16% / 0.71%
     - 5.39% / 0.64%
   * - floorplan check, placed and routed
     - pass, 2 items open
     - pass, 2 items open

The base outline's flat timing and skew were measured on the release run's
netlist and parasitics, the reduced outline's on the same layout extracted
by ``signoff run signoff/rxq_reduced.toml --only parasitics``. Scan shift,
idle power and the SLVT share read the router's final netlists.

Hand-off
--------

``make hand-off`` built the hand-off set of both outlines and both
partitions in ``build/hand-off`` after the release runs, without running
sign-off again, since every level's run matched its layout. Its manifest
gives SIGNOFF PASS for all four configurations and the checksum of every
file. The pin files of both outlines match their abstracts (2,451 pins
each), and the comparison keeps 2,327 pins in place and the 124 east pins
in order::

    PIN_COMPARE kept=2327 east=124 east_heights_changed=0
    PASS: 2327 pins keep their places and 124 east pins keep their order

What is not done
----------------

* One ``make signoff`` from a clean checkout, which rebuilds every level
  and runs every configuration and own check in one go, was not run. The
  layouts were rebuilt by the flow's own targets and each configuration
  was signed off from a clean clone, as above.
* The skew between allocator and slice registers on the reduced outline
  misses the plan's 30 ps (runs/skew_closure.rst), so the reduced outline
  is not signed off against its own checks.
* Routed utilisation of the partitions stays under the targets at the
  locked outline (signoff/pending).
