Dykhtau-RXQ design specification
================================

Dykhtau-RXQ is the receive-queue dispatcher of one 400G port of the SmartNIC.
It takes RPC descriptors from the reassembly block at one per cycle, keeps a
queue for each of 32 host cores, and hands a descriptor to a core when the
core pops it. A core with nothing to do steals from the longest queue of
another core. The block is built in ASAP7 and runs on ``clk`` at 1.119 ns
(893.7 MHz), with a register ring on ``ring_clk`` at 10 ns, asynchronous to
``clk``. Everything that you can see at the ports and in the registers is
given in the Dykhtau-RXQ interface, which is the contract that the RTL and the
testbench are written from. This page gives the design behind that contract,
the sizes and margins that follow from it, and the floorplan.

Data flow
---------

A descriptor enters on the west edge. The steering unit in the top looks up
the home core of its connection and appends it, along the south channel, to
the home queue in one of four queue slices. When the home core pops, or when
a thief is granted a steal, the descriptor leaves its slice on the slice's
lane, crosses the allocator's crossbar and waits in the core's port buffer
until the core takes it on the north edge. Pops and steal requests come in on
the north edge and travel the other way. The ring node on the east edge
reads and writes the indirection table and the counters.

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Instances
     - Contents
   * - ``rxq``
     - top
     - steering unit, indirection table, ring node, steal counters,
       reset synchronisers, clock trunk and branch gates
   * - ``rxq_slice``
     - ``u_slice0`` to ``u_slice3``
     - eight queues with their SRAMs and prefetch flops, head logic, lane
       arbiter, steal buffer, home credits
   * - ``rxq_alloc``
     - ``u_alloc``
     - pop counters, steal ranking and grants, crossbar, 32 port buffers

Each partition is hardened once and placed as a block. They take no
parameter override, and the four slices are identical. A slice does not know
its position, since the allocator knows which lane a descriptor came in on.
The parameter that moves the size most is ``PREFETCH_DEPTH`` in
``rxq_pkg``, the number of entries of each queue held in flops. It is 6, may
be set between 5 and 8 after the first synthesis, and does not change
throughput.

Units and pipelines
-------------------

A cycle *n* is the interval after rising edge *n* of ``clk``. Every partition
output is driven from a flop. The grant is the one partition input that feeds
logic before a flop, because it is resolved in the slice in the cycle in
which it arrives.

Steering
~~~~~~~~

The steering unit has three stages. Edge 1 registers an accepted descriptor.
Edge 2 writes it, with the indirection-table entry read by the index that
folds the connection to 7 bits, into a three-entry hold FIFO. The table is
read once per descriptor and the FIFO keeps the result, so a table write
never reaches a descriptor that was accepted before it. The head of the FIFO
launches when the registered space bit of its queue is high, and edge 3
registers the enqueue: ``enq_valid`` for slice *c* / 8 only, ``enq_queue`` =
*c* mod 8 and ``enq_data``. These run east along the south channel to every
slice.

``enq_wake[s]`` is a register loaded at every edge with the OR, over the
descriptor in stage 1 and every entry of the FIFO, of "this descriptor is
for slice *s*". A descriptor that launches in cycle *n* - 1 was in stage 1 or
in the FIFO in cycle *n* - 2, so ``enq_wake[s]`` is high in cycle *n* - 1
before every ``enq_valid[s]`` in cycle *n*, and stays high in every cycle in
which a descriptor for slice *s* waits. That holds however long the head
waits for space and whatever the entries behind it address: a head for
slice 0 that waits while the next entry is for slice 1 keeps both wakes high.

A descriptor whose queue shows no space waits at the head of the FIFO, the
entries behind it wait too, and ``rx_ready`` falls. ``rx_ready`` is a
register, loaded high only while the entries left after the edge and a
descriptor accepted in that cycle leave one entry free, so the descriptor
accepted while the registered ready is still high always finds one.

Queue slice
~~~~~~~~~~~

Slice *s* holds the queues of cores 8\ *s* to 8\ *s* + 7 as local queues 0 to
7. Each queue has 64 words of SRAM, one half of a ``fakeregfile_128x64``
(local queues 2\ *m* and 2\ *m* + 1 share macro *m*), and keeps its oldest
``PREFETCH_DEPTH`` entries in flops. An enqueue goes straight into the flops
when the SRAM part is empty and the flops have room, and to the SRAM tail
otherwise. A refill reads the SRAM head and lands in the flops one cycle
later. The two queues of a macro share its read port and take turns when both
want a refill. A refill never reads a word that is written in the same cycle,
because the macro's result is undefined in that case.

Each queue keeps two run registers. The first counts the entries from entry
0 on that carry the connection of entry 0, up to 4, and the second does the
same from entry 1. A grant then needs only a select and an add. Each queue also
counts its pending pops (0 to 15).

The lane carries one descriptor per cycle from the slice lane flop, with its
core number and a stolen flag. Each cycle the lane arbiter picks one local
queue that has a pending pop, an entry and a home credit for its core, round
robin from the queue after the last one served. A stolen entry needs no
credit. When both the steal buffer and a pop can go, the lane alternates
between them. The lane never holds.

Queue head in one cycle
~~~~~~~~~~~~~~~~~~~~~~~

The head logic of a queue resolves a pop, a steal grant and an enqueue in
one cycle, with the head pointer and the occupancy. The state at the start of
the cycle decides. A pop that the lane arbiter picked takes entry 0. A grant
takes the next *k* entries after any pop, where *k* is the run from entry 0,
or from entry 1 when a pop is taken in the same cycle. An enqueue is appended
behind the existing entries and can be taken from the next cycle. The head
pointer and the occupancy move by *e* - *p* - *k* in the same cycle, where *e*
and *p* are 0 or 1.

.. list-table:: Head rules
   :header-rows: 1
   :widths: 34 30 16 20

   * - Requests in one cycle
     - Taken
     - Occupancy
     - Leaves the slice
   * - pop
     - entry 0
     - -1
     - entry 0 on the lane
   * - grant
     - entries 0 to *k* - 1
     - -\ *k*
     - in queue order, the first on the lane if it is free
   * - pop and grant
     - entry 0, then entries 1 to *k*
     - -1 - *k*
     - the popped entry first, then the stolen ones
   * - enqueue into an empty queue, with a pop pending
     - nothing in this cycle
     - +1
     - the new entry answers the pop from the next cycle
   * - grant on a queue that holds nothing for it
     - nothing (miss)
     - unchanged, +1 with an enqueue
     - nothing, the thief is ranked again
   * - pop, grant and enqueue
     - entry 0, entries 1 to *k*, append
     - -\ *k*
     - the popped entry first, then the stolen ones

With ``PREFETCH_DEPTH`` of at least 5, a pop and a full steal take entries 0
to 4, which all sit in flops. The slice answers every grant in the next cycle
with ``result_hit`` and ``result_count``.

Steal allocator
~~~~~~~~~~~~~~~

Edge 1 registers ``core_pop`` and ``core_steal`` in flops under the north
pins. The allocator counts the outstanding pops of each core, from the pulse
to the transfer of a home descriptor at the port, and drops a pop that would
make a 16th. The limit is applied ahead of the input flop: ``pop[c]`` is
itself the input flop, loaded with ``core_pop[c]`` only when the pop is
admitted, and ``pop_drop[c]`` is its twin, loaded when it is not. Admission
reads the registered count and, for a pop beside a home transfer, the
transfer term of port *c*, so ``core_pop[c]`` and ``core_ready[c]`` pass a few
gates before edge 1, inside their 500 ps input budget. ``pop[c]`` goes on to
its slice and to the top's branch gates, and ``pop_drop[c]`` to the top,
straight from these flops, so every partition output still leaves a flop.

Ranking takes three stages. Stage 1 registers the occupancies that the slices
report and picks one waiting thief, round robin by core number. A thief is a
core whose ``core_steal`` is high, whose stolen buffer is empty and which has
no steal in flight. Stage 2 runs a tournament over the non-empty queues and
keeps the three best of each slice with their indices. Stage 3 is the grant
flop. It drops the thief's own queue, claimed queues and slices that cannot
take a grant, and grants the highest queue left, the lower number winning a
tie. At most one grant leaves per cycle, and none while every eligible peer
queue is empty.

A queue is claimed from its grant until its new occupancy reaches stage 1,
which covers the three grants that follow it. A slice cannot take a grant
while its ``steal_room`` is low or while a grant to it has no result yet. A
slice that can take a grant therefore holds at most one claimed queue, and
with the thief's own queue at most two candidates of a slice are passed
over, so three per slice are enough. ``grant_wake`` is raised from stage 2
for each slice that holds a candidate, because a wake too many costs one
cycle of clock and a missing one loses the grant. A thief whose grant missed
is ranked again. A hit is reported to the top on ``steal_hit_valid``,
``steal_hit_core`` and ``steal_hit_count`` for the steal counters. The
ranking is clocked only while a thief waits and some slice is busy.

The crossbar takes each lane across the full width of the allocator to the
port buffers. Lane *s* writes the home buffer of the eight cores of slice *s*
and the stolen buffer of any core. ``core_ready[c]`` acts on the port buffer
in its own cycle.

``core_ready`` arrives late, 500 ps into the cycle at the top's pins, and its
paths must also take the 55 ps hold margin of the port budgets at the fast
corner. Each port buffer therefore works out its next state twice from its
registers and the lane writes, once for a stall and once for a transfer, and
``core_ready`` only selects between the two in front of the registers and the
head registers' gate enables. The head register loads the oldest body entry,
or the write when the body is empty, so its data needs no ready at all. The
pop counters and the steal tracking are built the same way. A pop counter
adds a home transfer one cycle late, from ``home_credit``, and the limit
subtracts that credit until then. Every path from ``core_ready`` is then a
few gates long, so the hold delay that the margin asks for fits in its setup
slack.

Ring node
~~~~~~~~~

The ring node sits in the east column of the top on ``ring_clk``. It serves a
read or write whose node field equals ``ring_node_id`` and passes every other
flit on one cycle later. A request for the table, the counters or
``pop_error`` crosses to the core domain by a four-phase handshake. The ring
side raises the request with address and data held. The core side
synchronises it, makes the access, and raises the acknowledge with the read
data held. The ring side takes the data and lowers the request, and the core
side then lowers the acknowledge. The register map and the responses are in
the Dykhtau-RXQ interface, section Ring node.

Latencies
~~~~~~~~~

The two latency bounds are 7 cycles for a pop and 10 for a steal, with no
older request competing for the same lane or grant slot. The tables count
the edges that a request passes. The request is high in cycle 0.

.. list-table:: Pop with work queued and the port ready
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Flop
     - Work in the cycle before the edge
   * - 1
     - allocator input flop
     - ``core_pop[c]`` from the pin
   * - 2
     - slice pop flop (ahead of the slice's root gate)
     - pop counted, crosses to the slice
   * - 3
     - slice lane flop
     - lane arbiter and head logic take entry 0
   * - 4
     - allocator lane flop
     - lane crosses the joint
   * - 5
     - home buffer of port *c*
     - crossbar, ``core_valid[c]`` high in cycle 5

A pop takes 5 cycles, or 6 when the lane alternates with the steal buffer.

.. list-table:: Steal from the request to the first descriptor
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Flop
     - Work in the cycle before the edge
   * - 1
     - allocator input flop
     - ``core_steal[c]`` from the pin
   * - 2
     - ranking stage 1
     - thief pick, occupancies registered
   * - 3
     - ranking stage 2
     - tournament, ``grant_wake`` high in cycle 3
   * - 4
     - grant flop
     - final pick, ``grant_valid`` high in cycle 4
   * - 5
     - slice lane flop
     - head logic resolves the grant
   * - 6
     - allocator lane flop
     - lane crosses the joint
   * - 7
     - stolen buffer of port *c*
     - crossbar, ``core_valid[c]`` high in cycle 7

A steal takes 7 cycles. One cycle of each bound is kept for a pipeline stage
on the crossbar, should placement need one. That stage would make the pop 6
or 7 and the steal 8, and would lengthen the home-credit loop (see Home
buffer depth).

Credits and port buffers
------------------------

Each core port has a home buffer of ``HOME_DEPTH`` = 5 entries and a stolen
buffer of ``STOLEN_DEPTH`` = 4 entries, each a FIFO of 64-bit descriptors
behind its own clock gate. When both hold a descriptor the port offers them
alternately. ``core_data`` allows only a two-input selection after its
registers, so each buffer presents its oldest entry in a register of its
own.

Home descriptors move on credits. The slice holds 5 home credits for each of
its eight cores and spends one when a home descriptor enters its lane flop.
When the descriptor leaves the port, the allocator sets ``home_credit[c]``
from a flop for one cycle, and the slice captures it in a flop ahead of its
root gate and adds the credit back. A stalled port therefore keeps at most five of its
own descriptors in flight and never holds the lane, so the other cores of
its slice go on at full rate.

Stolen descriptors need no credit. A thief is granted only when its stolen
buffer is empty and no steal of its own is in flight, and a steal takes at
most four descriptors, so they always find room at the port. The slice's
steal buffer therefore drains whatever the thief's port does, and one stalled
thief never stops other thieves from stealing from that slice.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` enters at the south pin and ``ring_clk`` on the east edge. In mode
``func`` they run at 1.119 ns and 10 ns. In mode ``shift`` both run at 10 ns
with ``scan_en`` high.

The ``clk`` tree of the top is a trunk with gated branches. The trunk runs
from the pin to the allocator's clock pin, the steering unit, the core reset
synchroniser and the branch gates of ``u_clock_root`` (``rxq_clock_root``).
There are five branch gates, each an ``rxq_clock_gate``: one for each slice,
which drives nothing but that slice's clock pin, and one for the top's
register banks, which clocks ``u_csr`` (the steal counters, ``pop_error``,
the request and response registers and the core side of the ring handshake).
The allocator's branch has no gate, for the reason given in Clock gating and
the idle condition.

The tree builder balances the top's flops, those of ``u_csr`` behind the
bank gate included, against the clock pins of the five partitions, allowing
for each partition's insertion delay from its timing model. Skew between any
two ``clk`` registers, across all levels, is held to 100 ps, and to 30 ps
between registers of the allocator and of a slice that talk to each other.
One insertion delay per partition balances the tree only roughly, so the
flow then sets the allocator's branch against the top's registers and each
slice's branch against the allocator's. The registers that talk across the
joint are not the middle of a slice's tree, which is 36 ps wide at SS, and
the layout's timer reads the partitions' clock pins with errors of its own,
so the aims are derived from flat timing of a built top (``make
clock-aim``, scripts/clock_aim.py) and kept by outline in
``flow/rxq/clock_aim.mk``:

* a slice's aim moves from where the balance put the slice by the middle of
  the window of its register pairs across the joint, which centres the
  pairs;
* where the skew across the hierarchy exceeds 75 ps, the allocator's aim
  moves so that the mean of its registers meets the mean of the top's
  own; under that the allocator stays where the tree builder puts it,
  since each delay buffer at its pin moves it 15 to 25 ps and the slices
  must then follow in steps as coarse.

New partitions or a new top floorplan need the derivation again: build the
top, run ``make clock-aim`` for each outline and build the top again from
its clock tree. The figures of each derivation are in
runs/skew_closure.rst.

1. ``clock_balance.tcl``, after the tree, timed on a global route, puts
   delay buffers at the allocator's clock pin and then at each slice's,
   where the pin lands nearer its aim with one. A buffer gives 10 to 30 ps,
   so the last
   picoseconds come from sizing each slice's branch gate and the buffer
   that drives the allocator's pin alone, in LVT, together: for each size
   of the allocator's driver the gates are sized nearest their aims, and
   the driver size that leaves the worst partition nearest is kept. A
   slice with a delay buffer then has the buffer and the branch gate that
   drives it sized together, which lands it within a few picoseconds
   where the buffer's sizes alone left up to 8 ps.
2. ``clock_route.tcl`` times the routed wires, adds one more buffer where a
   slice still falls more than 20 ps short, and sizes the gates and the
   allocator's driver again on the extracted wires, since the routed wires
   put the slices up to 7 ps from the global route's figure. The changed
   cells are legalised and their nets routed again.
   Where a slice has a delay buffer at its pin, that buffer is sized in
   place of the gate, in LVT. Before this sizing every buffer and clock
   gate reached from the ``clk`` and ``ring_clk`` pins that placement
   repair left in RVT or SLVT is swapped to its LVT twin, which keeps the
   footprint and the wires, so that both trees are LVT as this plan sets.
3. ``clock_final.tcl`` reports each slice against its aim on the routed
   wires and changes nothing. An earlier step here swapped the threshold
   voltage of the slices' delay buffers and put SLVT cells in the tree,
   which the plan sets in LVT.

All three steps aim at the slow corner. Nothing is tuned at FF, where the
gate and the delay buffers of a slice's branch and the trunk buffers of the
allocator's do not scale alike, so the skew at FF is what the balance at
SS leaves. ``make clock-skew`` measures both bounds at SS and at FF on the
routed layouts and writes every register pair across the joint, and
sign-off's hold check at FF and ``make flat-timing`` at FF judge the paths
between the allocator and the slices that this skew reaches.

The layout's timer reads the partitions' clock pins with errors against
flat timing: the views' mean latency against the real registers', the
flow's extraction of the top against sign-off's, and the allocator's view
loading its clock wire differently from its real clock net. They differ
between the outlines, since the allocator's driver stands at its pin on
the reduced one, and move by a few picoseconds with each size of a branch
cell, which is why the aims are derived and not set. Release 1.0 aimed
every slice 8 ps ahead of the allocator on the base outline and 3 ps behind
on the reduced, from one layout each.

No step of the flow moves the bank branch. Its registers are the top's own
and are balanced by the tree builder with the top's other registers, the
steering unit's among them, and with the allocator's clock pin. On the
first-floorplan layout, without the gate, ``u_csr``'s registers saw their
edge 509 to 524 ps after the pin and the steering unit's wake flops 518 ps.
The bank's paths are top paths: to the steering unit (the table write, and
the table read into the response registers), from the allocator's report
flops (``steal_hit_*``, ``pop_drop``) and across the crossing. Sign-off times
them at SS and FF with the allocator's timing model, ``make flat-timing``
times them through the allocator at both corners, and their skew counts in
the 100 ps across the levels of ``make clock-skew``. The 30 ps bound does not
apply, because ``u_csr`` exchanges no signal with a slice.

Between the domains only the handshake's request and acknowledge and the
core's reset state pass, each through ``rxq_sync``. The data that they
qualify is held stable while it is read. The request is synchronised twice
in the core domain, for the reason given in Register banks, and both
synchronisers are bounded with the other paths between the two clocks.

Branch gate enables
~~~~~~~~~~~~~~~~~~~

The flow places no part of ``u_clock_root`` by hand. In placement each slice
gate lands in the south channel just below the slice's clock pin, ahead of
any delay buffers, and the bank gate in the east column, where the tree
enters it. The placer is free to put each gate's OR and flops anywhere
between the gate and the sources of its terms, within the budgets below. A gate at the ``clk`` pin would stop a few more trunk
buffers, but it sees its edge 28 ps after the pin, which would leave about
70 ps for the 250 um from the joint.

An enable must reach its gate by the gate's edge plus the period, less
34 ps of uncertainty and about 50 ps of the cell's setup. A slice gate sees
its edge about 240 ps after the pin (237 to 243 ps at the delay buffers'
inputs on the first-floorplan layout at SS), so its enable is due at about
1,275 ps, and with about 150 ps for the OR each term is due at the OR's
input by about 1,125 ps. The bank gate sees its edge no earlier, and its OR
of 38 inputs takes about 170 ps, so its terms are due by about 1,105 ps.
The table gives what each term leaves for its wires and for the place of
the OR. The figures are estimates from the first-floorplan layout at SS,
which has no gates, with each launch time read at the term's source pin.

.. list-table:: Enable terms at SS
   :header-rows: 1
   :widths: 30 36 14 20

   * - Term
     - Launched by
     - Leaves, ps
     - Left, ps
   * - ``pop[c]``, ``home_credit[c]`` (slice gate)
     - allocator flops, at its south pins
     - 823 to 857
     - 268 to 302
   * - ``grant_wake[s]`` (slice gate)
     - ranking stage 2, at the allocator's south pins
     - 790 to 810
     - 315 to 335
   * - ``busy[s]`` (slice gate)
     - slice flop, at its north pin
     - 805 to 814
     - 311 to 320
   * - ``enq_wake[s]`` (slice gate)
     - steering flop in the south channel
     - 576 to 608
     - 517 to 549
   * - ``arrival_delayed``, ``arrival_delayed_twice``, ``reset_seen_n``
       (slice gate)
     - flops of ``u_clock_root``
     - about 580
     - about 545
   * - core reset (slice gate)
     - delay flop of ``u_core_reset_sync``, through the reset net
     - 657 to 899
     - 226 to 468
   * - ``pop_drop``, ``steal_hit_valid`` (bank gate)
     - allocator flops, at the east end of its south edge
     - 828 to 849
     - 256 to 277
   * - ``crossing_ack`` (bank gate)
     - ``u_csr.ack_q`` in the east column
     - 607
     - 498
   * - ``request_seen``, ``hit_seen`` (bank gate)
     - flops of ``u_clock_root``
     - about 580
     - about 525
   * - core reset (bank gate)
     - as for the slice gates
     - up to 899
     - 206

Hold at the enables is not at risk at FF. Every term leaves a flop at a leaf
of the tree, which sees its edge later than a gate near the top of its
branch, and the cell's hold requirement at the enable is negative. These
budgets are a requirement on the layout and need no constraint of their own:
the timer takes a clock-gating check at each gate's enable from the cell's
Liberty, the gated clocks are ``clk`` itself, and sign-off's slack check
judges the checks at every corner, setup at SS and hold at FF, in mode
``func``, where ``scan_en`` is held at 0. A placement that breaks a budget
fails there.

Resets
~~~~~~

Both resets are asynchronous at the pins, active low, and synchronised in
their own domains by ``rxq_reset_sync``: two synchroniser flops, then one
delay flop. The second synchroniser flop gates the ready outputs of its
domain (``rx_ready`` or ``ring_in_ready``), and the delay flop resets the top's
logic one edge later. Each partition registers the top's reset once more on
its own clock, which for a slice comes through its branch gate. So a ready
never comes from a flop that may be metastable, and no port accepts a
transfer while the logic behind it is in reset. All logic uses synchronous
reset, because no ASAP7 scan flop has an asynchronous one.

The synchronised reset is ORed into every branch, root and leaf clock-gate
enable after the enable's own flop, so that a reset opens every gate on the
edge after it arrives and reaches every flop. The branch gates also stay open
for the first cycle after the reset ends, from a copy of the reset one edge
late (``reset_seen_n``), so that each slice's reset register sees the release
and the handshake in ``u_csr`` can leave its reset state. Because a branch
gate opens on the edge after the reset arrives, as the partitions' own gates
do, the reset reaches every flop in as many cycles as before, and the
minimum lengths below are unchanged.

A core reset alone clears the steering pipeline, every queue's pointers,
occupancy, runs and pending pops, every steal buffer and lane, the ranking,
claims and pop counters, and every port buffer. It restores 5 home credits
for each core, reloads the table with entry *i* = *i* mod 32, and clears the
steal counters and ``pop_error``. The SRAM contents are left as they are and
are never read before they are written again. The ring node is not reset.
While the core domain is in reset it answers every core-register request
with status 1 and withdraws a request that is crossing. After the core reset
ends, the core side of the crossing takes no request until it has seen the
request low.

A ring reset alone clears the ring node and abandons a crossing. The core
domain goes on with its traffic, and a write that has already taken effect
stays. After its reset the ring side raises no new request until it has seen
the acknowledge low.

The minimum lengths are given in the Dykhtau-RXQ interface, section Resets.
They follow from the sums below, in which every term is taken at its longest. One
``ring_clk`` cycle is 8.94 ``clk`` cycles.

.. list-table:: Minimum length of ``rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` cycles
   * - pin to the first synchroniser edge
     - 1
   * - synchroniser
     - 2
   * - delay flop, the top's logic enters reset
     - 1
   * - partition reset register
     - 1
   * - clock-gate enable
     - 1
   * - longest pipeline, request to port buffer
     - 7
   * - ring node sees the core reset, three ``ring_clk`` cycles
     - 26.8
   * - ring node withdraws its request, one ``ring_clk`` cycle
     - 8.9
   * - core side sees the request low, alignment and synchroniser
     - 3
   * - sum
     - 51.7

The minimum is 64 ``clk`` cycles with ``ring_clk`` running, which leaves 12
cycles of margin. The sum is conservative, since the partitions clear while
the ring node reacts. The longest pipeline is counted so that the reset is
still applied when the last request accepted before it would have reached
the port buffer. If ``ring_clk`` is stopped, the core side's wait for the
request to fall keeps it from acting on a stale request.

.. list-table:: Minimum length of ``ring_rst_n``
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``ring_clk`` cycles
   * - pin to the first synchroniser edge
     - 1
   * - synchroniser
     - 2
   * - delay flop, the ring node enters reset
     - 1
   * - clock-gate enable of the crossing registers
     - 1
   * - ring node pipeline, input and output flit registers
     - 2
   * - sum
     - 7

The minimum is 8 ``ring_clk`` cycles. The core side needs no part of it,
because the ring side waits for the acknowledge to fall after its reset.

When ``rst_n`` rises, ``ready_allow`` follows after the pin alignment and the
synchroniser, the top's logic one edge later, the partitions one edge after
that, and ``rx_ready`` is set by the next edge, which gives the 6 cycles of
the interface.

Clock gating and the idle condition
-----------------------------------

Clocks are gated at three depths. A branch gate at the top stops a whole
slice or the top's register banks, a root gate at each partition's clock
port stops the rest of that partition, and leaf gates cover each queue, each
port buffer, the ranking pipeline, the steering stages, the table and each
register bank. Every gate is an ``rxq_clock_gate``, ``scan_en`` drives its
test enable, and it passes the edge after a cycle in which its enable is
high. A branch gate leaves out an edge only when no flop behind it would
change on that edge, with one exception: the request synchroniser of the
registers sits behind the bank gate and sees a ring access only after the
gate has opened. So the branch gates change no cycle of the traffic through
the slices and the allocator, and the core side of a register access runs
two edges later (see Register banks).

.. list-table:: Gates with their enables
   :header-rows: 1
   :widths: 24 22 54

   * - Gate
     - Drives
     - Enable, high in a cycle when any of these holds
   * - ``u_clock_root.g_slice[s].u_slice_gate``
     - clock pin of slice *s*
     - an arrival for slice *s* in this cycle or in one of the two cycles
       before (``arrival_delayed``, ``arrival_delayed_twice``),
       ``busy[s]``, the core reset in this cycle or the one before
   * - ``u_clock_root.u_bank_gate``
     - ``u_csr``
     - ``request_seen`` (``crossing_req`` through ``rxq_sync``),
       ``crossing_ack``, ``steal_hit_valid`` in this cycle or the one before
       (``hit_seen``), any bit of ``pop_drop``, the core reset in this cycle
       or the one before
   * - ``u_slice``\ *s*\ ``.u_wake.u_root_gate``
     - the rest of the slice
     - a pop, credit, enqueue wake or grant wake captured on the last edge,
       work held one edge late, the slice's reset
   * - ``u_alloc.u_root_gate``
     - the allocator behind its input flops
     - pops, lanes and ``busy`` of the slices, work held one edge late, the
       allocator's reset

An arrival for slice *s* is ``enq_wake[s]``, ``grant_wake[s]`` or any bit of
``pop`` or ``home_credit`` for cores 8\ *s* to 8\ *s* + 7. All are partition
or steering outputs from flops, so every enable is an OR of flops. The core
reset counts while ``core_rst_n`` is low and in the first cycle after it
rises.

Slice branches
~~~~~~~~~~~~~~

A slice's flops that used to see every edge are its reset register and the
flops that capture pops, credits, the enqueue wake and the grant wake, with
the flop that holds its work one edge late. Behind the branch gate they see
an edge only when the gate passes it. The branch enable, the slice's root
enable and ``busy`` are given below, with *x*\ (*n*) the value of *x* in
cycle *n*. A register keeps its value over an edge that does not reach it.
``reset_seen_n``, ``arrival_delayed`` and ``arrival_delayed_twice`` are the
top's flops on the trunk. ``reset_n``, the captures and ``work_held`` are
slice flops behind the branch gate, and ``busy`` is behind the slice's root
gate as well.

::

   arrival[s](n)  = enq_wake[s](n) | grant_wake[s](n)
                  | (pop[8s+7:8s](n) != 0) | (home_credit[8s+7:8s](n) != 0)
   reset_open(n)  = ~core_rst_n(n) | ~core_rst_n(n-1)
   branch[s](n)   = arrival[s](n) | arrival[s](n-1) | arrival[s](n-2)
                  | busy[s](n) | reset_open(n)

   event(n)       = (pop_capture(n) != 0) | (credit_capture(n) != 0)
                  | enq_wake_capture(n) | grant_wake_capture(n)
   work(n)        = lane_valid(n) | result_valid(n) | enq_valid_q(n)
                  | steal_ready(n) | request_any(n) | (refill_active(n) != 0)
   work_held(n)   = work(n-1) | event(n-1)
   root(n)        = event(n) | work_held(n) | ~reset_n(n)
   busy(n)        = lane_valid(n-1) | result_valid(n-1) | enq_valid_q(n-1)
                  | steal_ready(n-1) | pending_any(n-1) | (holds(n-1) != 0)

Edge *n* + 1 reaches slice *s* when ``branch[s](n)`` or ``scan_en`` is high,
and its logic behind the root gate when ``root(n)`` is high as well. The
captures follow the branch's inputs by one edge, so ``event(n)`` =
``arrival[s](n-1)`` and ``reset_n(n)`` = ``core_rst_n(n-1)``. This is safe
for these reasons:

- An arrival opens the branch in its own cycle, so the slice captures it on
  the next edge, and the first delayed copy keeps the branch open for the
  edge after, on which the capture flop takes the zero that follows. While
  the branch is closed every capture flop therefore holds zero and sees
  zero.
- A pop request (``request_any``) needs a pending pop or a pop captured on
  the last edge, and a refill needs entries, so ``work(n)`` implies
  ``busy(n+1)`` or ``arrival[s](n-1)``. Every term of ``root(n)`` is then a
  term of ``branch[s](n)``: ``event(n)`` through ``arrival[s](n-1)``,
  ``event(n-1)`` through ``arrival[s](n-2)``, ``work(n-1)`` through
  ``busy(n)`` or ``arrival[s](n-2)``, and ``~reset_n(n)`` through
  ``reset_open(n)``. When the branch is closed, the slice's root gate is
  closed as well.
- ``busy(n+1)`` registers cycle *n* whenever ``work(n)`` is high, because
  the root gate is open in every cycle with work, and after the work ends
  ``work_held`` opens it for one more edge, which registers ``busy`` from
  the quiet state. So ``busy`` is never stale when the root gate closes.
- The argument uses the two port rules that the slice's own root gate
  needs: ``enq_valid`` only in a cycle after ``enq_wake``, and
  ``grant_valid`` only in a cycle after ``grant_wake``. Without them a cycle
  could hold work that no event or earlier work opened the root gate for.

A slice rebuilt later must keep ``busy`` covering its root gate's work term
one cycle late, or the branch gate loses edges. A slice whose queues hold
descriptors keeps its branch running, because ``busy`` is the only view of
its state at the top, and its own root gate still stops the rest.

Register banks
~~~~~~~~~~~~~~

``u_csr`` sits behind the bank gate as a whole, its request synchroniser
included, because the steering unit and the ring node stay on their clocks.
Its handshake is the one it had on a free-running clock: it acts only on its
own copy of the request, waits in ``WAIT_LOW`` after a core reset, and moves
from ``IDLE`` to ``ACCESS`` to ``DONE`` on fixed edges. A second copy,
``request_seen`` from ``u_clock_root.u_request_sync`` on the trunk, only
opens the gate, because the registers' own copy cannot see a request while
the gate is shut. The table counts edges from the first edge at which a
first synchroniser stage samples the request high: the one in
``u_clock_root`` when the gate was shut, the one in ``u_csr`` otherwise.

.. list-table:: Ring access through the bank gate
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Gate shut before the access
     - Free-running clock, or gate held open by other work
   * - 1
     - first stage of ``request_seen``
     - first stage in ``u_csr``
   * - 2
     - ``request_seen`` high, enable high in cycle 2
     - ``req_synced`` high, request registers loaded at the next edge
   * - 3
     - first stage in ``u_csr``
     - state ``ACCESS``, the access made in cycle 3
   * - 4
     - ``req_synced`` high
     - ``crossing_ack`` high
   * - 5
     - state ``ACCESS``, the access made in cycle 5
     -
   * - 6
     - ``crossing_ack`` high
     -

So the core side runs two edges later when the gate was shut, and the
acknowledge rises at most four edges after ``request_seen`` (edges 3 to 6).
For those four edges the enable needs ``request_seen`` high in cycles 2 to
5, which the request gives if it is sampled high at edges 1 to 4. Counting
one edge lost to a metastable first sample, the request must stay high for
5 ``clk`` cycles (5.6 ns) at the core side. It stays high for at least one
``ring_clk`` cycle, 10 ns or 8.9 ``clk`` cycles, because ``crossing_req_q``
is a ``ring_clk`` register with synchronous reset, and every way of lowering
it (the acknowledge seen, the core reset seen, or a ring reset) takes effect
at a ``ring_clk`` edge after the one that raised it. That leaves 3.9 cycles
of margin, and the acknowledge (edge 6, at most 6.7 ns after the request
rises) is always up before a ring reset can withdraw the request. From then
``crossing_ack`` holds the gate open until ``u_csr`` has seen the request low
and lowered the acknowledge, so the gate cannot close in the middle of an
access, and the enable needs no term for ``u_csr``'s state.

The two synchronisers reconverge only in the gate's enable, and they
differ by at most one edge at each change of the request, or two at its
rise while the gate is shut. Neither loses or repeats an access. At the rise
``u_csr`` cannot act before its own copy shows the request, and the gate is
open from ``request_seen`` until the acknowledge. At the fall the
acknowledge holds the gate until ``u_csr``'s copy has seen the request low,
and a copy in ``u_clock_root`` that lags lets one more edge reach an idle
``u_csr``.

A ring response does not move. With both crossing paths at their 1,119 ps
bound and one sample lost to metastability, the acknowledge reaches the
ring node's synchroniser at most about 9.1 ns after the ``ring_clk`` edge
that raised the request, or 6.9 ns when the gate was open. Both are inside
the 10 ns ring cycle, so the ring node's next edge takes the acknowledge in
either case and the response leaves in the same ``ring_clk`` cycle.

Table writes, counter writes and clears of ``pop_error`` are made only
during an access. A steal hit opens the edge that registers it, and its
delayed copy the edge that adds it to its counter. A dropped pop opens the
edge that sets its ``pop_error`` bit. ``hit_core_q`` and ``hit_count_q``
may keep an old value while the gate is closed, which no logic reads
without ``hit_valid_q``.

The allocator
~~~~~~~~~~~~~

The allocator's branch stays free-running. Its input flops take
``core_pop`` and ``core_steal`` straight from the north pins in the cycle
in which a request arrives, and the pop's latency of 5 cycles starts there,
so nothing at the top knows of a pop or a change of a steal request a cycle
ahead. A gate would need the 64 pins in its enable in the same cycle, with
no lead, or a register stage at the top that would add a cycle to every pop
and steal. The allocator's own root gate stops everything behind its input
flops.

Wakes
~~~~~

.. list-table:: Wakes and their lead
   :header-rows: 1
   :widths: 22 30 48

   * - Work
     - Wake
     - Lead through the gates
   * - pop into slice *s*
     - ``pop[c]`` from the allocator's input flop
     - opens the branch in the pop's cycle, so the edge that captures it
       passes; the captured pop opens the slice's root gate one cycle
       before the head logic takes it
   * - home credit into slice *s*
     - ``home_credit[c]``
     - as a pop, one cycle before the lane arbiter counts it
   * - enqueue into slice *s*
     - ``enq_wake[s]``, registered from steering stage 1 and the hold FIFO
     - high in every cycle after a descriptor for slice *s* enters stage 1
       until the cycle of its ``enq_valid``, so it opens the branch at
       least one cycle ahead; its captured copy opens the root gate for the
       edge that takes ``enq_valid``
   * - grant into slice *s*
     - ``grant_wake[s]``, from ranking stage 2
     - opens the branch one cycle before ``grant_valid`` and the root gate
       in the grant's own cycle
   * - work held in slice *s* (lane, result, enqueue, steal buffer, pops,
       entries)
     - ``busy[s]``
     - high from the edge after the work appears until the slice is quiet,
       with the two delayed arrivals covering the first two cycles
   * - ring access to the registers
     - ``request_seen``
     - high from cycle 2 of the access, so the gate passes edges 3 to 6
       (table Ring access through the bank gate), after which
       ``crossing_ack`` holds it
   * - steal hit into a counter
     - ``steal_hit_valid``, then ``hit_seen``
     - one cycle before ``hit_valid_q`` is set, and one cycle before the
       counter's own gate passes
   * - dropped pop into ``pop_error``
     - ``pop_drop``
     - in the cycle in which the error gate's enable is high
   * - core reset
     - ``core_rst_n`` low, then ``reset_seen_n``
     - every edge of the reset and the first edge after it
   * - pop or steal request into the allocator
     - none, free-running input flops
     - one cycle before the counters and the ranking

Idle condition
~~~~~~~~~~~~~~

The block is idle when no descriptor is offered, no pop arrives, every
``core_steal`` is high as idle cores hold it, and every queue and buffer is
empty. The ranking then stops, since no queue holds work.

The idle run of the testbench (``+test=idle``), whose activity the idle
power is read from, makes that condition as follows. Both resets are
applied at their minimum lengths and released, and the run starts once
``rx_ready`` is high. From then ``rx_valid`` and every ``core_pop`` stay low,
every ``core_ready`` stays high, and no flit is offered on the ring
(``ring_in_valid`` low, ``ring_out_ready`` high), with ``ring_clk`` running at
10 ns. Every ``core_steal`` rises at one edge and stays high. The idle window
starts 200 ``clk`` cycles later and lasts 4,000 cycles, between the bench's
``idle_start_ns`` and ``idle_end_ns`` figures.

.. list-table:: Gates closed while idle
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Closed from
   * - slice *s* branch
     - the third cycle after its last arrival, once ``busy[s]`` is low;
       ``busy[s]`` is low once the slice's queues and steal buffer are
       empty, no pop is pending, and two edges have passed since its last
       lane descriptor or grant result
   * - bank branch
     - the second cycle after the last ``steal_hit_valid``, the cycle after
       the last ``pop_drop``, and the first cycle in which
       ``crossing_ack`` and ``request_seen`` are both low
   * - every root and leaf gate behind a closed branch
     - its enable is low in the same cycle (for a slice's root gate, by the
       argument in Slice branches)

The last arrival of a slice after its last delivery is the home credit of
that delivery, which is high in cycle *e* when the transfer at the core
port is made on edge *e*. So a slice's branch is closed from cycle *e* + 3
after its last home transfer.

While idle, only these toggle: the ``clk`` pin's buffer and the trunk to the
five branch gates, the allocator's clock pin and the steering unit; the
steering unit's input, control and enqueue-wake flops and its five leaf
gates, the table's included; the core reset synchroniser and the flops of
``u_clock_root``; inside the allocator its reset register, its root gate's
enable flop and the input flops of ``core_pop`` and ``core_steal``; and on
``ring_clk`` the ring node's ungated flops and synchronisers. The four
slices and ``u_csr`` see no edge. Leaf gating alone would not do, because
the clock trees are much of the idle power.

The figures for the gates are estimates. On the first-floorplan layouts,
which have no branch gates, each slice kept 65 uW of dynamic power while
idle at SS and the branch of ``u_csr`` 205 uW (154 uW of it in its tree).
Taking these off, and adding an estimated 15 uW for the new gates and
flops, gives about 2.46 mW idle at SS against 15.33 mW at full load, or
16.0%, and 5.4% at TT. The gates alone therefore do not meet the limit at
SS. Leakage is 1.90 mW there, 12.4% of full load, and the same in both runs,
so removing *x* of it brings the ratio to (2.46 - *x*) / (15.33 - *x*): the
limit needs *x* of at least 0.19 mW, and the 8% leakage budget 0.73 mW. The
threshold-voltage swap ECO, which moves cells with setup slack at SS to a
higher-threshold twin of the same footprint after routing, is what brings
SS under 15%. The measured figures of this revision come from
``make idle-power-run`` on the final layouts and replace these estimates
once those layouts are built.

Scan
----

Scan is full and multiplexed. There are 40 chains, and none crosses a level
or mixes clock domains. The partitions declare ``scan_en``, ``scan_in`` and
``scan_out`` in RTL, four bits wide in a slice (``SLICE_CHAINS``) and 20 in
the allocator (``ALLOC_CHAINS``), with the outputs tied low. The chains are
inserted after the floorplan and stitched by location after the first global
placement: each clock domain of a level is cut into vertical stripes of equal
flop count, one for each chain, and a chain runs north and back south through
its stripe, so that both its ends lie at the south edge. Flops inside
``rxq_sync`` and ``rxq_reset_sync`` are kept out of every chain, which
includes both synchronisers of the ring's request (``u_csr.u_req_sync`` and
``u_clock_root.u_request_sync``).

``scan_en`` drives the test enable of every clock gate, the five branch
gates included, so while it is high every gate passes every edge and the
chains behind the gates shift like the others. The flops of
``u_clock_root`` are ordinary ``clk`` flops of the top and sit in chains 36
to 38, and ``u_csr``'s flops, behind the bank gate, are ``clk`` flops of the
top as well, since a gated clock belongs to the clock that it gates. The
constraints of mode ``func`` hold ``scan_en`` at 0 by case analysis, so the
gates are timed on their enables, and those of mode ``shift`` hold it at 1.
Hold on the hops of a chain between a gated branch and the trunk is timed in
mode ``shift`` at FF by sign-off's slack check.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 44 14 26

   * - Chains
     - Level
     - Clock
     - Flops in a chain
   * - 0 to 15
     - slice *s* holds 4\ *s* to 4\ *s* + 3
     - ``clk``
     - 1,016 to 1,017
   * - 16 to 35
     - allocator, its chains 0 to 19
     - ``clk``
     - 1,012 to 1,013
   * - 36 to 38
     - top
     - ``clk``
     - 725 to 726
   * - 39
     - top
     - ``ring_clk``
     - 200

The longest chain sets the shift time, and it may hold at most 1.2 times the
mean of all chains. The allocator holds more than half of the block's 38,891
scan flops (20,247, of which the port buffers alone take 18,432), so it has
20 chains, which makes each as long as a slice chain. With four chains it had
5,061 to 5,062 flops in each, 3.1 times the mean of the 24 chains of that
plan, and it was given its 20 after the RTL freeze. The longest chains are
now the slices' at 1,017 flops, 1.05 times the mean of 972.3 and under the
limit of 1,166.7. The allocator's counts were taken from its placement in the
outline at RTL freeze, and the others from the first-floorplan layouts.

Floorplan
---------

The first estimate of the plan was a die of about 286 x 204 um with a
232 x 26 um allocator strip. The port buffers do not fit such a strip (see
Port-buffer flops below), so the partitions were sized from the first
synthesis instead, with every flop counted as its scan twin and taps and
SRAMs included, at 54% for a slice and 50% for the allocator. The die and
its pins were frozen with the RTL. In release 1.1 the partitions are sized
again from release 1.0's routed layouts (see Partition outlines below), and
the top keeps its die and every pin. All sizes and places in x are multiples
of 0.432 um, which the site and the M3 and M5 track pitches divide, and
heights are whole rows.

.. list-table:: Regions as placed in release 1.1
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Place
     - Size
   * - die
     - origin at 0, 0
     - 357.696 x 255.96 um (1.40:1), the outline at RTL freeze
   * - allocator
     - north strip under the core pins, from x = 25.488 um, 3.24 um below
       the north edge, as in release 1.0
     - 289.872 x 80.46 um, 50% utilization after routing
   * - slices 0 to 3
     - one row from x = 39.744 um and y = 18.09 um, west to east, centred
       under the allocator, 6.21 um joint to the allocator, 11.664 um
       channels between slices
     - each 56.592 x 147.96 um, 54% utilization of cells, taps and SRAMs
       after routing
   * - SRAMs
     - in each slice, a column of four on its west edge, pins facing east
     - 8.36 x 33.6 um each
   * - west column
     - top logic next to the ``rx_`` pins, west of slice 0
     - 38.7 um wide
   * - east column
     - top logic next to the ``ring_`` pins, west of the east strip, east
       of slice 3: the ring node, the steal counters and, as the placer
       puts it, most of the steering unit (641 of its 1,035 cells on the
       base outline, the indirection table among them, against 114
       west of slice 0)
     - 37.4 um wide
   * - channels between slices
     - rows of about 9.6 um between the slices' row halos, for the buffers
       of the allocator's scan, reset and clock nets
     - 11.664 um wide
   * - south channel
     - enqueue bus from the steering unit to every slice, scan ports
     - 18.09 um high
   * - north gap
     - between the allocator and the core pins: the allocator's 1.08 um
       row halo, six rows for the top's port buffers and 0.54 um to the
       edge
     - 3.24 um high
   * - east strip
     - the last 5% of the die width, from x = 339.552 um (95% of the width
       snapped down to the 0.432 um grid)
     - 18.144 um wide, no partition, no cell of the top, no north or south
       pin

The macro pins lie on the west long edge of the LEF, so each macro is placed
in orientation MY to turn them east toward the queue logic. The column lies
flush with the slice's west edge and the macros are stacked with equal gaps
of 3.12 um, which their halos (2.16 um between two macros) nearly fill, so
that few short rows are left beside them, since such rows get no well taps.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 14 62 24

   * - Edge
     - Ports
     - Pins
   * - north
     - ``core_valid``, ``core_data``, ``core_ready``, ``core_pop``,
       ``core_steal``
     - 2,176
   * - west
     - ``rx_valid``, ``rx_data``, ``rx_ready``
     - 66
   * - east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``ring_node_id``
     - 124
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``, with ``clk`` and ``rst_n`` at
       the centre
     - 83

The 68 pins of core *c* form one group of 8.996 um on the north edge, the
groups in core order from x = 26.6 to 314.3 um, spread over the allocator's
width less 1 um at each end. Cores 8\ *s* to 8\ *s* + 7 stand over slice
*s* but for the outer ones: since the slices narrowed in release 1.1, core 0
lies west of slice 0 and core 31 east of slice 3, and the longest run inside
the allocator, from core 31's pins to slice 3's ``pop`` pins, is about 36 um
across (32 um in release 1.0). Every top port has a buffer of its own, and the
core ports' buffers stand in the north gap between the pins and the
allocator's. The allocator's core pins lie on its north edge
under the top's, on M3 and M5. Each slice's north pins face the matching
allocator pins across the joint and are placed by one script. Slice pins on
the north edge are the lane, occupancy, grant, grant wake, grant result,
pops, steal room, busy and credit returns (160 in all), and on the south edge
the enqueue, wake, space, scan, reset and ``clk``. The allocator's reports to
the top (``pop_drop``, ``steal_hit_*``) leave at the east end of its south
edge, toward the ring column, with their registers placed at the pins, and
its ``clk``, reset and scan pins sit above the channel between slices 1 and
2, where the trunk rises from the south pin. Partitions route on M1 to M6 and
the top on M1 to M7.

Reduced outline
~~~~~~~~~~~~~~~

After the base revision signs off, the host DMA block takes the east strip,
and the reduced outline is the same die with the same origin and height,
339.552 um wide for 357.696 um (95%, snapped down to the 0.432 um grid).
The partition databases are reused unchanged and keep their places, as do
the north, south and west pins and the power mesh. The east pins move west
with the edge and keep their order, and the top's own logic is placed again.
Nothing but the top's routing lies in the strip, and the top's core, and
with it the mesh and the bumps, ends 1.08 um short of it in both outlines, so
the reduced outline needs no change to any partition.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The partitions were first sized from the first synthesis, and the routed
layouts came out denser, because scan, the clock trees, the port buffers
and hold repair added area. The outline at RTL freeze was derived from the
routed layouts of that time (slice run slice-13, allocator run alloc-16 with
its hold ECO) at the targets: slices of 62.64 x 147.96 um and an allocator
of 289.872 x 88.29 um in the die of 357.696 x 255.96 um, with slices from
x = 31.536 um and y = 10.26 um and 9.072 um channels. Release 1.0 was built
in it. After the freeze an RTL change needs a reason from a report, a
review or a failing test.

Partition outlines of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 kept the outline at RTL freeze, and its routed partitions came
out at 49.0% (slice) and 45.6% (allocator), because the layouts that had
sized them carried hold buffers that sign-off does not need. Release 1.1
derives the partitions' outlines again from release 1.0's final layouts with
``make outline`` (scripts/outline.py), which takes the area of every cell,
SRAMs and taps included, and fails when the geometry does not hold the
outline that it derives. Each core is sized at its target and rounded to the
site or the row toward the smaller core, since the floorplan check allows
1 point below the target and 4 above. The slice keeps the height of its
SRAM column and narrows, and the allocator keeps the width that the top's
core pins above it fix and grows shorter.

.. include:: outline_table.rst

The top keeps its die, its core and every pin of both outlines: the top's
pins are placed from release 1.0's pin files, and ``make hand-off`` fails if
a pin's name, direction, layer, place, width or edge differs from them. The
allocator keeps its x, its width and its north edge, so its core pins stay
under the top's. The space that the smaller partitions free is spent where
release 1.0 ran short:

* The south channel grows from 10.26 to 18.09 um by the 7.83 um that the
  allocator gives up. It carries the enqueue bus from the steering unit to
  every slice and the scan ports, and release 1.0's fullest gcells lay in
  it, where it meets the slices' south pins (92% of what detailed routing
  can fill). In release 1.1 the fullest gcells still lie at those pins
  (93% on the base outline), which the narrower slice packs closer, so the
  taller channel does not lower that peak.
* The channels between slices grow from 9.072 to 11.664 um, so their rows
  hold more of the buffers on the allocator's scan, reset and clock nets.
* The slices are centred under the allocator, so the middle channel, where
  the clock trunk rises from the ``clk`` pin to the allocator's, stays at
  x = 170.4 um. The columns in the west and in the
  east each widen by 8.2 um.

Power grid and IR drop
----------------------

The static IR-drop limit of 3% of each rail is shared out between the levels,
because their drops add. The top takes 2% (12.6 mV at 0.63 V) from the feed
points to the partitions' pins and its own cells, and each partition 1% (6.3 mV) from its pins
to its cells. The top's mesh is on M8 and M9 and is joined through M7 to the
partitions' M6 straps, which are their supply pins. Each rail is assumed to be
fed at M9 bump sites on a 40 um array, about 36 sites per rail over the die.

M9 is thin, so a bump fed at one point would put most of the top's drop in
the metal right next to it. Each bump is therefore taken as its 16 um pad,
fed at ten points 1.6 um apart on the M9 strap under it. The M8 straps of
each rail run every 8 um, staggered so that one passes under every bump, and
the M7 straps that join them to the partitions stand 5.4 um apart. The top's
own signal routing uses about 1% of M7.

Each SRAM is taken as 2 mW, so the four macros of a slice draw 8 mW
(12.7 mA), which is more than its cells are expected to draw. Each slice
grid is therefore densest over its macro column.

Threshold voltages
------------------

LVT is used for the clock tree and the timing-critical flops. RVT goes
wherever slack allows, which includes the table, the counters and the port
buffer entries. SLVT is used only where slack needs it and is held to at most
28% of the cells at each level and overall. In the slow library an SLVT gate
leaks about six times its LVT twin and about 45 times its RVT twin (NAND2x1
at SS 100 C is 46, 7.2 and 1.0 nW), so the leakage budget below, rather than
the 28% ceiling, limits SLVT in practice.

Idle power
----------

Standard-cell power in the idle condition must be at most 15% of that on the
sustained workload, at SS 100 C and at TT. Leakage is the same in both runs
and is held to 8% of full-load power at SS 100 C, which leaves 7% for the
clock trunk, the enables and the input flops. Leakage is estimated from the
first synthesis with the workload's activity. A scan flop at SS 100 C leaks
about 25 nW in LVT and 3.7 nW in RVT, so the flops that make up most of the
block must be RVT.

Spare cells
-----------

Every level carries spare cells, so that a fault found once the base layers
are fixed, or a late change of function, can be made in metal alone. The
spares stand in islands, each island holds the same mix, and each level's
flow builds them as a scripted stage (flow/common/spare_cells.tcl, run after
the first global placement once the scan chains are stitched) from the
level's spare plan (flow/LEVEL/spare_plan.tcl), which names its regions by
query: a grid over the core, the registers of its control logic and the pins
beside which global routing is fullest.

.. list-table:: Island mix (flow/common/spare_mix.csv)
   :header-rows: 1
   :widths: 14 26 8 36 16

   * - Kind
     - Cells
     - Count
     - Reason
     - Leakage at SS / TT
   * - register
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register or counter bit: the scan flop that the design uses, RVT
       like most of its flops
     - 1.86 / 0.14 nW
   * - compare
     - ``NAND2x1``, ``NOR2x1`` (two each), ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``XNOR2x1``, ``INVx1`` (two), all RVT
     - 10
     - a compare or select: NAND, NOR, AOI and OAI make any small function
       or a two-way select, XOR and XNOR an equality bit, and with the flop,
       the XOR and a NAND and an inverter (an AND) a counter bit
     - 0.35 to 1.66 nW each, 8.7 nW in all / 0.7 nW
   * - enable
     - ``ICGx1_ASAP7_75t_L``
     - 1
     - an enable for a new or split register bank: the clock gate that the
       RTL instantiates, LVT, as the design's gates are
     - 15.3 / 1.55 nW
   * - buffer
     - ``BUFx4_ASAP7_75t_R``
     - 1
     - a longer wire, such as a patch that reaches a farther island or a
       pin, the size that the port buffers use
     - 1.65 / 0.12 nW
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the island's cells low
     - 0.00 / 0.00 nW

The figures are the mean of the state-dependent leakage in the slow (SS,
0.63 V, 100 C) and typical libraries. An island leaks 27.4 nW at SS, most of
it in the LVT clock gate, and takes 1.85 um2 (6.86 um of cells in two rows).
The whole block's 308 islands (below) leak about 8.4 uW at SS, against 93 mW
of the top's sign-off power, so they change no power figure of the plan.

Each input of a spare, the flop's and the clock gate's clock pins included,
is tied to the tie cell of its own island, on a net of the island's own
(``spare_NNN_tie_net``), and every output is left open. The spares are named
``spare_NNN_KIND_K`` and ``spare_NNN_tie``, where NNN numbers the island
from the south-west. Every spare and every tie net is set dont-touch, so no
repair, resizing or buffer removal touches them. The flops are held that way
too: a dont-touch flop stops the tree builder only where it is a sink, and a
spare flop is none, since its clock pin hangs on the tie net, not on a clock
net; the level's trees keep the same sinks as without spares. No spare is in
a scan chain, because the chains are stitched before the spares exist and
the spares' scan inputs are tied.

The amount is 1.5% to 3% of each level's standard-cell area, taps, fill,
SRAMs and the spares themselves left out. The islands stand on a grid over
each level's core, each grid point moved to the nearest place within half a
pitch where an island fits, and more stand at the middles of the control
logic's register clusters. An island overlaps no keep-out, the regions where
global routing is fullest in the release 1.1 layouts:

.. list-table:: Spare plan of each level
   :header-rows: 1
   :widths: 12 13 27 24 12 12

   * - Level
     - Grid pitch
     - More islands at
     - Keep-out
     - Islands
     - Reach
   * - ``rxq_slice``
     - 14.0 x 16.4 um
     - the queue heads' control registers (4 clusters), the occupancy
       counters (2), the grant arbiter (1), the wake logic (1)
     - 5 um round the SRAMs' pins
     - 35 in each slice
     - 20 um
   * - ``rxq_alloc``
     - 14.0 x 13.5 um
     - the ranking banks, thief choice and grants (8), the pop admission
       (4), the steal results (2)
     - the middle of the crossbar above the ``clk`` pin, 12 um either side
       of it and 34 um up
     - 138
     - 20 um
   * - ``rxq``
     - 62.0 x 52.0 um
     - the steering unit (4), the ring node with its reset (3), the steal
       counters (2)
     - 6 um round slice 0's south pins, the joint under the allocator, the
       north gap of the core ports' buffers
     - 30, the same on both outlines
     - 40 um

An island holds 14 cells, so the amounts come out as below on the final
layouts of release 1.2 (``make check-spares``). The top's share is the
largest, because its own logic is small against the area that its islands
must cover.

.. list-table:: Amount of spare cells by level
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - Level
     - Spare cells
     - Spare area
     - Standard-cell area without spares
     - Share (1.5% to 3%)
   * - ``rxq_slice``
     - 490
     - 64.8 um2
     - 3,372.9 um2
     - 1.92%
   * - ``rxq_alloc``
     - 1,932
     - 255.5 um2
     - 11,360.0 um2
     - 2.25%
   * - ``rxq``, base
     - 420
     - 55.5 um2
     - 2,172.7 um2
     - 2.56%

The reach is the largest distance, in x plus y, from any register of the
level to the nearest spare of each kind. A patch that takes a spare at the
reach and comes back adds about twice the reach of wire: at 32 ohm and
0.17 fF per um, 40 um add 7 fF and under 5 ps of wire delay at SS, and an
x1 gate of the slow library driving that load gives some 20 to 25 ps, within
the setup slack of most of a slice's and the allocator's paths. The top's
registers stand in narrow columns and channels, so its islands are fewer and
its reach is twice as long; a patch there takes the island's ``BUFx4`` for
the far half. The reduced outline of the top keeps the base outline's spares
cell for cell in their places (SPARE_FROM, the base's final inventory), and
none of them lies in the east strip, which holds no cell of the top on
either outline.

The spare-cell check (scripts/check_spares.py, ``make check-spares``, part of
``make signoff``) holds each final layout to this plan: the islands' count
and mix, every spare input on its own island's tie net and every output
open, no spare in the east strip, and the reach of each kind. It fails on a
layout with one island removed or with one spare input moved onto a signal
net.

Derived sizes and margins
-------------------------

Queue capacity
~~~~~~~~~~~~~~

A queue holds 64 + ``PREFETCH_DEPTH`` descriptors: the 64 SRAM words and the
prefetch flops. ``enq_space[q]`` is a flop loaded from the occupancy after
each update, so it falls at the edge of the append that makes 64. A pop and a
full steal in one cycle take entries 0 to 4, so if you change
``PREFETCH_DEPTH``, keep it at 5 or more.

Enqueues in flight
~~~~~~~~~~~~~~~~~~

The steering unit may register the space bits once at its input, because
they come from up to 200 um away along the south channel. An enqueue that
the third stage registers at edge *E* is captured by the slice at *E* + 1 and
appended at *E* + 2. With the input register the third stage first holds at
the second edge after the append that made 64, so when that append is at
edge *A*, the enqueues registered at *A* - 1, *A* and *A* + 1 are all in
flight. They take places 65 to 67. The smallest allowed capacity, 69, leaves
two places spare, and the planned 70 leaves three. Without the input
register two enqueues are in flight.

Home buffer depth
~~~~~~~~~~~~~~~~~

A home credit is out for five edges in this table, counted from the edge at
which it is spent.

.. list-table:: Home-credit loop
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - *t*
     - descriptor enters the slice lane flop, credit spent
   * - *t* + 1
     - allocator lane flop
   * - *t* + 2
     - home buffer, ``core_valid[c]`` high
   * - *t* + 3
     - transfer at the port, credit flop sets ``home_credit[c]``
   * - *t* + 4
     - slice captures the credit
   * - *t* + 5
     - the credit loads the next descriptor

With a single entry a second pop made one cycle after the first would take
9 cycles. As built, the slice uses a returned credit one edge after it
captures it, so the loop is six edges and five entries let five home
descriptors leave back to back, then one more after a one-cycle gap. Eight
pops in consecutive cycles are answered after 5, 5, 5, 5, 5, 6, 6 and 6
cycles (the stream check of ``+test=pops``, every core), inside the bound of
7. A sixth entry would close the gap. A crossbar stage lengthens the loop by
one more edge, so if you add one, raise ``HOME_DEPTH`` to 6 to stay within
the bound.

Stolen buffer depth
~~~~~~~~~~~~~~~~~~~

A steal takes at most ``MAX_STEAL`` = 4 descriptors, and a thief is granted
only with an empty stolen buffer and no steal in flight. Four entries hold
any steal however long the port stalls, and they need no credit. A slice's
steal buffer then empties within eight cycles, at one descriptor every
second cycle while pops share the lane.

Boundary budgets
~~~~~~~~~~~~~~~~

.. list-table:: Registered paths between partitions
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 1,119
   * - setup uncertainty
     - -34
   * - skew allowed between allocator and slice registers
     - -30
   * - OCV on the unshared clock paths at SS
     - -40
   * - left for the path
     - 1,015
   * - driving side of a registered path, 40%
     - 406
   * - receiving side of a registered path, 60%
     - 609
   * - grant in the allocator, 25%
     - 254
   * - grant in the slice, 75%
     - 761

The grant gets the smaller share in the allocator because it only leaves the
grant flop there, while the slice resolves it in the head logic. The clock
buffers of the fast library switch in about 0.58 of their slow-corner time
(BUFx4 and BUFx12f in LVT), so OCV on the unshared clock paths is about 23 ps
at FF. With the 30 ps of skew, which is not scaled, the ports need 53 ps, and
each block holds 55 ps of hold margin at its ports. The 8 ps of hold
uncertainty is applied on top by the constraints. Flat timing across the
levels decides in the end.

North-edge pins
~~~~~~~~~~~~~~~

Each core has 68 pins (64 data bits, valid, ready, pop and steal), which gives
32 x 68 = 2,176 pins. They stand on the allocator's north edge from x = 26.6
to 314.3 um (287.7 um, one pin every 132.3 nm on average), half on M3 and
half on M5, and the top's pins stand straight above them.

.. list-table:: North pins as placed
   :header-rows: 1
   :widths: 16 18 16 50

   * - Layer
     - Track pitch
     - Pins
     - Spacing
   * - M3
     - 36 nm
     - 1,088
     - 252 or 288 nm (7 or 8 tracks)
   * - M5
     - 48 nm
     - 1,088
     - mostly 240 or 288 nm (5 or 6 tracks); 82 pairs stand on adjacent
       tracks, where a pin is moved off a power strap onto the next track

Port-buffer flops
~~~~~~~~~~~~~~~~~

The port buffers hold 32 ports x 9 entries x 64 bits = 18,432 flops. As
SDFHx1 scan flops (0.3645 um2) they take 6,718 um2 before any selection
logic, more than the 6,032 um2 of the first-estimate allocator strip. At 50%
utilization they alone need 13,400 um2, or 58 um of height over 232 um, so
the allocator strip, and with it the die height, grows from the first
estimate when the first synthesis sets it. In LVT these flops would leak
about 0.47 mW at SS 100 C, and in RVT about 0.07 mW.
