Verification
============

The top is verified by one self-checking testbench, ``rxq_tb``, which drives
every port and judges what it sees against the reference model in
``model/rxq_model_pkg.sv``. It is written from the Dykhtau-RXQ interface and
knows nothing of the RTL. The same bench runs a second time with a probe bound
into every clock-gate cell, and that build judges the clock gates against the
Dykhtau-RXQ interface, section Clock gates while idle.

Benches and runs
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Bench
     - Files
     - Runs
   * - the design's own
     - ``model/rxq_model_pkg.sv``, ``tb/rxq_tb.sv``
     - ``workload``, ``idle``, ``head``, ``full``, ``stall``, ``storm``,
       ``pops``, ``reset_core``, ``reset_ring``, ``reset_both`` (seeds 1 and
       2) and ``mix``, 16 s in all
   * - the probed one (``[[extra_bench]]`` of ``signoff/rxq.toml``)
     - the same, and ``tb/rxq_gate_probe.sv``
     - ``idle``, 2 s

You run the design's bench with ``make bench``, and both benches with
coverage and mutants as CI does:

.. code-block:: sh

   signoff run signoff/rxq.toml --only lock,design,bench,coverage,mutants --out build/<area>/mut -j 4

The probes live in a bench of their own because the sign-off command's design
check fails a design bench that names anything inside ``dut``, and because
the gate-level runs of sign-off and the activity runs for idle power take the
design's bench alone. Those runs therefore need no guard. The probe binds to
the gate cell that ``rxq_clock_gate`` instantiates, which keeps its instance
name both in the RTL and in the flattened copy that the mutants are drawn in,
so the same checks serve both. A bench built without the probes prints that
the gates were not judged.

Clock-gate checks
~~~~~~~~~~~~~~~~~

The probed idle run checks these rules on the gates' enables, as the gate
cells latch them late in each cycle:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Fails when
   * - closing
     - any gate of the core domain is enabled more than 4 cycles after the
       last edge with work (a transfer at ``rx_`` or a core port, a pop, a
       descriptor or pop still owed, a register access, a reset)
   * - idle window
     - any gate, the ring node's included, passes an edge in the 4,000 idle
       cycles with every ``core_steal`` high
   * - hierarchy
     - outside a reset, a gate is enabled while the gate above it is closed
       (slice gates below the slice root, the slice root below its branch,
       the register banks below the bank gate, allocator gates below its
       root)
   * - wake of a pop
     - a pop into the idle block does not open the allocator root in cycle
       1, the slice's branch in cycle 1 and the slice root in cycle 2
   * - wake of an enqueue
     - a descriptor into the idle block does not open the slice's branch in
       cycle 2, the slice root in cycle 3 and the allocator root in cycle 5
       (earlier when a pop follows closely)
   * - reset
     - a gate at the top is closed after the third edge of a core reset, or
       a partition's gate after the fourth (the crossing registers and the
       ring node aside)

The idle run ends with a core reset of the idle block for the last rule. It
makes no register access, so closing after one is not judged there. Run
locally with the probes on all twelve runs, the hierarchy and reset rules
held in every one, register traffic and resets in mid-traffic included.

Mutants
-------

.. list-table:: Mutants of the top, 30 general and 20 in control logic
   :header-rows: 1
   :widths: 22 18 12 12 36

   * - Run
     - RTL
     - General
     - Control
     - Survivors
   * - before
     - commit 78a8002
     - 25
     - 20
     - port gate of core 2, ``u_alloc.wake``, slice 1's steal-buffer wake
       term, the round-robin compare of core 4, the control gate of slice 3's
       queue 7
   * - after the gate checks
     - with 40 chains and the branch gates
     - 28
     - 20
     - the branch gates' reset term, the round-robin compare of core 4
   * - after the idle reset
     - the same
     - 29
     - 20
     - the round-robin compare of core 4

The draw changed between the first two runs, because the branch gates added a
module. Each run took about 9 minutes on 4 threads, and the twelve runs of
the design's bench took 14 s of simulation. The survivors of the
first draw were also run by hand against the probed bench on that draw's
flattened design: the port gate and the queue-head control gate fail the
hierarchy check, ``u_alloc.wake`` and the steal-buffer term fail the closing
check, and the round-robin compare passes.

At a release only the design's own bench counts, and it catches 25 of the 30
(83.3%), below the bar of 85%, and 19 of the 20 in control logic. The gates that it cannot see change no output,
and the command's equivalence proof, which would replace them, does not
finish at the top's size.

Survivors
~~~~~~~~~

The round-robin compare of core 4 (``rtl/rxq_alloc_thief.sv``, bit 0 of
``advance_index`` stuck at 0 in ``4 > advance_index``) is equivalent, so no
input sequence tells it apart. For an even constant *k* and any pointer *a*,
``k > a`` equals ``k > (a & ~1)``. With *a* even the two are the same
compare. With *a* = 2\ *m* + 1, ``k > 2m+1`` means ``k >= 2m+2``, and since
*k* is even and never 2\ *m* + 1 this is ``k > 2m``. The mask bit of core 4
is therefore the same function of the pointer, and nothing downstream
changes.

The steal-buffer term of a slice's wake (``steal_ready`` in ``work``) is
covered by ``lane_valid`` in every reachable state, so the case of a steal
buffer holding entries while the lane is not valid does not exist. The
buffer is loaded only at a grant that hits, and that edge also loads the lane
register, with the first stolen entry or with a pop. While the buffer holds
entries, the arbiter sends either one of them or a pop in every cycle, so the
lane register loads at every edge. Both registers share the slice's clock and
reset to empty. Stuck at 0 the term would be equivalent. The drawn mutant
inverts it, which keeps the slice's root gate open while the buffer is
empty, and the closing check catches that.

Reference model
---------------

A descriptor accepted while a table write crosses may go to either home of
its connection, and the model keeps such a descriptor aside with both homes.
When it arrived at one of those homes, the model booked it as home, even if
that core had stolen it from the other home's queue. The model now books it
as home only where a pop is outstanding, as stolen only where the core may be
stealing, and keeps it undecided where both hold, until later home deliveries
or an exact read of the core's ``steal_count`` settle it.

The ``pops`` run covers this with two cases: a connection of core 6 is
remapped to core 21 under a stream of 80 of its descriptors while core 21
steals, and again while core 6 steals. In the first case 14 of the
descriptors that core 21 stole, and in the second 40 that core 6 stole, were
accepted while the write crossed. With the old booking put back into the
model, the first case fails:

.. code-block:: text

   [15050.000 ns] pops: registers: connection remapped from core 6 to 21 while core 21 steals (cycle 13437, ...)
   ERROR at 15091.440 ns: core 21: home descriptor 43a0519f70a0e419 arrived with no pop outstanding
   ERROR at 15092.560 ns: core 21: home descriptor 43a0efd6ea517933 arrived with no pop outstanding
   ...
   ERROR at 15763.868 ns: ring: steal_count[21] read 24, expected 10 to 10
   BENCH FAIL 25 errors, first: core 21: home descriptor 43a0519f70a0e419 arrived with no pop outstanding

Not run
-------

The gate-level runs of sign-off and the activity runs for idle power were not
repeated. The idle run now ends with a core reset after its idle window, and
the ``pops`` run has the two remap cases, so both runs are longer than the
figures recorded with the final netlists.
