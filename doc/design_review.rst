Design review
=============

Each finding below is a case that was worked through the plan step by step
until it failed, before any RTL was written. None was found by simulation.
Findings R1 to R9 and M1 to M7 come from the first review of the plan, and S1
to S4 from a second review of the plan and the changes that followed it. The
design specification describes the design with every fix applied, and the
last column names the run that must pass for each finding.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core 3 pops while slice 0 is gated. The pop reaches the slice in the
       same cycle as its wake, so the root gate opens one edge late and the
       pop is lost. A grant to a slice that has just gone idle is lost the
       same way.
     - serious
     - Pops, wakes and credit returns are captured by free-running flops
       ahead of the root gate. The grant's wake comes from ranking stage 2,
       and a grant in flight counts as work.
     - ``+test=idle``
   * - R2
     - Core 5 pops its 40-entry queue every cycle. Every grant on queue 5
       then misses because the pop takes the head, so a thief starves, and
       one miss already costs 12 cycles against the bound of 10.
     - serious
     - The pop takes entry 0 and the grant entries 1 to *k* from a second
       run register, and the head moves by 1 + *k*.
     - ``+test=head``, model/murphi/rxq_queue_head.m
   * - R3
     - Port 5 is stalled. A lane hold across the registered boundary comes a
       cycle late, so a descriptor in flight is overwritten, and the other
       seven cores of the slice get nothing while the port stays stalled.
     - serious
     - Home delivery runs on credits held in the slice, and a lane never
       holds.
     - ``+test=stall``
   * - R4
     - All work sits in slice 0 and 24 cores steal. A hit every three cycles
       adds four entries to the steal buffer, which drains one per cycle
       under strict priority, so it overflows and the slice's own cores get
       no pops.
     - serious
     - A slice is granted only with room in its steal buffer, and the lane
       alternates between the steal buffer and pops.
     - ``+test=storm``
   * - R5
     - One enqueue bus with a 5-bit queue number reaches four identical
       slices, so a descriptor for queue 13 is written into queues 5, 13, 21
       and 29.
     - serious
     - The steering unit decodes queue bits [4:3] into a valid for each
       slice.
     - ``+test=workload``, scoreboard of single delivery
   * - R6
     - In the idle run every ``core_steal`` is high and every queue is
       empty, yet each thief that missed is ranked again and a grant leaves
       almost every cycle, which wakes every slice.
     - serious
     - Only non-empty queues are ranked, no grant is made without a
       candidate, and the ranking is clocked only while a thief waits and
       some slice is busy.
     - ``+test=idle``, idle-power script
   * - R7
     - ``rst_n`` falls while core 7's port buffer holds two descriptors with
       ``core_ready[7]`` low. The buffer's gate is closed, so
       ``core_valid[7]`` stays high through the reset and an old descriptor
       is delivered after it. Pending pops in a gated slice survive too.
     - serious
     - The synchronised reset is ORed into every root and leaf enable, and
       the minimum reset length covers the synchroniser, the enables and
       the longest pipeline.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``
   * - R8
     - Boundary budgets of 25% and 75% for the grant, and 40% and 60%
       elsewhere, use the whole period. Only the 34 ps of uncertainty is left
       for about 40 ps of OCV and up to 100 ps of skew, so the grant's flat
       slack is -6 to -106 ps while each block passes alone, and hold at FF
       is worse.
     - serious
     - Budgets are taken net of uncertainty, a 30 ps skew bound between
       allocator and slice registers and 40 ps of OCV, with 55 ps of hold
       margin at partition ports.
     - flat-timing script at SS and FF on every layout, skew script
   * - R9
     - Full-load power is estimated near 7 mW with good leaf gating, while
       leakage at SS 100 C comes to about 1.15 mW, which alone exceeds the
       15% idle limit.
     - serious
     - Leakage is held to 8% of full-load power at SS 100 C and estimated
       from the first synthesis. RVT is used wherever slack allows and SLVT
       only where slack needs it.
     - idle-power script at SS and TT with leakage reported apart, from the
       first synthesis on
   * - M1
     - The steal latency left out the allocator lane flop, so its count was
       one cycle short.
     - minor
     - Recounted with the third ranking stage as the grant flop, 7 cycles
       with one spare for a crossbar stage.
     - ``+test=workload``, figure ``steal_latency_max``
   * - M2
     - A claim that starts at the grant misses the rankings already in the
       pipeline, so two thieves can be granted the same queue.
     - minor
     - A queue is claimed from its grant until its new occupancy reaches the
       ranking input, and the last stage checks claims again.
     - model/murphi/rxq_messages.m, ``+test=storm``
   * - M3
     - The allocator and the slices stack to 198 of 200 um, which leaves no
       room for the joint that 640 crossing nets need.
     - minor
     - A 6 um joint, a die of about 286 x 204 um, and slice and allocator
       pins placed facing each other by one script.
     - scripts/check_floorplan.py in CI
   * - M4
     - Outstanding pops counted in the slice differ from the host's count
       while descriptors wait in a port buffer.
     - minor
     - A pop is outstanding from its pulse to the transfer of a home
       descriptor at the port, and the allocator counts it.
     - ``+test=pops``
   * - M5
     - A single space bit cannot stop the enqueues already in flight, so a
       full queue would take a 65th to a 67th descriptor.
     - minor
     - The space bit falls at 64, and the queue holds 64 +
       ``PREFETCH_DEPTH`` descriptors.
     - ``+test=full``
   * - M6
     - A descriptor stalled before the table read sees a table write that
       was made after it was accepted.
     - minor
     - The table is read once at acceptance and a stall holds the result.
     - ``+test=full``
   * - M7
     - ``rx_ready`` and ``ring_in_ready`` stay high for one edge after a
       reset asserts, so logic that is entering reset can accept a transfer.
     - minor
     - Each ready is gated by its reset synchroniser one edge before the
       logic enters reset (see S2).
     - ``+test=reset_core``, ``+test=reset_both``
   * - S1
     - A stalled thief leaves stolen entries waiting for its steal credit in
       the slice's steal buffer. The buffer never empties, so no other thief
       can be granted from that slice.
     - serious
     - Each port has a stolen buffer of 4. A thief is granted only when it is
       empty and no steal of its own is in flight, so the steal buffer
       drains without credits.
     - ``+test=stall``, model/murphi/rxq_messages.m
   * - S2
     - The readies were gated by the first synchroniser flop, which may be
       metastable when the reset pin changes near an edge, so ``rx_ready``
       or ``ring_in_ready`` could be read at an undefined level.
     - serious
     - The readies are gated by the second synchroniser flop, and the logic
       is reset from a delay flop one edge later.
     - ``+test=reset_core``, ``+test=reset_ring``, ``+test=reset_both``, sign-off crossing check
   * - S3
     - With one home entry per port, the credit for a second home descriptor
       returns only after the first has left the port, so a pop made one
       cycle after another takes 9 cycles against the bound of 7.
     - serious
     - Each port has a home buffer of 5. Eight pops back to back are
       answered after 5, 5, 5, 5, 5, 6, 6 and 6 cycles, inside the bound of
       7, because the credit loop as built is one edge longer than five.
     - ``+test=pops`` (stream check on every core), figure
       ``pop_latency_max``
   * - S4
     - A core reset just long enough for the synchroniser, the enables and
       the pipelines (about 13 ``clk`` cycles) ended before the ring node had
       seen it and withdrawn its crossing request, so the core side could
       act on a stale request.
     - serious
     - The minimum ``rst_n`` length is 64 ``clk`` cycles, which covers the
       ring node's reaction, and after a reset the core side waits to see
       the request low.
     - ``+test=pops``, ``+test=reset_core``

Review of the branch clock gates
--------------------------------

The branch gates at the top (Clock gating and the idle condition) change
the clocking architecture after RTL freeze, so the changed plan was reviewed
again, by a reviewer with no part in it who read only the requirements and
the plan. Findings G1 to G12 follow, each with the answer that the plan now
gives and the run that covers it. The probed run is the extra bench run
``+test=idle`` with tb/rxq_gate_probe.sv, since the design's own bench may
not look inside the design.

.. list-table:: Findings on the branch gates
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Case
     - Severity
     - Answer
     - Covered by
   * - G1
     - A ring reset drops the request before the acknowledge, the bank gate
       closes and an access is left half done.
     - must fix
     - No RTL change: the acknowledge rises at most four edges after the
       trunk's copy of the request, and the shortest request is one ring
       cycle (8.9 ``clk`` cycles). The plan states the bound and its reason
       (Register banks).
     - probed run, ``crossing_reset_sweep``
   * - G2
     - The ring request is synchronised twice, in ``u_clock_root`` and
       ``u_csr``, and the copies reconverge through the gate enable.
     - should fix
     - The plan gives the reason: ``u_csr`` acts only on its own copy, the
       trunk's copy only opens the gate, and they differ by at most two
       edges.
     - sign-off crossings on the gated top (8 of 8), probed run
       ``report_crossings``
   * - G3
     - The enable of a branch gate is budgeted for ``pop`` alone.
     - should fix
     - A budget for every term at both kinds of gate (Branch gate enables);
       the gates stand in the south channel under each slice's clock pin
       and in the east column.
     - sign-off clock-gating checks in ``slack`` on the routed top
   * - G4
     - Skew at FF between the gated slice branches and the ungated
       allocator branch.
     - should fix
     - The slice pins are balanced to the allocator at SS; skew and hold at
       FF are judged, not tuned.
     - ``make clock-skew`` and ``make flat-timing`` at SS and FF, sign-off
       hold at FF
   * - G5
     - No method for balancing the bank branch against the steering unit
       and the allocator.
     - should fix
     - The tree builder balances it; the plan says so.
     - ``make clock-skew``, sign-off hold at FF
   * - G6
     - The branch, root and busy enables are not precise enough to check.
     - should fix
     - Equations with cycle indices (Slice branches).
     - probed run, the twin with the branch enables forced high compared
       every cycle, and the nesting check
   * - G7
     - The enqueue wake for a descriptor that waits for space.
     - should fix
     - ``enq_wake`` is loaded from every entry that waits, so it leads every
       ``enq_valid``; the plan's steering text now matches the RTL.
     - ``boundary_sweep`` and the enqueue-wake check in every cycle
   * - G8
     - Scan through gated branches.
     - should fix
     - ``scan_en`` drives every test enable, the synchronisers stay out of
       the chains, func mode holds ``scan_en`` at 0.
     - probed run, ``scan_shift_case``; ``make scan-shift``
   * - G9
     - The idle-power claim does not meet 15% by itself.
     - should fix
     - The plan marks its figures as estimates and names the threshold
       swap as the remaining step.
     - ``make idle-power-run`` on the final layouts
   * - G10
     - The idle stimulus is under-specified.
     - note
     - The plan gives the stimulus as the bench drives it.
     - probed run, idle-window edge counts and ``branch_close_case``
   * - G11
     - ``pop`` passes logic after the allocator's input flop.
     - note
     - The admission logic sits ahead of the input flop; ``pop`` and
       ``pop_drop`` are the flops.
     - ``+test=pops``, ``dropped_pop_case``
   * - G12
     - The register-access latency is stated as one edge and as two.
     - note
     - Two edges, given once; a ring response stays in its ring cycle.
     - probed run, ``report_crossings`` (5 to 6 edges, 4 in the twin)

Review of the release 1.1 floorplan
-----------------------------------

Release 1.1 derives the partitions' outlines again and keeps the top's die
and pins (Floorplan, Partition outlines of release 1.1), so the changed plan
was reviewed once more, by a reviewer with no part in it who was given the
requirements, the plan and the layout scripts. It worked area, pin counts,
channels, the joint, budgets, the clock and IR against the new outlines and
the first release 1.1 layouts, and found the faults P1 to P5. It found none
in the area figures (54.5% and 50.6% routed, both dies within the locked
goals), the SRAM column, the joint (640 pin pairs coincide), the channels,
the east strip or the power grids. It did not check IR drop, skew or flat
timing, which need runs.

.. list-table:: Findings on the release 1.1 floorplan
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Case
     - Severity
     - Answer
     - Covered by
   * - P1
     - The clock aims are release 1.0's, but both partitions have new
       trees, the allocator's clock pin moved 7.83 um north and the slices'
       pins 1.7 to 5.2 um across.
     - should fix
     - The aims are derived by script from flat timing of the built top
       (``make clock-aim``), the slices' from the register pairs across
       the joint and the allocator's from the top's own registers, and the
       top is built again with them (Clocks, runs/skew_closure.rst).
     - ``make clock-skew`` at SS and FF on both outlines, in
       ``make signoff``
   * - P2
     - The plan says the taller south channel relieves release 1.0's
       tightest routing, but the tightest gcells of the 1.1 tops still lie
       at the slices' south pins (94% and 95% at y = 17.1 to 19.4 um), and
       the widened regions hold few cells. One M2 gcell edge at the
       allocator's clock pin overflows in global routing.
     - should fix
     - The plan now says where the tightest routing is and that the wider
       regions serve as routing room. The overflow is one edge, which
       detailed routing clears. The steering unit's cells are placed by the
       placer in both columns, and the table of regions says so.
     - global route figures in runs/outline_1_1.rst; detailed routing and
       sign-off ``drc`` and ``routing``
   * - P3
     - The plan's north-pin figures (groups of 7.25 um from x = 24 um,
       232 um, one pin per 106.6 nm) are not those of the pins as placed,
       and cores 0 and 31 no longer stand over a slice.
     - should fix
     - The plan gives the pins as placed (8.996 um groups from 26.6 to
       314.3 um, spacings by layer) and the longest run inside the
       allocator (about 36 um).
     - the hand-off's pin comparison against release 1.0's pin files
   * - P4
     - The floorplan check bounds the east strip at 95% of the die
       (339.811 um), so a pin or cell between 339.552 and 339.811 um passes.
     - note
     - The check bounds it at the reduced outline's edge, 339.552 um.
     - case ``floorplan-top-strip-pin`` (fails as it must)
   * - P5
     - The pending rows on utilisation say the outline may not change, and
       the plan says the SRAMs are stacked with only their halos between
       them (the gaps are 3.12 um against 2.16 um of halo).
     - note
     - The rows are removed with the rebuilt partitions, and the plan gives
       the gaps.
     - ``make check-floorplan-routed``, sign-off ``goals``

Bench runs
----------

The testbench ``rxq_tb`` selects its run with ``+test=NAME``. This is the one
list of the runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives
   * - ``workload``
     - sustained ingress at one descriptor per cycle with pops and steal
       episodes, checked by the scoreboard, with the figures
       ``ingress_per_kcycle``, ``pop_latency_max`` and ``steal_latency_max``
       and the activity for power
   * - ``idle``
     - no traffic with every ``core_steal`` high (the activity for idle
       power), then pops and grants into gated slices, and a grant meeting a
       pop on a queue that empties
   * - ``head``
     - pop, grant and enqueue on one queue in one cycle over 44 offsets, a
       steal from a queue that its core drains, and the ranking rules
   * - ``full``
     - one queue full under sustained ingress, a table write during the
       stall, every queue filled to 64
   * - ``stall``
     - port 5 stalled beside busy ports of its slice, one stalled thief
       beside three others
   * - ``storm``
     - 24 thieves on one slice while its own cores pop
   * - ``pops``
     - 15 and 16 outstanding pops, ``pop_error`` over the ring, every
       register kind, remaps under traffic, back-to-back ring requests
   * - ``reset_core``
     - core reset mid-traffic with a stalled port, gated slices, a thief and
       a remapped table, accesses in the first cycle after, and a reset in
       each clock cycle of a ring write
   * - ``reset_ring``
     - ring reset mid-traffic, an abandoned crossing, a reset in each cycle of
       a ring write, a flit in the first cycle after
   * - ``reset_both``
     - both resets together at the minimum length with offsets, then a random
       sequence (seeds 1 and 2)
   * - ``mix``
     - random stalls on every port, steals, remaps and register traffic
       together

Every run starts with both resets at their minimum length. The gate-level
runs of sign-off repeat all of them from random start states and from all
ones.

The two Murphi models, model/murphi/rxq_messages.m for the messages and
model/murphi/rxq_queue_head.m for one queue head cycle by cycle, are run by
``make model``. The project's own scripts are scripts/check_floorplan.py and
the flat-timing, skew and idle-power scripts.
