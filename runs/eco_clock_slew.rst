Slice clock-pin slew ECO
========================

The routed slice met every sign-off check but one: the clock-pin slew at
the typical corner, which must stay at or below 60 ps on ASAP7. The whole
sign-off run read

::

    fail slew/func/TT: 104.34 ps (at most 60), g_pair[1].u_pair.write_pointer[0]$_SDFFE_PP0P_/CLK; 97 of 4067 pins over

and the same in shift mode. The fix is a scripted ECO on the routed
database, ``make eco-rxq_slice`` (``flow/common/eco_clock_slew.tcl``), after
which the views are written again with ``make views-rxq_slice``.

Cause
-----

The 97 pins hang on four leaf nets of the root gate's tree, and on no clock
gate. Timed at the typical corner with the sign-off parasitics:

::

    clkbuf_leaf_27__04325_  BUFx6f   27 loads  65.7 fF  98.0 ps at Y  26 pins over
    clkbuf_leaf_36__04325_  BUFx6f   28 loads  65.9 fF  98.0 ps at Y  27 pins over
    clkbuf_leaf_37__04325_  BUFx12f  27 loads  68.6 fF  58.5 ps at Y  25 pins over
    clkbuf_leaf_38__04325_  BUFx6f   23 loads  64.5 fF  96.8 ps at Y  22 pins over

Each of these nets carries the ``rclk`` and ``wclk`` pins of one SRAM, 25 fF
apiece, beside about 10 fF of register pins. The SRAM clock pins are held
off the tree while it is built and hung afterwards on the nearest leaf
(see the slice's clock-tree record), so the tree builder sized these four
buffers for their registers alone. The registers next to the SRAM pins, at
the far end of the leaf wire, also see the wire's resistance into the
50 fF, so upsizing the leaf buffers alone leaves little margin: with BUFx24
on all four, ``g_pair[1].u_pair.write_pointer[0]`` still read 56 ps.

Fix
---

The stage starts from the routed database ``5_route.odb``, so it can be
run again, and hands its result to the flow's finish stage as
``6_1_fill.odb``. The final report, DEF, netlist, SPEF and GDS are then
written in the usual place, which the sign-off configuration reads. A later
``make gds-rxq_slice`` that finishes from ``5_route.odb`` again drops the
ECO, so the stage must then be run once more.

For every leaf net that carries SRAM clock pins, a BUFx12f
(``clkbuf_macro_leaf_*``) is fed from the leaf buffer's own input net and
placed beside the SRAM, and the two SRAM pins move onto its output. The
SRAM thus stays one buffer below the same branch as its registers.

Relieved of 50 fF, the old leaf buffers would clock their registers 16 to
38 ps early at the slow corner. The occupancy registers sit on one of these
leaves and drive and receive port paths, so that first version of the ECO
failed the final report (setup -5.3 ps at SS, hold -14.3 ps at FF). The
leaf buffers are therefore made smaller as well: BUFx6f (LVT) becomes
BUFx4 (RVT) and BUFx12f becomes BUFx4 (LVT). That brings the arrival back
to within about 10 ps of where the tree put it at every corner.

One port path was still 0.9 ps short of hold at the fast corner
(``occupancy[8]``). Its inverter ahead of the hold pad, ``_21660_``, is
swapped for its RVT twin, which has the same outline.

Only the four new buffers are legalised, with every other cell locked. The
touched nets (four leaf nets, their three parent nets and the four new
nets) lose their wires and are routed again by incremental global routing
and detailed routing, then the filler is placed again and the supplies are
connected. The stage stops if the router leaves a violation. On 4 threads
the ECO and the finish stage with the GDS take under a minute together,
and a second run gave the same DEF and netlist.

Results
-------

Detailed routing of the ECO ended with ``Number of violations = 0``. The
check ``signoff run signoff/rxq_slice.toml --only clocks,slack,routing``
passes routing and slack. Every item of clocks passes. The only failure in
clocks comes from the slice's pending row:

::

    FAIL  clocks       10 of 11 items passed, 286 s
            fail pending/*: nothing fails under the pending row rxq_slice:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock-pin slew at TT (ps)
     - 104.3
     - 46.9
   * - Register clock pins over 60 ps
     - 97
     - 0
   * - SRAM ``rclk`` slew at TT (ps)
     - 50.7 to 82.4
     - 35.0 to 37.0
   * - Clock skew, sign-off (ps)
     - 59.9
     - 45.7
   * - Port skew, sign-off (ps)
     - 45.3
     - 32.1
   * - Clock latency, sign-off (ps)
     - 214.6
     - 214.6
   * - Setup SS, final report (ps)
     - +18.2
     - +22.7
   * - Hold FF, final report (ps)
     - +2.7
     - +0.6
   * - Hold SS, final report (ps)
     - +21.1
     - +22.9
   * - Setup FF, final report (ps)
     - +205.8
     - +206.2
   * - Setup, sign-off (ps)
     - +92.8
     - +91.8
   * - Hold, sign-off (ps)
     - +10.7
     - +10.7
   * - Cell area (um2)
     - 3,720.9
     - 3,721.7

The worst clock pin after the ECO is
``g_pair[0].u_pair.read_pointer[3]$_SDFFE_PP0P_/CLK`` at 46.9 ps, on the
leaf whose BUFx12f became a BUFx4. The fast corner's worst hold path in
the final report is now ``occupancy[16]``, at +0.6 ps, against +2.7 ps
before.

Not checked
-----------

Only the clocks, slack and routing checks were run on the new layout.
DRC, LVS, IR drop, power, electrical and the rest of the whole run were
not repeated, although the change is four buffers, five resized cells and
eleven rerouted nets. The pending row for the slice's clock slew is now
stale and must be removed before the next whole run. Hold at the fast
corner is thinner than before (0.6 ps in the final report), and the hold
buffers of the flow were not run again. The allocator needed no ECO,
because its whole run passes the clock checks.
