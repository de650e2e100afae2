Protocol models
===============

Two Murphi models check the steal protocol of Dykhtau-RXQ before the slice
and allocator RTL is written. The message model follows every descriptor and
message between the cores, the allocator and two slices, with no notion of a
clock. The queue head model follows one queue of a slice cycle by cycle, with
its prefetch flops, its SRAM part and the refill between them. Both are in
``model/murphi`` and are checked with Rumur.

Running the models
------------------

You run both models with ``make model`` from the top of the repository, or
with ``make -f model/murphi/model.mk model`` when you want the fragment alone.
For each model the target copies the source into ``build/model``, generates
the verifier's C with ``rumur``, compiles it with ``cc -O2 -mcx16`` and runs
it. The target fails when the verifier reports an error, exits with any
status but 0, prints no ``No error found`` line or runs past the time limit.
The full output, with the error trace if there is one, stays in
``build/model/NAME.log``. The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_BREAK``
     - 0
     - broken variant to build instead of the design (see Broken variants)
   * - ``MODEL_THREADS``
     - 4
     - verifier threads
   * - ``MODEL_TIMEOUT``
     - 300
     - seconds allowed for each verifier run
   * - ``MODEL_NAMES``
     - both models
     - ``rxq_messages``, ``rxq_queue_head`` or both

Both verifiers run with deadlock detection set to ``stuck``, so a state with
no enabled rule is an error. Idle fields (empty buffer entries, the words of
the SRAM part that hold no descriptor, message fields of an empty channel) are
undefined to keep the state count down.

Results
-------

The figures are from ``make model`` with 4 threads on the project machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``rxq_messages``
     - 3,936,444
     - 22,706,948
     - 99 s
     - no error
   * - ``rxq_queue_head``
     - 165,456
     - 2,375,424
     - 10 s
     - no error

Message model
-------------

``rxq_messages.m`` holds three cores and two slices, the smallest size at
which two thieves compete for one queue, a pop meets a grant on one queue and
two grants go to one slice. Queues 0 and 1 sit in slice 0 and queue 2 in
slice 1. Connections 0 and 1 map to core 0, connection 2 to core 1 and
connection 3 to core 2, so a steal on queue 0 can end at a change of
connection. Core 0 pops and never steals. Cores 1 and 2 always steal and never
pop, so their queues are drained by stealing only. At most three descriptors
are in the block at once.

The model contains these messages and buffers:

.. list-table::
   :header-rows: 1

   * - Item
     - Between
     - Size in the model
   * - pop
     - core to slice, counted as outstanding in the allocator
     - 2 outstanding for core 0
   * - steal request
     - core to allocator, a level
     - held high by cores 1 and 2
   * - grant
     - allocator to slice, resolved when taken
     - one per slice
   * - hit or miss
     - slice to allocator, with the count taken
     - one per slice
   * - occupancy and steal room
     - slice to the ranking, copied when the report rule fires
     - every queue and slice
   * - delivery
     - lane flop of a slice to a port buffer
     - one per slice
   * - home credit
     - port to slice, when a home descriptor transfers
     - 5 per core
   * - queue
     - slice
     - 3 entries
   * - steal buffer
     - slice
     - 4 entries
   * - home and stolen buffers
     - port
     - 5 and 4 entries

Every receiving rule checks that its state expects the message. A delivery to
a full home buffer, a stolen delivery to a core with no hit, a grant to a
slice whose steal buffer still holds entries, a result for a core with no
grant and a credit above 5 are errors. The allocator grants the first waiting
thief in round-robin order that has a candidate, and takes for it the queue
with the highest reported occupancy, passing over the thief's own queue,
claimed queues, claimed slices and slices without room, with ties to the lower
queue. A thief is a core whose steal request is high, with no steal of its own
in flight and an empty stolen buffer.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ownership and data
     - every descriptor in the block is held in exactly one queue, buffer or
       lane flop, and nothing else is held. Each descriptor carries its
       connection and its age within the connection.
   * - order
     - when a descriptor transfers at a port, no older descriptor of its
       connection is still in its queue or on its way to that port. A home
       descriptor transfers only at its home port and a stolen one never
       does.
   * - pops
     - the outstanding pops of a core equal its pending pops plus its home
       descriptors in the lane and the home buffer, so each pop is answered
       by exactly one descriptor
   * - home credits
     - credits in the slice, home entries in the lane and the port buffer,
       and credits on their way back add up to 5 for every core
   * - steals
     - a hit's remaining count equals the stolen entries in the steal buffer,
       the lane and the stolen buffer. A core with no steal in flight has none
       of them.
   * - claims
     - no grant is made from an occupancy reported before an earlier grant on
       that queue was resolved
   * - no waiting thief beside work
     - once every message has been taken and every report is current, a
       thief with work in a peer queue of a slice with an empty steal buffer
       can be granted

The message model leaves out:

- time. Latencies, the three ranking stages and the alternation of the lane
  and the port buffers are free interleavings, which cover every order the
  cycles allow. The latency bounds are checked by the bench.
- the split between the SRAM part and the prefetch flops. Every queue entry
  can be stolen. The queue head model covers the split.
- pops from cores 1 and 2 and steal requests that fall. A falling request
  changes only which cores are thieves.
- enqueue stalls, the indirection table, resets and the ring.
- pops past 2 outstanding and more than three descriptors in the block. With
  four descriptors and liveness properties the model ran for more than five
  minutes (11.5 million states), so it was cut to three. The home buffer
  therefore never fills in this model, and the credit count is checked by
  the credit sum alone.
- liveness in the temporal sense. Rumur proves "a state of this kind can
  always be reached" only after the search, and on this model that proof
  alone ran past the time limit. The model relies on the stuck-state check
  and the waiting-thief check above.

Queue head model
----------------

``rxq_queue_head.m`` takes one clock cycle per rule. In each cycle the
environment chooses an enqueue (none, or one of two connections), a pop, a
grant and a read request of the sibling queue that shares the macro. A pop is
offered only when entry 0 is in the flops, because the lane arbiter picks
only such a queue. A grant can come in any cycle, since the allocator works
from an older occupancy.

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
   * - prefetch flops
     - ``PREFETCH_DEPTH`` = 6 entries
   * - SRAM part
     - 6 words (64 in the design), with head and tail pointers
   * - refill
     - read issued from the state at the start of the cycle when the SRAM
       part holds an entry and the flops have room for it and for any read in
       flight. The data lands in the flops at the end of the next cycle.
   * - shared read port
     - the sibling queue asks for it in any cycle, and the two alternate when
       both ask
   * - bypass
     - an enqueue goes into the flops when the SRAM part is empty, no refill
       is in flight and the flops have room, else to the SRAM tail
   * - run registers
     - same-connection run length from entry 0 and from entry 1, 0 to 4
   * - pop, grant and enqueue in one cycle
     - the pop takes entry 0, the grant takes ``run1`` entries after it (or
       ``run0`` entries with no pop), occupancy moves by enqueue minus pop
       minus the count taken
   * - space bit
     - registered, seen by the steering unit three cycles later, so up to
       three enqueues arrive after it falls

A reference queue, kept beside the design state, holds the connection of
every descriptor in order. The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ownership, data and order
     - read in order (flops, read in flight, SRAM part), the storage equals
       the reference queue, and occupancy equals its length
   * - pop
     - the popped entry is the head of the reference queue
   * - grant
     - the stolen entries are the next ones in the reference queue and of one
       connection, and a grant misses only when no entry is left in the
       flops after the pop
   * - run registers
     - ``run0`` and ``run1`` equal the runs in the flops
   * - storage
     - no enqueue into a full SRAM part, no refill or bypass into full flops,
       and no read of the SRAM word that is written in the same cycle (the
       macro returns an undefined word there)
   * - refill in time
     - while the queue holds work, the flops are empty for at most 2 cycles
       in a row (the check fails at 1)

The queue head model leaves out the lane arbiter, the steal buffer and the
credits (in the message model), the occupancy report and everything of the
other seven queues but the sibling's use of the read port. Its SRAM part has 6
words instead of 64 and the space threshold scales with it.

Choices made in the models
--------------------------

- The allocator claims the slice as well as the queue, from the grant until
  the slice's next occupancy and room reach the ranking. A room bit that is a
  few cycles old would otherwise let a second grant reach a slice whose steal
  buffer already holds the first hit. Because occupancy and room reach the
  ranking in the same cycle, the slice claim also covers the queue claim.
- A slice resolves a grant only after the previous result has been read. In
  the design a slice gets at most one grant per cycle and the allocator reads
  ``result_valid`` in every cycle, so no result is ever lost. An early draft
  of the model lacked this rule, and a thief whose miss was overwritten by a
  second result waited for ever. The RTL must not hold or queue results.
- The result reaches the allocator before the first stolen descriptor of its
  grant reaches the port (one cycle against at least three), so the model
  sends no stolen descriptor while its result is unread.
- The round-robin pointer moves to the next core that steals at all. This is
  the same order as a pointer over all 32 cores and keeps the state count
  down.
- A refill is decided from the state at the start of the cycle, because the
  grant arrives too late in the cycle to steer the read. The room check
  counts a read in flight as an occupied flop.
- The space bit falls when the queue holds 64 descriptors or when the SRAM
  part holds 61 words. The second condition is new (see below).

Counterexamples found
---------------------

.. list-table::
   :header-rows: 1

   * - Model
     - Counterexample
     - Fix
     - Bench test
   * - queue head
     - With the space bit on the occupancy alone, grants drain the flops to
       two entries while the sibling queue takes every other read. Enqueues
       go to the SRAM tail behind the SRAM part, which fills to all its words.
       An enqueue still in flight then writes the word that the refill reads
       in the same cycle, or finds the SRAM part full. The trace is 20 cycles
       long.
     - the space bit also falls when the SRAM part holds
       64 - 3 = 61 words, counting the word being read as free only from the
       next cycle. The interface specification (section Descriptor ingress)
       carries this second condition, and the slice's space flop follows it.
       Note that the RTL also gives the shared read port to the queue that is
       written in the same cycle, a rule this model does not have. With that
       rule the slice's own test peaked at 61 SRAM words even with the space
       bit on the occupancy alone, so the second condition is a margin there
     - full queue under sustained ingress while a thief takes four entries
       every few cycles and the queue sharing the macro refills, with the
       scoreboard checking every descriptor
   * - message
     - Without a claim on the slice, a hit on queue 0 is followed by a grant
       on queue 1 of the same slice while its room bit is still the old one.
       The grant finds the steal buffer holding the first hit's entry. The
       trace is 8 steps long.
     - claim the slice from the grant until its new room reaches the ranking
     - steal run with two thieves and work in two queues of one slice, with
       the steal buffer checked for overflow
   * - message
     - A result overwritten by a second result on the same slice left a
       thief granted for ever (found in a draft of the model).
     - one result per grant, read by the allocator in the next cycle
     - steal run with several thieves and misses, checking that every thief
       that missed is granted again

Broken variants
---------------

Each model has broken variants that must fail, so that you can see the checks
work. You build one with ``MODEL_BREAK``, for example
``make -f model/murphi/model.mk model MODEL_BREAK=1``. The generation step
sets the ``BREAK`` constant of the copy in ``build/model`` and the build
products get the suffix ``-breakN``.

.. list-table::
   :header-rows: 1

   * - Model
     - ``MODEL_BREAK``
     - Broken behaviour
     - Failure reported
   * - queue head
     - 1
     - the grant ignores a pop in the same cycle and takes its run from
       entry 0
     - "stolen entry out of queue order", after 2 cycles
   * - queue head
     - 2
     - an enqueue bypasses into the flops while a refill is in flight, ahead
       of the refill's entry
     - invariant "ownership, data and order", after 9 cycles
   * - queue head
     - 3
     - the space bit watches the occupancy alone
     - "read of the word being written", after 20 cycles
   * - message
     - 1
     - the claims on queue and slice end when the result arrives
     - "grant from an occupancy older than the last grant", after 7 steps
   * - message
     - 2
     - queue claims only, no slice claim
     - "grant while the steal buffer holds entries", after 8 steps
