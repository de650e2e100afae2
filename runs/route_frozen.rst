Layouts at the outline at RTL freeze
====================================

Every level was built again at the outline locked at RTL freeze: the die
357.696 x 255.960 um, each slice 62.640 x 147.960 um and the allocator
289.872 x 88.290 um. The channels between slices grew from 8.208 to
9.072 um and now hold rows of 7 um (the row cut was lowered from 14 to
6 um, and every piece still gets a tap at each end), the allocator's 20
scan chains have their pins in the gap nearest their stripe, and the top
has the branch clock gates. Two rounds were run.

Trial with the flow's old timing
--------------------------------

The first round (tree ``build/s3``) used the layout timer as it was set in
the first pass. It built every level and the reduced outline, and showed
three things.

- The slice met timing at once (sign-off setup +99.0 ps, hold +8.3 ps,
  DRC and LVS clean), and the allocator's global route ended with 6
  tracks of overflow on its adjusted capacity and none on the raw one, so
  the wider crossbar routes.
- Sign-off's timing of the top found one class of miss, 349 ``core_data``
  outputs at SS in mode ``func`` by up to 9.5 ps. Each had three hold
  buffers behind the allocator pin that sign-off did not need: the same
  outputs had 104 ps or more of hold slack at FF.

  ::

      fail output_setup/func/SS: -0.009532 ns (at least 0), u_alloc/core_data[1146] to core_data[1146]; 349 of 2179 endpoints miss

  ``scan_in`` into the allocator, the first pass's miss, passed with the
  new scan budgets and the channel rows.
- The reduced outline met timing but failed the frozen logic check with
  1,119 changes, because the layout tool had rebuilt cones of the top's
  logic (cells named ``remap*``) differently in the two outlines, and the
  top had been synthesised again between the two runs.

The hold buffers came from the layout timer, which read port paths up to
60 ps worse than sign-off (runs/timer_correlation.rst). The flow's timing
was set to match sign-off, the top now keeps its synthesised logic in both
outlines, and the reduced outline takes the base's scan order.

Final round
-----------

.. list-table:: Hold buffers inserted by the flow
   :header-rows: 1

   * - Level
     - Old timing (trial)
     - Timing matched to sign-off
   * - ``rxq_slice``
     - 3,117
     - 367
   * - ``rxq_alloc``
     - 18,553
     - 5,171
   * - ``rxq``
     - 3,780
     - 197

.. list-table:: Final layouts, the flow's own figures
   :header-rows: 1

   * - Level
     - Cell area (um2)
     - Utilisation
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Overflow after global route
   * - ``rxq_slice`` (with its clock-slew ECO)
     - 3,324.1
     - 49.0%
     - +57.8 / +243.1
     - +28.3 / +6.5
     - 1 track
   * - ``rxq_alloc`` (with its hold ECO, 7 ends)
     - 11,490.3
     - 45.6%
     - +31.0 / +162.6
     - +23.4 / +4.5
     - 9 tracks
   * - ``rxq``
     - 2,421.3
     - 75.8%
     - -47.7 / +230.8
     - +27.4 / +10.4
     - 9 tracks

The top's flow figure at SS is the ``scan_en`` path, which only the
layout's constraints time at 1.119 ns: sign-off holds ``scan_en`` by case
analysis in each mode. Sign-off's timing of the final top passed every
item (setup +18.5 ps, hold +7.8 ps), with the crossings check clean on the
branch gates (8 of 8).

With far fewer hold buffers, the partitions fill less of the locked outline
than the 54% and 50% it was sized for. The outline may not change, so
both misses stand in signoff/pending.

The partitions' whole sign-off runs, the top's and the reduced outline's
are recorded in runs/signoff.csv and in runs/signoff/.
