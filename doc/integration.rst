Dykhtau-RXQ integration notes
=============================

The NIC carries two instances of Dykhtau-RXQ, one for each 400G port, and
each serves 32 host cores. Both instances use the same layout. They differ
only in the ``ring_node_id`` strap, which gives each its number on the
register ring. These notes tell you what the block needs at its edges and
what you receive in the hand-off. The signals, their protocol and the
registers are specified in the Dykhtau-RXQ interface.

Instances and straps
--------------------

Tie ``ring_node_id[5:0]`` of each instance to its own constant, the number
that the ring's software uses for that node. The strap is read in every
cycle and must not change while the block runs. Each instance is one node of
the ring. Connect ``ring_in_*`` to the upstream node and ``ring_out_*`` to the
downstream node. A flit for another node passes through with one
``ring_clk`` cycle of delay.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 1.119 ns (893.7 MHz)
     - 10 ns
     - south edge, centre
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - east edge

The two clocks are asynchronous to each other, and every crossing between
them is synchronised inside the block. The block builds its own ``clk`` tree
from the pin, and its Liberty timing model gives the insertion delay that you
balance your tree against. ``scan_en`` is 0 in ``func`` and 1 in ``shift``.

Port budgets
------------

Each budget is the part of the period that the neighbour on that edge
takes, as an input or output delay at the pin. The block meets timing in the
rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Ports
     - Clock
     - Budget
   * - ``rx_valid``, ``rx_data``
     - ``clk``
     - input delay 450 ps
   * - ``rx_ready``
     - ``clk``
     - output delay 450 ps
   * - ``core_valid``, ``core_data``
     - ``clk``
     - output delay 560 ps
   * - ``core_ready``, ``core_pop``, ``core_steal``
     - ``clk``
     - input delay 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns in and out
   * - ``scan_in``, ``scan_out``
     - both
     - constrained in ``shift`` only

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted at any time, without regard to either clock.
The block synchronises each in its own domain, and all its logic resets
synchronously, so ``clk`` must run through the whole of ``rst_n`` and
``ring_clk`` through both resets. The minimum lengths are 64 ``clk`` cycles
for ``rst_n`` and 8 ``ring_clk`` cycles for ``ring_rst_n``, as the
Dykhtau-RXQ interface gives them in its section Resets. The core minimum
includes the time that the ring node needs to withdraw a register access, so
it holds only with ``ring_clk`` running.

Either reset may be applied alone, and both together in any order. A core
reset alone leaves the ring running, and register accesses to the core
domain are then answered with status 1. A ring reset alone leaves the
traffic running. At power-on, assert both with the clocks running and
release each after its minimum length.

.. list-table:: Reset sequence at the ports
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What the ports do
   * - ``rst_n`` falls
     - ``rx_ready`` is low from the second ``clk`` edge, and no descriptor
       is accepted from then on. Every ``core_valid`` is low from the fifth
       edge, and a descriptor offered before then may still be taken.
   * - ``rst_n`` rises
     - ``rx_ready`` rises within 6 ``clk`` cycles. Pops and steal requests
       count from the first cycle in which ``rx_ready`` is high, and those
       made before it are ignored.
   * - ``ring_rst_n`` falls
     - ``ring_in_ready`` is low from the second ``ring_clk`` edge and
       ``ring_out_valid`` falls. An access crossing to the core domain is
       abandoned without a response.
   * - ``ring_rst_n`` rises
     - ``ring_in_ready`` rises within 4 ``ring_clk`` cycles.

Scan
----

The block has 24 scan chains, each shifting from ``scan_in[n]`` to
``scan_out[n]`` on one clock while ``scan_en`` is high. Chains 0 to 22 shift
on ``clk`` and chain 23 on ``ring_clk``, and the interface gives the chain of
each level in its section Scan chains. In ``shift`` both clocks run at 10 ns.
``scan_en`` also opens every clock gate, so no enable needs to be set up for
test.

Hold ``rst_n`` and ``ring_rst_n`` high for the whole test. The flops of the
reset synchronisers are outside the chains, and their outputs follow the
pins only after three edges. The stitched chains are in the final netlist of
each level.

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Pins
     - Read by
   * - north
     - ``core_valid``, ``core_data``, ``core_ready``, ``core_pop``,
       ``core_steal``, in core order, on M3 and M5
     - 2,176
     - host DMA block
   * - west
     - ``rx_valid``, ``rx_data``, ``rx_ready``
     - 66
     - RPC reassembly block
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``ring_node_id``
     - 124
     - ring wiring to the neighbouring nodes, and in the reduced outline
       the host DMA block, whose strip lies along that edge
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``, with ``clk`` and ``rst_n`` at
       the centre
     - 51
     - chip clock, reset and test distribution

Each edge has its own pin file, with the layer and coordinates of every pin.
The north, south and west files are the same in both outlines.

Outlines
--------

Two top-level outlines are delivered, because the host DMA block, which
wraps around the block's northeast corner, takes a strip along the east edge
once its floorplan is approved. The reduced outline is the base die made 5%
narrower, with the same origin. In it the following stay as they are:

- both partition databases and their places,
- the north, south and west pins, none of which lies in the strip,
- the order of the east pins,
- the power mesh,
- every target, the idle-power limit included.

The east pins move west with the edge, and the top's own logic is placed
again. Only the east pin file and the top-level views change between the
outlines.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no
layer is left for chip wiring over it. Its static IR-drop budget is 2% of the
supply at the top and 1% in each partition, measured from M9. The block
assumes that the chip feeds each rail at M9 bump sites on a 40 um array, and
the drop in the chip above M9 is not included. Check that the chip's bump map
gives the block these sites in both outlines.

Hand-off
--------

The top-level make builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - the top in each outline, with both partitions merged in
   * - LEF
     - the abstract of the top in each outline, and the abstracts of
       ``rxq_slice`` and ``rxq_alloc``
   * - Liberty
     - timing models of the top and of both partitions at SS 0.63 V 100 C
       and at FF 0.77 V 0 C
   * - netlist
     - the final Verilog of each level, with the scan chains stitched
   * - SPEF
     - the extracted parasitics of each level at each corner
   * - SDC
     - the constraints of each level for ``func`` and ``shift``
   * - pin files
     - one for each edge and outline

The SRAM ``fakeregfile_128x64`` has a timing view only at the typical
corner, so its paths at SS and FF are timed with a 10% derate, and every
figure that rests on it is an estimate.
