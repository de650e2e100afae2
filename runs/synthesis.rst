First synthesis
===============

Every level was synthesized from the RTL with ``make synth``, which runs the
synthesis script in ``tools/`` once for each level. It reads the SS Liberty
files of LVT, RVT and SLVT cells with the SRAM's view last, bars the flops
without a scan twin, keeps every register under its source name and polarity,
and times the level against its functional constraints
(``constraints/<level>_func.sdc``). Each partition is built alone. The top is
built with ``rxq_slice`` and ``rxq_alloc`` as black boxes. ``PREFETCH_DEPTH``
is 6. The netlists are in ``build/synth/<level>/netlist.v`` and the cell
counts in ``cells.txt`` beside them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Plan
     - Registers
     - Cell area (um2)
     - SLVT
     - Estimated slack (ps)
     - Unbuffered slack (ps)
   * - ``rxq_slice``
     - 21,465
     - 20,000
     - 4,067
     - 3,750 (1,101 of it SRAM)
     - 0.5%
     - +2
     - -119
   * - ``rxq_alloc``
     - 46,612
     - 24,000 to 48,000
     - 20,247
     - 8,378
     - 5.6%
     - -57
     - -607
   * - ``rxq`` (own logic)
     - 8,522
     - 10,000
     - 2,388
     - 1,214
     - 0.6%
     - +1
     - -56
   * - all levels
     - 140,989
     - 114,000
     -
     -
     - 2.2%
     -
     -

The estimated slack counts the wires, the clock tree and the buffers that
layout will add. The unbuffered slack times the netlist as written, with wire
loads by fan-out and no repair, so it is dominated by the nets that are left
for layout to buffer.

Worst paths
-----------

The slice's latest path after the layout estimate runs from the lane
arbiter's credit state to the lane register, from
``u_arbiter.credit_ready[5]`` to ``u_lane.lane_data[18]``. Unbuffered, the
enqueue's space update from ``enq_queue_q[0]`` to
``g_queue[3].u_occupancy.space`` misses by 119 ps.

The allocator misses by 57 ps on the port buffer's output select, from
``g_port[15].u_port.offer_stolen`` to ``core_data[1002]`` against the 630 ps
output budget. The select register drives all 64 data bits of its port, and
copies of it, each driving a group of bits, would shorten the path. A higher
synthesis effort gained only 9 ps for 2,000 more cells. Unbuffered, a
crossbar lane register (``u_crossbar.g_lane[2].u_lane.held_data[58]``) drives
60 loads in the port buffers through one small inverter, to
``g_port[7].u_port.u_stolen.head_data[58]`` (-607 ps). 256 such nets are left
for layout to buffer.

The top's latest path runs from ``u_csr.request_address[1]`` to the enable
of a steal counter's clock gate, ``u_csr.g_count[1].u_gate_count``.
Unbuffered, the steal counter increment from ``u_csr.hit_core_q`` to
``u_csr.g_count[*].count_q`` misses by 56 ps.

Size
----

All levels together hold 140,989 cells, 24% over the plan's 114,000. The
slice is 7% over its 20,000, and the allocator is near the top of its range.
``PREFETCH_DEPTH`` of 5 would remove one 64-bit descriptor register from each
queue, 512 flops in each slice, and is the setting to try next.

Equivalence
-----------

``make equiv-rxq_slice`` proved the slice's netlist equal to its RTL, with
``scan_en`` held at 0 and the scan outputs left out. ``make equiv-rxq_alloc``
proved the allocator the same way. The placed slice from the layout flow, with
its scan flops swapped in and its chains stitched, was also proved equal to
the RTL, with the tap cells left out.

Not checked
-----------

The estimates rest on the typical-only SRAM view with a 10% derate. No
layout timing was run here, and the top's paths into the partitions were not
timed, because the top was synthesized against black boxes.
