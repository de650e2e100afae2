Idle power at the outline at RTL freeze
=======================================

``make idle-power-run`` simulates the final netlists of all three levels
through the bench's idle run and its sustained workload (``+test=idle`` and
``+test=workload``, 100 fs steps), reads each window's activity into the
power analysis with the extracted parasitics of each level, and sums the top
with its allocator and four slices. The limit is on the block: idle
standard-cell power at most 15% of full-load power at SS 100 C and at TT,
and leakage at most 8% of full load at SS, as the plan sets it. Each
instance reports its own share, and only the sum is judged.

The run was made on the layouts signed off in runs/signoff.csv (the
partitions of commit eb36dad, the top with its branch gates), and its log
ends:

::

    overall    ss        12.1139     1.2907    10.65       0.5740       0.6128         5.87
    IDLE_RATIO overall ss 10.65
    LEAKAGE_SHARE overall ss 4.74
    overall    tt        14.5464     0.9077     6.24       0.0551       0.0604         5.85
    IDLE_RATIO overall tt 6.24

.. list-table:: Idle against full load by level (mW)
   :header-rows: 1

   * - Instance
     - Full, SS
     - Idle, SS
     - Ratio, SS
     - Full, TT
     - Idle, TT
     - Ratio, TT
   * - ``rxq`` (own cells)
     - 1.833
     - 0.439
     - 23.96%
     - 2.128
     - 0.369
     - 17.35%
   * - ``u_alloc``
     - 4.436
     - 0.396
     - 8.93%
     - 5.333
     - 0.254
     - 4.76%
   * - ``u_slice0`` to ``u_slice3``
     - 1.424 to 1.491
     - 0.114 each
     - 7.63% to 7.99%
     - 1.724 to 1.810
     - 0.071 each
     - 3.93% to 4.12%
   * - block
     - 12.114
     - 1.291
     - **10.65%**
     - 14.546
     - 0.908
     - **6.24%**

.. list-table:: Idle power of the block at SS by class (mW)
   :header-rows: 1

   * - Class
     - First floorplan, before
     - Outline at RTL freeze, after
   * - clock tree (dynamic)
     - 1.01 with the registers
     - 0.448 (top 0.217, allocator 0.101, each slice 0.033)
   * - registers (dynamic)
     -
     - 0.230
   * - combinational (dynamic)
     -
     - 0.000
   * - leakage
     - 1.90
     - 0.613
   * - total
     - 2.91 (19.03% of 15.29)
     - 1.291 (10.65% of 12.11)

The first-floorplan figures are from the run of that layout (before its
logs were cleared, only the totals and the leakage were kept). Two changes
made the difference. The layout timer now agrees with sign-off, so the
flow puts about 5,700 hold buffers into the three levels where it put about
25,000 with its old timing, many of them SLVT, on paths that sign-off does
not need padded (runs/timer_correlation.rst, runs/route_frozen.rst): idle
leakage at SS fell from 1.90 to 0.61 mW. And the branch gates stop the
trunk to each idle slice and to the register banks. What still toggles
while idle is the top's trunk to the allocator's clock pin and the branch
gates, the allocator's input flops and the ring node.

The threshold-voltage swap ECO by slack, which the plan names as the next
step for leakage, was not applied to these layouts: the limit holds without
it, with leakage at 4.74% of full load against the plan's 8%.

Final layouts
-------------

The top was built again for the clock balance of runs/skew_closure.rst
(commit 3be52e2), which moved the slices' branch gates and the
allocator's pin driver and gave ingress more hold in the flow. The
partitions did not change. ``make idle-power-run`` on the new layouts
gives:

.. list-table:: Idle power against full load, block sum
   :header-rows: 1
   :widths: 30 23 23 24

   * - Outline
     - idle at SS
     - idle at TT
     - leakage at SS
   * - base, commit f0afbac
     - 10.65%
     - 6.24%
     - 4.74%
   * - base, commit 3be52e2
     - 10.92%
     - 6.41%
     - 4.87%
   * - reduced, commit 3be52e2
     - 10.94%
     - 6.48%
     - 4.81%

The top's own cells idle at 25.5% of their full-load power at SS on the
base outline (24.0% before), and the partitions read the same as before.
Which of the top's changes moved its share was not analysed.
