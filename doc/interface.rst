Dykhtau-RXQ interface
=====================

Dykhtau-RXQ is the receive-queue dispatcher of one 400G port. It accepts RPC
descriptors from the reassembly block at one per cycle, steers each one to the
home core of its connection, keeps a 64-entry queue for each of 32 host cores
and delivers descriptors to the cores when they ask. A core with nothing to do
can steal from the longest queue of another core. This page gives everything
you can see at the ports and in the registers, fully enough to build a
checker from. The block is three levels: the top ``rxq`` with the steering
unit and the ring node, four queue slices ``u_slice0`` to ``u_slice3``
(module ``rxq_slice``) and the steal allocator ``u_alloc`` (module
``rxq_alloc``).

Clocks are ``clk`` (1.119 ns) and ``ring_clk`` (10 ns), asynchronous to each
other. Every signal below is sampled on the rising edge of its clock. A cycle
number *n* names the interval that follows rising edge *n*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 893.7 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rx_valid``
     - in
     - 1
     - clk
     - descriptor offered
   * - ``rx_data``
     - in
     - 64
     - clk
     - descriptor: connection [63:48], buffer handle [47:16], length [15:0]
   * - ``rx_ready``
     - out
     - 1
     - clk
     - descriptor accepted when ``rx_valid`` and ``rx_ready`` are both high
   * - ``core_valid``
     - out
     - 32
     - clk
     - bit *c*: a descriptor is offered to core *c*
   * - ``core_data``
     - out
     - 2048
     - clk
     - bits 64c+63 to 64c: the descriptor offered to core *c*
   * - ``core_ready``
     - in
     - 32
     - clk
     - bit *c*: core *c* takes the offered descriptor
   * - ``core_pop``
     - in
     - 32
     - clk
     - bit *c*: one-cycle pulse, core *c* asks for one home descriptor
   * - ``core_steal``
     - in
     - 32
     - clk
     - bit *c*: level, core *c* is idle and may be given stolen work
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - flit offered by the upstream node
   * - ``ring_in_data``
     - in
     - 56
     - ring_clk
     - upstream flit
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - upstream flit accepted when valid and ready are both high
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - flit offered to the downstream node
   * - ``ring_out_data``
     - out
     - 56
     - ring_clk
     - downstream flit
   * - ``ring_out_ready``
     - in
     - 1
     - ring_clk
     - downstream node takes the flit
   * - ``ring_node_id``
     - in
     - 6
     - static
     - this node's number on the ring (a strap)
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - clk, ring_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - clk, ring_clk
     - scan chain outputs

Every output is driven from a register, with at most a two-input selection
between registers on ``core_data``. ``scan_en`` is 0 in functional mode and
all behaviour below assumes that.

Descriptor ingress
------------------

A descriptor moves on ``rx_`` when ``rx_valid`` and ``rx_ready`` are both high
at a rising edge of ``clk``. ``rx_valid`` may rise and fall freely and
``rx_data`` is only read at a transfer. The steering unit folds the
connection to a 7-bit table index and reads the indirection table once, in
the cycle after the transfer:

``index = conn[6:0] ^ conn[13:7] ^ {5'b0, conn[15:14]}``

The table entry is the home core *c* (5 bits). The descriptor is appended to
queue *c*, which lives in slice *c* / 8 as local queue *c* mod 8. Descriptors
of one connection are appended in the order they were accepted.

``rx_ready`` is low only while the queue addressed by a descriptor held in the
steering pipeline has no space, and during a core reset (see Resets). A
full queue therefore stalls ingress for every queue until it drains. Each
queue holds 70 descriptors (64 SRAM words and 6 prefetch registers). The
space signal falls when a queue holds 64 descriptors, or when 61 of them are
in its SRAM part (grants can drain the prefetch registers faster than the
shared read port refills them), and the at most three entries already in
flight use the rest, so no accepted descriptor is ever lost and no enqueue
writes the SRAM word being read. A descriptor accepted at edge *n* is
appended at edge *n* + 4 when nothing waits ahead of it, and the steering
unit sees the space that an append at edge *m* leaves from cycle *m* + 1.

After reset, and with no queue full, ``rx_ready`` stays high and the block
accepts one descriptor in every cycle.

Delivery to a core
------------------

A descriptor moves on port *c* when ``core_valid[c]`` and ``core_ready[c]``
are both high at a rising edge. Once ``core_valid[c]`` is high it stays high,
with ``core_data`` unchanged, until the transfer. A port whose core is not
ready delays only that core; every other port and every queue keeps moving.

While ``core_valid[c]`` is low, ``core_data[c]`` shows the last home
descriptor offered at port *c*, or 0 if none has been offered since a core
reset, except in the first cycles of a core reset. The reset clears
``core_data`` on every port: from the seventh rising edge of ``clk`` after
``rst_n`` falls (the eighth if the pin changes within the setup window of the
first) every bit is 0, so after a reset port *c* shows 0 until it offers its
first descriptor.

Each port has a home buffer of 5 descriptors and a stolen buffer of 4. When
both hold a descriptor the port offers them alternately, starting with the
home buffer after reset. Beyond this alternation, the order between home and
stolen descriptors at one port is free; within each buffer the order is
arrival order.

Pops
~~~~

``core_pop[c]`` is a one-cycle request for one home descriptor, that is, one
from queue *c*. A pop held high for several cycles counts as one pop per
cycle. Every accepted pop is answered by exactly one home descriptor at port
*c*, in queue order, as soon as queue *c* holds one. A pop made while the
queue is empty waits for the next enqueue.

A pop is outstanding from the cycle of its pulse to the transfer of the home
descriptor that answers it. At most 15 pops may be outstanding for one core.
A pop that would make a 16th is dropped and sets bit *c* of the sticky
``pop_error`` register. A pop in the same cycle as a home transfer at port *c*
is counted after that transfer, so with 15 outstanding it is accepted.

With queue *c* holding work, port *c* ready and no other request using slice
*c* / 8's lane, ``core_valid[c]`` rises 5 cycles after the edge that samples
the pop (pop high in cycle 0, valid high in cycle 5). When the lane alternates
with stolen descriptors it is 6. The bound is 7.

Steals
~~~~~~

``core_steal[c]`` is a level. Core *c* is a thief while ``core_steal[c]`` is
high, no steal of its own is in flight and its stolen buffer is empty. A steal
is in flight from the cycle its grant is made until its last descriptor has
transferred at port *c*, or until the slice reports a miss.

The allocator picks one waiting thief per cycle, round robin by core number.
The round robin moves past a thief only when it is granted or has nothing it
may steal, and a thief whose work lies only in claimed or full slices is
picked again ahead of the thieves after it, so every waiting thief is granted
within 31 other grants. The allocator grants a thief the peer queue with the highest occupancy as last reported,
passing over the thief's own queue, queues already claimed by a grant in
flight, empty queues, and slices whose steal buffer is not empty or whose
last grant has not been answered yet. Ties go to
the lower queue number. No grant is made while every eligible peer queue is
empty.

A granted steal takes the head of the queue and the following entries of the
same connection that are held in the queue's prefetch registers, up to four
in all. If a pop takes the head in the same cycle, the steal takes the entries
after it. If nothing is left for it, the steal misses, and the thief is
ranked again. Stolen descriptors arrive at the thief in queue order, after any
home descriptors that left the same queue before them. Each hit adds its count
to the thief's ``steal_count`` register.

With core *c* a thief (``core_steal[c]`` high in cycle 0), a peer queue holding
work, and no other thief or grant competing, the first stolen descriptor is
offered at port *c* in cycle 7. The bound is 10.

After ``core_steal[c]`` falls, at most one steal that was already granted
still arrives, up to four descriptors.

Ordering rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - pop, grant and enqueue on one queue in one cycle
     - the pop takes entry 0, the grant entries 1 to k of the same
       connection as entry 1, and the enqueue is appended behind the
       existing entries; occupancy moves by 1 - 1 - k. The popped entry
       leaves the slice ahead of the stolen ones
   * - enqueue into an empty queue with a pop waiting
     - the descriptor is answered from the next cycle, it is never lost
   * - steal on a queue that a pop is draining
     - pops have priority on entry 0, the grant gets what follows, or misses
   * - two lanes offering to one port in one cycle
     - possible only as one home and one stolen descriptor; each goes to
       its own buffer and both are kept
   * - home and stolen descriptors at one port
     - order between them is free beyond the alternation in Delivery to a
       core; home descriptors keep queue order, stolen
       descriptors keep queue order within one steal
   * - descriptors of one connection at one port
     - arrive in acceptance order, since they all leave one queue on one lane
   * - indirection-table write during ingress
     - the entry changes in the core domain before the acknowledge returns,
       so every descriptor accepted after the write's response has left the
       node uses the new entry; one accepted while the write crosses uses
       either entry. Software that needs order across a remap drains the
       connection first
   * - 15 outstanding pops and a 16th
     - the 16th is dropped and sets ``pop_error[c]``, unless a home transfer
       happens at port *c* in the same cycle
   * - register write to ``steal_count[c]`` and a steal hit of core *c* in
       one cycle
     - the write wins and the hit is not counted
   * - write-1-to-clear of ``pop_error[c]`` and a dropped pop of core *c* in
       one cycle
     - the bit stays set
   * - core reset starting while a ring access is being answered
     - the response has status 1, or status 0 with the correct data if the
       core side had already acknowledged; a write answered with status 0
       took effect before the reset, which then reloads the registers
   * - bad address during a core reset
     - status 1, since addresses are decoded in the core domain

Ring node
---------

The ring carries 56-bit flits on valid/ready links at ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - op
     - [55:54]
     - 0 idle, 1 read, 2 write, 3 response
   * - status
     - [53:52]
     - in responses: 0 done, 1 core domain in reset, 2 bad address
   * - tag
     - [51:50]
     - copied from the request into its response
   * - node
     - [49:44]
     - in requests: the target node; in responses: the answering node
   * - address
     - [43:32]
     - register word address
   * - data
     - [31:0]
     - write data, or read data in a response

A read or write whose node field equals ``ring_node_id`` is served: it is
taken off the ring and its response is sent downstream in its place, with op
3, the request's tag, this node's number, the address, and the read data (0
for writes and errors). Every other flit, responses and idle flits included,
passes on unchanged: a flit accepted at edge *n* is offered on ``ring_out``
from cycle *n*, behind a waiting response or an earlier flit. The node serves
one request at a time. A second request for it is taken into the node's input
register and waits there, with ``ring_in_ready`` low, until the response to
the first is offered downstream. So besides a response being offered, at most
two requests for the node are held in it. Flits behind a waiting request wait
too. A waiting response goes out ahead of passing flits. Outside a ring
reset, ``ring_in_ready`` is low only while a flit waits in the node's input
register, so with ``ring_out_ready`` high and no response waiting the node
passes a flit in every cycle.

``ring_in_data`` is read only at a transfer. Once ``ring_out_valid`` is high
it stays high, with ``ring_out_data`` unchanged, until the flit is taken,
except in a ring reset. The node ignores the status field of a request and
the data field of a read.

A request to the core domain crosses by a four-phase request and acknowledge
with the data held stable. While the core domain is in reset, or when it
enters reset during the access, the response comes back with status 1 and no
register changes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 to 0x07F
     - ``table[i]``
     - RW
     - i mod 32
     - bits [4:0]: home core of table index i; other bits read 0
   * - 0x100 to 0x11F
     - ``steal_count[c]``
     - RW
     - 0
     - descriptors stolen by core c, modulo 2^32; a write sets the value
   * - 0x200
     - ``pop_error``
     - RW1C
     - 0
     - bit c: a pop of core c was dropped; writing 1 clears a bit
   * - 0x201
     - ``id``
     - RO
     - 0x52585131
     - block identifier
   * - other
     -
     -
     -
     - response status 2, no effect

A write to a read-only register has no effect and returns status 0.

Resets
------

Both resets are asynchronous, active low, and synchronised in their own
domain. Each takes effect in three steps: the ready output of its domain
falls on the second rising edge of its clock after the pin falls (the third
if the pin changes within the setup window of the first), the top's
logic enters reset on the third, and the partitions on the fourth. So no port
accepts a transfer while the logic behind it is in reset.
``ring_out_valid`` is low from the fourth ``ring_clk`` edge after
``ring_rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``ring_clk`` running
     - empties every queue, pipeline and port buffer, drops ``rx_ready`` and
       every ``core_valid``, clears the outstanding pops, the steal
       counters and ``pop_error``, and reloads the table. Ring accesses to
       core registers answer with status 1 meanwhile
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring node and drops ``ring_in_ready`` and
       ``ring_out_valid``; an access crossing to the core domain is abandoned
       and gives no response. Core registers keep their values unless the
       write had already taken effect

The core-domain minimum covers the synchroniser, the clock-gate enables, the
longest pipeline and the ring node's reaction: the node sees a core reset,
and its end, within three ``ring_clk`` cycles, withdraws its request, and the
core side sees the withdrawal before the core reset ends. After a core reset
the core side also waits to see the request low before it takes a new one.

After reset ends, a transfer may be offered from the first rising edge on.
``rx_ready`` rises within 6 ``clk`` cycles after ``rst_n`` rises, and until then
no descriptor is accepted. Pops and steal requests count from the first cycle
in which ``rx_ready`` is high; those made before it are ignored.
``ring_in_ready`` rises within 4 ``ring_clk`` cycles after ``ring_rst_n`` rises.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 15
     - slice s holds chains 4s to 4s+3
     - clk
   * - 16 to 35
     - allocator, whose chain k is chain 16+k
     - clk
   * - 36 to 38
     - top
     - clk
   * - 39
     - top
     - ring_clk

Each chain shifts from ``scan_in[n]`` to ``scan_out[n]`` while ``scan_en`` is
high, one flop per rising edge of its clock. Synchroniser flops are not in
any chain. ``scan_en`` also opens every clock gate.

Partition ports
---------------

These are internal to the block and matter to whoever builds or checks a
partition alone. Every partition output leaves a flop. The budgets of
registered paths between partitions are 406 ps on the driving side and 609 ps
on the receiving side; the grant has 254 ps in the allocator and 761 ps in the
slice.

rxq_slice
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset from the top, active low
   * - ``enq_wake``
     - in
     - 1
     - south
     - high in every cycle before one in which ``enq_valid`` is high
   * - ``enq_valid``
     - in
     - 1
     - south
     - append ``enq_data`` to local queue ``enq_queue``
   * - ``enq_queue``
     - in
     - 3
     - south
     - local queue number
   * - ``enq_data``
     - in
     - 64
     - south
     - descriptor
   * - ``enq_space``
     - out
     - 8
     - south
     - bit q: local queue q holds fewer than 64 descriptors and fewer than
       61 in its SRAM part
   * - ``pop``
     - in
     - 8
     - north
     - bit q: one pop for local queue q (already counted by the allocator)
   * - ``home_credit``
     - in
     - 8
     - north
     - bit q: one home descriptor left port 8s+q; one credit back
   * - ``grant_wake``
     - in
     - 1
     - north
     - high in the cycle before a ``grant_valid`` for this slice
   * - ``grant_valid``
     - in
     - 1
     - north
     - a steal grant, resolved in the cycle it arrives
   * - ``grant_queue``
     - in
     - 3
     - north
     - local queue to steal from
   * - ``grant_thief``
     - in
     - 5
     - north
     - core that receives the stolen descriptors
   * - ``result_valid``
     - out
     - 1
     - north
     - high in the cycle after each grant
   * - ``result_hit``
     - out
     - 1
     - north
     - the grant took at least one descriptor
   * - ``result_count``
     - out
     - 3
     - north
     - descriptors taken, 1 to 4 on a hit, 0 on a miss
   * - ``steal_room``
     - out
     - 1
     - north
     - the steal buffer is empty and can take a grant of four
   * - ``occupancy``
     - out
     - 56
     - north
     - bits 7q+6 to 7q: descriptors held in local queue q, 0 to 70
   * - ``busy``
     - out
     - 1
     - north
     - the slice holds a descriptor, a pending pop or a grant result
   * - ``lane_valid``
     - out
     - 1
     - north
     - a descriptor leaves on the lane
   * - ``lane_core``
     - out
     - 5
     - north
     - stolen: the thief's core number; home: the local queue in [2:0] with
       [4:3] at 0, since a slice does not know its own position
   * - ``lane_stolen``
     - out
     - 1
     - north
     - 1 for a stolen descriptor, 0 for a home one
   * - ``lane_data``
     - out
     - 64
     - north
     - the descriptor
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - chain outputs

The slice keeps 5 home credits for each of its 8 cores. A home descriptor
leaves on the lane only with a credit for its core; the credit comes back on
``home_credit`` when the descriptor leaves the port. Stolen descriptors need
no credit, because a grant is only made to a thief whose stolen buffer has
room for four. A grant that still finds the steal buffer holding entries is
answered as a miss. The lane carries one descriptor per cycle and never stalls.
Queues with a pending pop, entries and a credit are served round robin by
local queue number, and the steal buffer alternates with them when both can
go.

rxq_alloc
~~~~~~~~~

The allocator carries the top's ``core_`` ports straight through, and for each
slice s the north ports of ``rxq_slice`` as packed vectors: ``lane_valid[s]``,
``lane_core[5s+4:5s]``, ``lane_stolen[s]``, ``lane_data[64s+63:64s]``,
``occupancy[56s+55:56s]``, ``steal_room[s]``, ``busy[s]``,
``result_valid[s]``, ``result_hit[s]``, ``result_count[3s+2:3s]`` in, and
``pop[8s+7:8s]``, ``home_credit[8s+7:8s]``, ``grant_wake[s]``,
``grant_valid[s]``, ``grant_queue[3s+2:3s]``, ``grant_thief[5s+4:5s]`` out.
Core *c* uses ``pop[c]`` and ``home_credit[c]``.

To the top it reports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pop_drop``
     - out
     - 32
     - bit c: a pop of core c was dropped in the previous cycle
   * - ``steal_hit_valid``
     - out
     - 1
     - a steal hit was reported in the previous cycle
   * - ``steal_hit_core``
     - out
     - 5
     - its thief
   * - ``steal_hit_count``
     - out
     - 3
     - its count, 1 to 4

with ``clk``, ``rst_n`` and ``scan_en`` as in the slice, and 20 chains on
``scan_in[19:0]`` and ``scan_out[19:0]``.

Clock gates while idle
----------------------

The specification's idle-power limit rests on the clock gates, so their
behaviour is part of this contract, although no port shows it. Every clock gate is an
``rxq_clock_gate``. It latches its enable while the clock is low, so a gate
that is open (enable high) in cycle *n* passes edge *n* + 1. ``scan_en`` opens
every gate. The gates of the core domain form a tree, and the names below are
instance paths under the top:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Gate
     - Clocks
     - Open in a cycle in which
   * - ``u_clock_root.g_slice[s].u_slice_gate``
     - slice *s*
     - slice *s* has an arrival (``enq_wake``, ``grant_wake``, or a ``pop``
       or ``home_credit`` bit of one of its cores) in that cycle or one of the
       two before, or its ``busy`` is high
   * - ``u_clock_root.u_bank_gate``
     - the register banks
     - the ring's request is high after its synchroniser, the acknowledge
       is high, a steal hit is reported or was in the cycle before, or a pop
       is dropped
   * - ``u_slice<s>.u_wake.u_root_gate``
     - all of slice *s* but its input capture
     - a pop, home credit, enqueue wake or grant wake has been captured, or
       the slice held work in the cycle before (a lane descriptor, a grant
       result, an enqueue, stolen entries, a pop it can serve, an SRAM
       refill)
   * - other gates of ``u_slice<s>``
     - enqueue register, queue heads and their prefetch slots, lane
       register, steal buffer
     - the registers behind the gate load: an enqueue, an append, pop or
       grant on that queue, an append into that slot, a descriptor sent on
       the lane, a grant that hits
   * - ``u_alloc.u_root_gate``
     - all of the allocator but its input flops
     - a ``pop``, ``lane_valid`` or ``busy`` bit is high, or the allocator
       held work in the cycle before (a lane register, an offer at a core
       port, a pick or grant in flight)
   * - ``u_alloc.u_rank.u_rank_gate``
     - ranking
     - a pick or grant is in flight
   * - ``u_alloc.u_rank.g_bank[s].u_bank_gate``
     - occupancy bank of slice *s*
     - ``busy`` of slice *s* is high, or was in the cycle before
   * - ``u_alloc.u_crossbar.g_lane[s].u_lane.u_data_gate``
     - lane data of slice *s*
     - ``lane_valid`` of slice *s* is high
   * - ``u_alloc.g_port[c].u_port.u_port_gate``
     - control of core port *c*
     - a descriptor is written to port *c* or held there, or its home credit
       goes back
   * - other gates of ``u_alloc.g_port[c]``
     - buffer words of port *c*
     - the word loads
   * - gates of ``u_steering``
     - steering stages and the table
     - a descriptor moves into or through the stage, or the table is written
   * - gates of ``u_csr``
     - steal counters, ``pop_error`` and the crossing registers
     - a steal hit or a write reaches that counter, a pop is dropped or
       cleared, or a register access is served

Outside a reset, a gate below another is open only in cycles in which the
gate above it is open too. That holds for the gates of a slice below its root
gate, the root gate below the slice's branch gate, the register banks below
``u_bank_gate`` and the allocator's gates below its root gate.

Closing
~~~~~~~

The core domain is idle when no descriptor is offered on ``rx_``, no pop
arrives, no register access is in progress, no descriptor is held in any
queue, steal buffer, lane or port buffer, and no pop is outstanding.
``core_steal`` may stand at any level and may change. With every queue
empty a thief opens no gate.

Let edge *n* be the last edge at which a descriptor moves on ``rx_`` or at a
core port, a pop is sampled, or a register access is answered. Every gate of
the core domain is closed from cycle *n* + 5 on and passes no edge after edge
*n* + 5. The allocator's root gate is the last to close. The gates stay closed
until the next descriptor, pop or register access. The ring node's gates
(``u_ring``, on ``ring_clk``) pass no edge while no flit arrives on the ring.

Opening
~~~~~~~

A gate opens no later than the cycle of the work it serves, and the wakes
lead that work, so no edge that the work needs is lost. From the idle
condition, the first pop or descriptor opens the gates in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Work in cycle 0
     - Branch of slice *s*
     - Root of slice *s*
     - Allocator root
   * - ``core_pop[c]`` high, *s* = *c* / 8
     - 1
     - 2
     - 1
   * - a descriptor for queue *c* moves on ``rx_`` (``rx_valid`` and
       ``rx_ready`` high), *s* = *c* / 8
     - 2
     - 3
     - 5

A grant to slice *s* follows ``grant_wake`` by one cycle, so the slice's
branch and root gates are open in the cycle of ``grant_valid``.

A ring access to a core register opens ``u_clock_root.u_bank_gate`` in the
cycle after a synchroniser on the free-running clock shows its request, and
the gate stays open at least until the acknowledge has fallen. When the
gate was shut, the core side makes the access two ``clk`` cycles later than
with the gate open. The response on the ring leaves in the same
``ring_clk`` cycle in both cases.

Reset
~~~~~

A core reset opens every gate of the core domain. The top's gates are open
from the cycle after the third rising edge of ``clk`` after ``rst_n`` falls,
when the top's logic enters reset, and the partitions' gates from the cycle
after the fourth, until the reset ends. Only the gates of the crossing
registers (``u_csr.u_gate_capture`` and ``u_csr.u_gate_response``) stay shut,
because their data may be sampled by the ring side at any time, and the ring
node's gates follow the ring reset.
