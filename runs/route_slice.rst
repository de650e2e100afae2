Slice clock tree, routing and GDS
=================================

The slice was taken from its placement to GDS with ``make gds-rxq_slice``
and its views written with ``make views-rxq_slice``. On 4 threads the clock
tree takes about 70 s, global and detailed routing about 40 s and the final
report with the GDS about 50 s.

Clock tree
----------

The root gate ``u_wake.u_root_gate.u_icg`` is moved onto the first row
beside the ``clk`` pin (x = 32.1 um) and fixed there, so the whole gated
tree hangs below the partition's entry. The tree is built of LVT buffers
with clock wires estimated on M5 and a skew bound of 30 ps:

::

    Latency 211.4 - 225.7 ps, skew 14.3 ps, largest slew at a register 44.6 ps

The eight SRAM clock pins are taken off the root gate's net while the tree
is built and then hung on the leaf of the register tree whose driver stands
nearest, 5 to 15 um away. After the tree the constraints are read again
with the tree built, so the port budgets count from the registers' mean
clock arrival.

Hold at the ports
-----------------

The first tree repaired setup to +10.9 ps but left hold at -64.1 ps and
-8.7 ns in all at the fast corner, after 4,361 hold buffers (+7.9 % area).
Every one of the 547 ends left was a port path:

::

    grant_valid (in)                          56.3
    input435/Y (BUFx6f_ASAP7_75t_SL)          64.6
    _39422_/Y (AND2x2_ASAP7_75t_R)            76.4
    u_steal.result_valid$_SDFF_PP0_/D         73.8
    library hold time                        137.9
    slack (VIOLATED)                         -64.1

The budgets ask 55 ps of hold margin at every port, while the grant's long
paths keep only 11 to 14 ps of setup slack at the port, so the repair could
not pad the shared start and took back its padding. Two fixes followed.

* Hold pads (``flow/common/hold_pads.tcl``): each failing path is padded as
  near its start as its setup slack allows, three times the pad's delay,
  on a whole net where the driver has the room and otherwise on the loads
  of one net together. The pad cell is HB4xp67 (34 ps at the fast corner,
  three times a BUFx2). A first version also padded deeper pins one by one
  and, by mistake, nets ahead of the start, which are clock nets; hold
  fell to -346 ps and that run was stopped.
* Output registers at their pins (``flow/common/port_registers.tcl``, run
  after global placement): the lane registers had been placed by their
  fan-in, so ``lane_data`` crossed about 90 um of wire to the north edge,
  with 10 ps of setup and -22 ps of hold. The 142 registers that drive an
  output, with the inverter behind them, now stand on the core's edge by
  their pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold TNS FF (ps)
     - Area (um2)
   * - 1
     - tree, hold repair alone
     - +10.9
     - -64.1
     - -8,679
     - 3,643
   * - 1
     - global route
     - +12.0
     - -50.1
     - -12,437
     - 3,718
   * - 2
     - tree, pads on pins and clock nets
     - stopped
     - -351.6
     -
     -
   * - 3
     - tree, pads on nets and pins
     - -16.0
     - -21.7
     - -160
     - 3,851
   * - 4
     - tree, registers at pins, pads near the start
     - +14.6
     - +0.4
     - 0
     - 3,607
   * - 4
     - global route
     - +11.4
     - +5.0
     - 0
     - 3,712
   * - 4
     - final, extracted
     - +28.9
     - +2.6
     - 0
     - 3,712
   * - 5
     - new netlist, scan-out buffers at their pins
     - -43.9
     - +0.8
     - 0
     - 3,669
   * - 5
     - global route
     - +10.4
     - +0.8
     - 0
     - 3,721
   * - 5
     - final, extracted
     - +18.2
     - +2.7
     - 0
     - 3,721

Run 5 is the layout that stands. It was made from the netlist that
synthesis wrote anew during these runs (4,067 scan flops as before), with
the scan-out buffers placed at their pins (see the top's routing record); its tree reads ``Latency 217.7 - 235.5 ps, skew
17.8 ps``, and the global route's repair won back the 44 ps that the pads
had taken from setup. At its final report the slow corner's hold is
+21.1 ps and the fast corner's setup +205.8 ps, utilisation is 63.3 %.
Global routing ended with no overflow (``Total ... 0 / 0 / 0``), detailed
routing with no violation, and there are no antenna violations (ASAP7 has
no antenna rules). Run 4 kept about 760 hold pads and 3,000 hold buffers. The slice was run
once more after the scan stitch learnt to give each scan output a net of
its own (see the allocator's record); its scan outputs had nets of their
own already, and every figure came out the same.

Views
-----

The abstract and one timing view for each of the slow, typical and fast
corners are written from the final layout, each corner in a session of its
own and from the constraints without the port drivers. The clock insertion
delay in the views of run 5 is 267 ps (slow), 196 ps (typical) and 156 ps
(fast).

Not checked
-----------

Signoff was not run on the slice. The SRAM timing rests on its
typical-only view with the 10 % derate, so every figure through the SRAMs
is an estimate. Register skew was judged by the tree builder's figures
only.

SLVT clock gates barred
-----------------------

Run slice-13 rebuilt the slice from its netlist with the SLVT clock gates
barred (``FLOW_DONT_USE``), since they leak while their clocks are off, and
with the clock-slew ECO. It uses 59 clock gates, all LVT but two RVT. Its
whole sign-off run gives SIGNOFF PASS at setup +104.5 ps, hold +10.0 ps and
21.96 mW (runs/signoff.csv).
