Verification
============

The top is verified by one self-checking testbench, ``rxq_tb``, which drives
every port and judges what it sees against the reference model in
``model/rxq_model_pkg.sv``. It is written from the Dykhtau-RXQ interface and
knows nothing of the RTL. The same bench runs a second time with probes bound
into every clock-gate cell and into a few modules of the top, and beside a
twin of the design whose branch gates are held open. That build judges the
clock gates against the Dykhtau-RXQ interface, section Clock gates while
idle, and against the design specification, section Clock gating and the
idle condition.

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
       2) and ``mix``, 19 s in all
   * - the probed one (``[[extra_bench]]`` of ``signoff/rxq.toml``)
     - the same, and ``tb/rxq_gate_probe.sv``
     - ``idle``, 6 s

You run the design's bench with ``make bench``, and both benches with
coverage and mutants as CI does:

.. code-block:: sh

   signoff run signoff/rxq.toml --only lock,design,bench,coverage,mutants --out build/<area>/mut -j 4

The probes live in a bench of their own because the sign-off command's design
check fails a design bench that names anything inside ``dut``, and because
the gate-level runs of sign-off and the activity runs for idle power take the
design's bench alone. Those runs therefore need no guard, and the phases of
the ``idle`` run that only the probes can judge run in the probed build
alone.

``tb/rxq_gate_probe.sv`` holds three kinds of probe:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Probe
     - Bound into, and what it sees
   * - gate probe
     - the gate cell that ``rxq_clock_gate`` instantiates: each gate's enable
       and the edges it passes. The cell keeps its instance name in the RTL
       and in the flattened copy that the mutants are drawn in, so these
       checks serve both
   * - signal probes
     - ``rxq_clock_root`` (every branch-gate term, the crossing's request and
       acknowledge), ``rxq_csr`` (the access state, the counters and
       ``pop_error``), ``rxq_table`` (the entries) and ``rxq_slice`` (the
       enqueue bus at its south edge). The flattened copy keeps none of these
       modules, so there the checks that use them print that they were not
       probed
   * - twin
     - ``rxq_tb``: a second ``rxq`` that takes the design's inputs, with the
       five branch-gate enables of its ``u_clock_root`` forced high

The twin gets each ring flit in the cycle the design accepts it, and holds it
back only while its own node is not ready. Its core ports, ``rx_ready`` and
enqueue bus are compared with the design's late in every cycle once the first
reset has acted (``core_data`` and ``enq_data`` where they are valid, since
registers without a reset may differ after a random start), and its
responses must be the design's flits, leaving no later and at most one
``ring_clk`` cycle earlier. A ring reset drops the responses still to be
paired, because it abandons an access at a different point in each copy. In
the flattened copy the twin is the mutated design as well and nothing is
forced, so the comparison holds trivially there.

The comparison holds only where no table write meets ingress of its own
connection. The twin makes each register access two ``clk`` cycles sooner,
so a descriptor accepted while the write crosses may take the other entry in
either copy, which the interface allows. Run with the probes, the ``pops``
run (remaps under a stream) differs in this way and every other run
compares equal.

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

The idle run ends with a core reset of the idle block for the last rule.
Run locally with the probes on all twelve runs, the hierarchy and reset rules
held in every one, register traffic and resets in mid-traffic included.

The probed ``idle`` run adds the checks below. The gate probe judges the
first three rows in every build, and the signal probes and the twin the rest.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Fails when
   * - scan shift
     - any of the five branch gates is enabled while ``scan_en`` is high for
       1,037 cycles right after reset, with no traffic (the chains
       themselves are shifted by the scan shift check on the netlists)
   * - idle edges
     - a slice's clock pin or the clock of ``u_csr`` (the outputs of the
       branch gates) passes an edge in the idle window
   * - branch closing
     - after a lone home transfer at a core of slice *s* on edge *e*, the
       branch of slice *s* is closed in cycle *e* + 2 or open in any cycle
       from *e* + 3 to *e* + 10
   * - idle terms
     - in the idle window any term of a branch or bank enable is high:
       ``enq_wake``, ``grant_wake``, ``pop``, ``home_credit``, the delayed
       arrivals, ``busy``, ``request_seen``, ``crossing_ack``,
       ``steal_hit_valid``, ``hit_seen`` or ``pop_drop``
   * - enqueue wake
     - in any cycle of the run, in either copy, ``enq_valid`` of a slice is
       high at its south edge without its ``enq_wake`` in the cycle before
   * - bank gate through an access
     - the bank gate is closed in a cycle from the one in which ``u_csr``
       takes a request to the one in which its acknowledge falls
   * - one access per request
     - ``u_csr`` makes two accesses for one rise of the request, or takes a
       request more than 3 cycles after the ring side withdrew it
   * - register contents
     - a table entry, a steal counter or ``pop_error`` changes on an edge
       other than by the access then made (its own address and data), a
       steal hit for that counter or a dropped pop, outside a core reset
   * - twin
     - a cycle or a response differs from the twin's, as described above
   * - crossing time
     - an access is acknowledged later than the twin's by other than 0 to 2
       ``clk`` edges, or by other than 2 when the bank gate was closed as the
       request rose

Each check is exercised by a phase of the run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - What it does
   * - scan shift (``scan_shift_case``)
     - raises ``scan_en`` 20 cycles after the first reset, drives random
       ``scan_in``, and resets both domains at their minimum lengths after it
   * - branch closing (``branch_close_case``)
     - one descriptor and one pop for a core of each slice, with no thief
   * - slice boundary (``boundary_sweep``)
     - for each slice, fills a queue to 64, then offers one more for it and
       one each for two other slices, which wait in the steering pipeline
       with ``rx_ready`` low, pops the full queue once and drains everything
       through the scoreboard. The ``full`` run of the design's bench does
       the same with two queues of each slice
   * - ring resets through an access (``crossing_reset_sweep``)
     - with ingress at full rate, every core popping and no thief, writes
       ``table[127]`` and then ``steal_count[3]``, and asserts
       ``ring_rst_n`` 0 to 6 ``clk`` cycles after the request rises (the
       span of an undisturbed access). After each ring reset the next request
       reads ``id`` and must get its own response, and each register is read
       back at the end
   * - traffic beside the twin (``twin_traffic``)
     - 800 cycles of ingress at 90% with pops, steal episodes, passing flits
       and register reads, then a drain and a read of the counter of every
       core that stole

The crossing time is reported because the Dykhtau-RXQ interface states no
bound for it. In the ``idle`` run the design takes 5 to 6 ``clk`` edges from
the request's rise to the acknowledge over 73 accesses, 6 from a closed bank
gate, and the twin 4 in every access, as the design specification's two
cycles of wake predict. An earlier, longer traffic phase also saw 4 edges,
when a steal hit had opened the bank gate as the request rose.

The design's own bench gains two port-level cases. The ``full`` run has the
slice boundary sweep above, judged by the scoreboard alone. The ``pops`` run
starts with ``dropped_pop_case`` for two cores of each slice: 15 pops and 3
more, once on an empty queue and once with 20 descriptors queued behind a
stalled port, so that 5 answers wait in the home buffer and 10 pops in the
slice. ``pop_error`` must then have the core's bit set, exactly 15 home
descriptors must arrive after the queue is filled or the port released, and
5 must stay queued until 5 more pops.

Every run of the design's bench also judges ``core_data`` where nothing is
offered, as the Dykhtau-RXQ interface gives it in section Delivery to a core.
From the eighth sample after ``rst_n`` falls, the first after the seventh
edge, every port must read 0 until the reset ends. Outside samples 2 to 7 of
a core reset, a port's ``core_data`` must not change between two cycles in
which its ``core_valid`` is low. The seventh edge is exact: a check from the
sixth fails the ``idle``, ``reset_core`` and ``reset_both`` runs, because the
lane's last descriptor reaches the port heads on the sixth edge, one edge
ahead of the cleared lane.

Failing runs
~~~~~~~~~~~~

Each check was seen to fail on a copy of the RTL with one line changed
(``tools/sim.mk`` takes such a copy as ``BENCH_RTL_DIR``):

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Change
     - Run
   * - bank gate through an access
     - ``crossing_ack`` left out of the bank enable
     - probed ``idle``
   * - register contents
     - ``table_write_index`` one above the address
     - probed ``idle``
   * - twin
     - ``busy[s]`` left out of the slice enable
     - probed ``idle``
   * - enqueue wake
     - held entries left out of ``enq_wake``
     - probed ``idle``, and ``full``
   * - scan shift
     - ``scan_en`` ORed into the slice enable
     - probed ``idle``
   * - idle edges and terms
     - a constant arrival for slice 2
     - probed ``idle``
   * - branch closing
     - the second delayed arrival held one cycle longer
     - probed ``idle``
   * - dropped pops
     - the allocator passes every pop to the slice
     - ``pops``
   * - crossing time
     - ``request_seen`` registered once more before the bank enable
     - probed ``idle``
   * - ``core_data`` held while not offered
     - ``~head_valid`` ORed into the head gate enable of the port FIFO
     - every run
   * - ``core_data`` cleared by a core reset
     - ``~rst_n`` left out of the branch gates' reset term
     - ``idle`` and ``reset_core``

.. code-block:: text

   ERROR at 12146.680 ns: registers: bank gate closed in cycle 10845 while an access is under way (state 3, capture 0, ack 1)
   ERROR at 12120.920 ns: registers: table[0] changed from 0 to 5 on edge 10822 with no access writing it
   ERROR at 6908.440 ns: twin: cycle 6168 differs with the branch gates held open (design/twin): core_valid 00200000/00000000
   ERROR at 10350.200 ns: slices: the design's slice 0 has enq_valid in cycle 9241 without enq_wake in the cycle before
   ERROR at 542.640 ns: core 7: descriptor 9d5f6884d953b491 delivered twice (first to core 7)
   ERROR at 166.040 ns: gates: u_clock_root.g_slice[0].u_slice_gate enabled in cycle 148, 1 cycles into a scan shift with no traffic
   ERROR at 1699.320 ns: idle: branch gate terms high in cycle 1517, inside the idle window: delayed arrivals 0100 0100
   ERROR at 6178.480 ns: idle: 1 gates passed edges: u_clock_root.g_slice[2].u_slice_gate while the block was idle
   ERROR at 6249.040 ns: gates: u_clock_root.g_slice[0].u_slice_gate open in cycle e+3 after the last home transfer of core 2 on edge e = 5567, expected closed from e+3
   ERROR at 521.360 ns: pops: core 1 on an empty queue got 2 home descriptors for 15 pops and 3 dropped ones, expected 15
   ERROR at 20723.868 ns: crossing: request at 12113.868 ns acknowledged after 7 clk edges, 4 with the branch gates held open, bank gate closed as it rose
   ERROR at 414.960 ns: core 0: core_data changed from 0000000000000000 to 9d5f9e3779b1072d while core_valid was low
   ERROR at 9072.560 ns: core 0: core_data 74a8d9dae0a3de18, not 0, 8 edges after rst_n fell

The enqueue-wake change fails the ``full`` run before its boundary sweep,
since any stall behind another slice's descriptor loses it. Leaving out the
second delayed arrival instead of ``busy[s]`` fails only the hierarchy check:
the slice's root gate then opens under a closed branch, but no port differs
from the twin in the ``idle`` run. The "next request gets its own response"
part of the ring-reset phase rests on the reference model's response check
(tag, address, status and data) and was not broken on purpose.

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
   * - with the signal probes and the twin
     - the same
     - 29
     - 20
     - the round-robin compare of core 4
   * - with the idle ``core_data`` check
     - the same
     - 29, 26 by the design's bench alone
     - 20, 19 alone
     - the round-robin compare of core 4, and with the design's bench alone
       the port gate of core 2, ``u_alloc.wake`` and slice 1's steal-buffer
       wake term, and in control logic the stolen head gate's reset term of
       port 16

The draw changed between the first two runs, because the branch gates added a
module. Each run took about 9 minutes on 4 threads, and the twelve runs of
the design's bench took 14 s of simulation. The last run took 7.3 minutes,
and the probed ``idle`` run was the first to catch 5 of its mutants: the
port gate of core 2, ``u_alloc.wake``, the branch gates' reset term, slice
1's steal-buffer wake term and a head gate's reset term of port 16. The
signal probes and the twin see nothing in the flattened copy, so they add no
catch there. The survivors of the
first draw were also run by hand against the probed bench on that draw's
flattened design: the port gate and the queue-head control gate fail the
hierarchy check, ``u_alloc.wake`` and the steal-buffer term fail the closing
check, and the round-robin compare passes.

At a release only the design's own bench counts. Before the idle
``core_data`` check it caught 25 of the 30 (83.3%), one below the bar of 26,
and 19 of the 20 in control logic. The check catches the branch gates' reset
term in the ``idle`` run, so the design's bench alone now catches 26 of the
30 (86.7%) and 19 of the 20 (95%) on the same draw, and the run took 6.5
minutes. The four gates that it still cannot see change no output, as the
next section shows, and the command's equivalence proof, which would replace
them, does not finish at the top's size. Each of the five was also run on
the flattened copy beside the unmodified RTL, with every output compared in
every cycle of the twelve runs from the first reset on. Only the branch
gates' reset term differed, in one ``core_data`` sample of a core reset in
the ``idle`` and ``reset_core`` runs.

The base outline's release run (runs/release.rst) counted 26 of 30 and 20
of 20 in control logic: on that run the command proved one control mutant
equivalent and drew another in its place, which the bench caught.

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

The other gate survivors hold a gate open, or drop a reset term, where no
output can show it:

- The port gate of core 2 (``rtl/rxq_port_buffer.sv``, line 42,
  ``stolen_write`` stuck at 1 in its enable) is always open. The unmutated
  enable is low only with no write, no valid head and no credit to return,
  and then every register behind the gate already holds its next value:
  ``core_valid``, ``offer_stolen`` and ``home_credit`` are 0, and
  ``turn_stolen`` and the FIFO pointers and counts hold. The extra edges
  load the same values.
- ``u_alloc.wake`` stuck at 1 (``rtl/rxq_alloc.sv``, line 82) keeps the
  allocator's root gate open. The unmutated enable is low only with no pop,
  lane, busy slice, offer, pick or grant in flight, and then the registers on
  the root clock (the pop counts, the lane control, the busy history and the
  steal tracking) reload their present values, while the gates below keep
  their own enables.
- The head gate of port 16's stolen buffer without its reset term
  (``rtl/rxq_port_fifo.sv``, line 105) keeps a stale head through a reset.
  ``core_data`` shows the stolen head only while ``offer_stolen`` is set,
  which needs a valid stolen head, and the first stolen write after the
  reset finds the body empty and loads the head, so the stale word never
  reaches the port. The same change in a home buffer leaves the stale word
  on ``core_data`` after the reset, and the idle ``core_data`` check fails.

Without ``~rst_n`` in the branch gates' reset term (``rtl/rxq_clock_root.sv``,
line 42) the branches open one cycle late in a core reset, so an idle slice
clears its lane register one edge later. Its last descriptor then reaches the
port heads on the seventh edge and 0 follows on the eighth, which the idle
``core_data`` check catches. Nothing else differs at the ports, because the
reset lasts 64 cycles. Only a core reset that lasts a single cycle after its
synchroniser would leave an idle slice out of reset, and the Dykhtau-RXQ
interface gives 64 cycles as the minimum.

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

The gate-level runs of sign-off were repeated once the idle ``core_data``
check was in, and every run passes on the synthesized and the final netlist,
from three random starts and from all ones. The activity runs for idle power
were not repeated. The idle run now ends with a core reset after its idle
window, the ``pops`` run has the two remap cases and the dropped-pop cases, and the
``full`` run has the slice boundary sweep, so these runs are longer than the
figures recorded with the final netlists. The phases that only the probes
judge do not run in the design's bench, so its ``idle`` run is otherwise
unchanged for them.
