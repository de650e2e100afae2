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
them is synchronised inside the block. ``scan_en`` is 0 in ``func`` and 1 in
``shift``.

Clock latency
~~~~~~~~~~~~~

The block builds its own ``clk`` tree from the pin to every register of the
top and of the five partitions, and holds the skew between any two of them
to 100 ps. The top's timing model gives the insertion delay from the pin as
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of pin ``clk``
(and of ``ring_clk``), indexed by the slew at the pin. Both include the 5%
on-chip variation, early on the first and late on the second.

.. list-table:: Insertion delay at a sharp edge on the pin, final layouts
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock, outline
     - slow
     - typical
     - fast
   * - ``clk``, base
     - 339 to 404 ps
     - 254 to 302 ps
     - 202 to 245 ps
   * - ``clk``, reduced
     - 324 to 389 ps
     - 238 to 283 ps
     - 188 to 224 ps
   * - ``ring_clk``, base
     - 89 to 102 ps
     - 68 to 78 ps
     - 56 to 64 ps
   * - ``ring_clk``, reduced
     - 75 to 86 ps
     - 59 to 67 ps
     - 50 to 56 ps

These figures were read from the top's timing models in release 1.2's
hand-off (``make hand-off`` after ``make signoff`` on a clean checkout of
commit f40693b), one model per corner. The two outlines place the top's
own cells again, so their trees differ: the reduced outline's ``clk``
tree reaches its earliest and its latest registers about 15 ps sooner at
SS than the base's. Take the figures from the delivered models of
the outline that you integrate.

Balance your tree by taking the block's ``clk`` pin as a sink whose
insertion delay is the mean arrival at the block's registers. The port
budgets below are set against that mean, so a neighbour's register that
talks to the block must see its clock edge at that time, and any difference
between the two comes out of the budget on that edge. The middle of the two
arcs is an estimate of the mean that is only as good as the tree is even:
inside a slice the mean lies 7.5 ps below the middle at SS. The block's own
tree therefore takes each partition's clock pin at the mean latency of its
registers, from a table that is written beside each partition's views
(``LEVEL_CORNER.clock`` in ``views/``).

Port budgets
------------

Each budget is the part of the period that the neighbour on that edge
takes, as an input or output delay at the pin, counted from the mean arrival
of the clock at the block's registers. The block meets timing in the rest of
the period, with 34 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation, driven by a ``BUFx4_ASAP7_75t_R`` at every input and with 4 fF on
every output.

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
     - the chain's clock
     - 0.4 of the period, in and out (447.6 ps in ``func``, 4 ns in
       ``shift``)
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, at most one period of its domain from the pin to the
       first synchroniser flop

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
       ``ring_out_valid`` from the fourth. An access crossing to the core
       domain is abandoned without a response.
   * - ``ring_rst_n`` rises
     - ``ring_in_ready`` rises within 4 ``ring_clk`` cycles.

Scan
----

The block has 40 scan chains, each shifting from ``scan_in[n]`` to
``scan_out[n]`` on one clock while ``scan_en`` is high. In ``shift`` both
clocks run at 10 ns. ``scan_en`` also opens every clock gate, so no enable
needs to be set up for test.

.. list-table:: Scan chains at the pins
   :header-rows: 1
   :widths: 18 18 28 36

   * - Chains
     - Clock
     - Flops in a chain
     - Level
   * - 0 to 15
     - ``clk``
     - 1,016 to 1,017
     - slices, four chains each
   * - 16 to 35
     - ``clk``
     - 1,012 to 1,013
     - allocator
   * - 36 to 38
     - ``clk``
     - 725 to 726
     - top
   * - 39
     - ``ring_clk``
     - 200
     - top

A full load therefore takes 1,017 ``clk`` cycles. Take the exact length of
each chain from the final netlists, since a new placement can move a flop
between two chains of one level.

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
     - 83
     - chip clock, reset and test distribution

The partitions' chain pins sit on the south edge under their partitions, the
top's ``clk`` chains at its west end and the ``ring_clk`` chain short of the
east strip. ``clk``, ``rst_n`` and ``scan_en`` sit under the allocator's own
pins, in the channel between slices 1 and 2.

Pin files
~~~~~~~~~

Each outline has one pin file, ``rxq_pins.csv``, written from the routed
layout and checked against the outline's LEF abstract, pin by pin, for name,
direction, layer and shape. Its first line gives the outline and the die box
in um. Every pin shape is one row, ordered by edge and then along it (west
to east, or south to north).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``pin``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the shape, from the die's lower left corner
   * - ``width_um``
     - extent along the edge, or across a supply strap
   * - ``length_um``
     - extent into the die, or along a supply strap
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``, or ``area`` for a supply
       strap on M9 over the die

The top's pins stay where release 1.0 placed them. The pin files of that
release are kept in the repository as ``flow/rxq/pins_base.csv`` and
``flow/rxq/pins_reduced.csv``, and the top's layout flow places its pins
from them. Each carries one more comment line above the die line, naming
the commit that it was generated from.

``make pin-files`` writes both files and compares each with the released
file of its outline. Any difference fails, and each one is listed: a pin
that is missing or added, a change of direction, layer, ``x_um``, ``y_um``,
``width_um``, ``length_um`` or ``edge`` in any of its shapes, or a change of
the die. Coordinates are compared exactly, as decimal numbers, so a shape
that moved by half a database unit (0.0005 um) fails as well. To compare a
pin file yourself, run:

.. code-block:: console

   $ python3 scripts/pin_compare.py --released flow/rxq/pins_base.csv build/hand-off/base/rxq_pins.csv

The comparison ends with a ``PASS`` line that counts the pins and shapes
when the files match. ``make pin-files`` then compares the two outlines. It
fails when a north, south or west pin or a supply strap differs between the
outlines in any column, when a north or south pin reaches into the strip,
and when the east pins are not in the same order from south to north.

Outlines
--------

Two top-level outlines are delivered, because the host DMA block, which
wraps around the block's northeast corner, takes a strip along the east edge
once its floorplan is approved. Both are built from the same RTL and the
same partition databases, and each has a sign-off run of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - base
     - reduced
   * - die
     - 357.696 x 255.960 um
     - 339.552 x 255.960 um
   * - die area
     - 91,555.9 um2
     - 86,911.7 um2
   * - east edge
     - x = 357.696 um
     - x = 339.552 um
   * - core of the top
     - 1.080 to 338.472 um in x, 1.080 to 255.420 um in y
     - the same

The reduced die keeps the origin and height. Its width is 95% of the base
width, rounded down to the 0.432 um placement grid, so the strip that it
gives up is 18.144 um wide, from x = 339.552 um. The top's core ends 1.08 um
short of the strip in both outlines, so the strip holds no partition, no
cell of the top and no north or south pin. The following stay as they are:

- both partition databases and their places,
- the north, south and west pins, at the same coordinates and on the same
  layers,
- the power mesh, its supply pins and its feed points,
- the top's logic, its scan chains included, as checked against the base
  outline's final layout,
- every target, the idle-power limit included.

The east pins move west with the edge by 18.144 um and keep their order and
heights. The top's own cells, its clock tree and its buffers are placed
again, so the top's netlist, GDS, abstract, timing models and parasitics
differ between the outlines, and in the pin files only the east rows differ.
The partitions' views are the same files in both.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no
layer is left for chip wiring over it. The supply pins are the M9 straps of
the mesh, upright and 1.6 um wide, one for each rail every 40 um. VSS straps
are centred at x = 5.08 um and every 40 um from there, VDD straps 20 um east
of them, and all run over the whole height of the top's core. Below them,
M8 straps run east to west every 8 um for each rail, and M7 straps every
5.4 um join the partitions' M6 straps.

Feed each rail from bumps on a 40 um array over the straps: VSS at x = 5.08
+ 40i um and y = 40j um, VDD at x = 25.08 + 40i um and y = 20 + 40j um,
wherever the bump's centre lies over the mesh. That gives 54 VSS and 48 VDD
bumps, the same in both outlines, since the mesh ends with the core short of
the strip. The block's static IR-drop budget is 2% of the supply at the top
and 1% in each partition, 3% in all, measured from a 16 um bump pad on M9.
The drop in the chip above M9 is not included. Check that the chip's bump
map gives the block these sites in both outlines.

Views and corners
-----------------

Timing views are given at three corners, the slow one for setup and the
fast one for hold. Each timing model was written in a session with only its
own corner loaded, so the fast model keeps the fast clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Corner
     - Libraries
     - Conditions
   * - ``slow``
     - SS
     - 0.63 V, 100 C
   * - ``typical``
     - TT
     - 0.70 V, 25 C
   * - ``fast``
     - FF
     - 0.77 V, 0 C

The timing models are written from the layout constraints, in which
``scan_en`` is left free, so they carry the functional arcs and the scan
arcs at the ``func`` periods. They time the final layout with its extracted
parasitics and its built tree, and carry no port driver, so that no driver
is counted into their arcs twice.

Hand-off
--------

``make hand-off`` builds every view below from a clean checkout into
``build/hand-off``. It runs each level's sign-off first unless a whole run
of the present layout is there, because every netlist and SPEF that it
hands off is the one that sign-off judged. It compares the pin files as
``make pin-files`` does (see Pin files) and stops when either differs from
its release. ``manifest.txt`` in that folder gives each level's sign-off
verdict and a checksum of every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``base/``, ``reduced/``
     - the top in each outline
   * - ``rxq.gds``
     - the top, with both partitions merged in. The SRAM has no layout in
       the PDK, so its cell is left empty
   * - ``rxq.odb``, ``rxq.def``
     - the top's final routed layout, the one that its sign-off run judged,
       as the router's database and as DEF
   * - ``rxq.lef``
     - the top's abstract
   * - ``rxq_slow.lib``, ``rxq_typical.lib``, ``rxq_fast.lib``
     - the top's timing models, the partitions' included
   * - ``rxq.v``
     - the top's final netlist, with its scan chains stitched
   * - ``rxq_slow.spef``, ``rxq_typical.spef``, ``rxq_fast.spef``
     - the top's extracted parasitics, without the partitions'
   * - ``rxq_func.sdc``, ``rxq_shift.sdc``
     - the top's constraints for each mode, standing alone
   * - ``rxq_pins.csv``
     - the pin file
   * - ``rxq_spares.csv``
     - the top's spare cells in that outline (see Changes after the base
       layers are fixed)
   * - ``rxq_slice/``, ``rxq_alloc/``
     - each partition's abstract, timing models, final netlist, parasitics,
       constraints and spare cells, named as the top's, and its final
       routed layout as DEF (``rxq_slice.def``, ``rxq_alloc.def``), held to
       the checksum that its sign-off run judged

To time the block flat, link the top's netlist with ``rxq_slice.v`` and
``rxq_alloc.v``, and read each partition's SPEF into each of its instances
(``u_slice0`` to ``u_slice3``, ``u_alloc``).

Estimates
~~~~~~~~~

The SRAM ``fakeregfile_128x64`` inside each slice has a timing view only at
the typical corner, so its paths at the slow and fast corners are timed
from that view with a 10% derate. Every figure that rests on it is an
estimate: the slices' slack on paths into and out of the SRAMs at those
corners, the block's power, and the IR drop, which counts each SRAM as
2 mW.

Changes after the base layers are fixed
---------------------------------------

Every level carries spare cells, so that a fault found after the base
layers are fixed, or a late change of function, can be made in metal
alone. In this kit the cells own everything up to and including M1 (their
pins are on M1) and the routing starts on M2, so a metal-only change may
alter V1 and the signal wiring of M2 to M6 in a partition, or of M2 to M7
in the top. The cells, the taps and the fill must stay where they are, and
so must the power grid's rails and straps (M1, M2, M5 and M6 in a
partition; M5 to M9 in the top) and the partitions' pins.

The spares stand in islands of 14 cells each: one ``SDFHx1_ASAP7_75t_R``
scan flop, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one
``OAI22x1``, one ``XOR2x1``, one ``XNOR2x1``, two ``INVx1``, one
``BUFx4``, all RVT, the LVT clock gate ``ICGx1_ASAP7_75t_L`` and one
``TIELOx1_ASAP7_75t_R`` that holds every input of the island low.

.. list-table:: Spare islands of release 1.2
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Islands
     - Largest distance from a register to a spare of each kind
   * - ``rxq_slice`` (each of four)
     - 35
     - 20 um
   * - ``rxq_alloc``
     - 138
     - 20 um
   * - ``rxq``, both outlines
     - 30
     - 40 um

A spare is named ``spare_NNN_KIND_K``, where NNN numbers its island from
the south-west of its level, KIND is ``register``, ``compare``,
``enable`` or ``buffer`` and K counts the island's cells of that kind;
the island's tie cell is ``spare_NNN_tie`` and its net
``spare_NNN_tie_net``. Each hand-off folder lists its level's spares in
``LEVEL_spares.csv`` (instance, cell, lower-left x and y in um, DEF
orientation, island, tie cell). To use a spare, disconnect the inputs
that you need from the tie net and connect them and the output to the
logic; an input that you leave on the tie net stays low. The spares are
dont-touch in the router's database, so its repair leaves them alone. The
reduced outline holds the base outline's spares in the same places.

Judge a change with a sign-off configuration of its own that includes the
level's configuration and freezes the base layers against the release 1.2
layout of that level:

::

    [frozen]
    start = "hand-off/rxq_slice/rxq_slice.def"
    keep = ["base_layers", "ports", "pins", "outline"]
    layers = ["M1", "M5", "M6"]
    reason = "metal-only change on the spare cells of release 1.2"

``base_layers`` fails when any cell, spare or not, has moved, changed or
gone, and ``layers`` lists the metal that must stay as it is. Check the
start's checksum against runs/release.rst, Release 1.2, first. The check
refuses a start that is the final layout itself. It was run once with such
a configuration on the release 1.2 slice against a start in which one spare
NAND2 stood one site to the east: ``base_layers`` failed on that cell alone
and the other six items passed. No real metal-only change has been judged
with it.

