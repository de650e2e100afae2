Skew between allocator and slices, and flat hold at FF
=====================================================

At the outline at RTL freeze the top's layout of commit f0afbac missed two
of the project's own targets. The skew between allocator and slice
registers was 33.7 ps at SS against the 30 ps that the partition budgets
allow, and flat timing at FF missed hold by 3.3 ps on ``scan_in[37]``.
Both were closed in the top's layout flow, without a change to a
partition. Figures come from ``make clock-skew`` and ``make flat-timing``
on each layout, with the top's netlist and SPEF extracted by
``signoff run signoff/rxq.toml --only parasitics`` and the partitions'
from their whole sign-off runs.

Cause of the skew
-----------------

The skew check now writes every register pair across the joint with its
signed skew (``pairs.tsv``). On the old layout the widest pairs were
slice 3's occupancy registers launching into the allocator's ranking
banks, 33.7 ps apart. The flow aimed the middle of each slice's registers
5 ps after the middle of the allocator's, but the registers that talk
across the joint are not the middle of the slice's tree. Its tree is
43 ps wide at SS and the occupancy outputs sit near its late end, so with
the middles level the slices were about 8 ps too late. The pairs are
narrowest with a slice's middle 6 to 10 ps ahead of the allocator's.

A second cause showed once the aim moved. A delay buffer at a slice's pin
gives 10 ps or more, so the balance could only land each slice within
about 10 ps, and the routed wires then put the slices up to 7 ps from
where the global route had them.

Cause of the flat hold miss
---------------------------

A port budget counts from the mean clock arrival of the level's
registers. The top's own timing sees the partitions as macros and takes
the mean over its own registers, while flat timing takes it over every
register of the block, so in flat timing the reference lands 10 to 15 ps
ahead at FF. The inputs that end at the top's registers with little more
than hold pads between (the top chains' ``scan_in[36]`` to ``scan_in[38]``,
and ingress) lost that much hold.

Fix
---

* The slices are aimed 8 ps ahead of the allocator
  (``flow/rxq/clock_views.tcl``).
* The last picoseconds come from sizing each slice's branch gate (LVT
  ``ICGx1`` to ``ICGx5``) and the buffer that drives the allocator's pin
  alone (LVT ``BUFx2`` to ``BUFx12f``) together, keeping the size whose
  gates leave the worst slice nearest its aim. This runs after the tree on
  the global route, and again on the routed wires, where the changed cells
  are legalised and their nets routed again (``flow/rxq/clock_route.tcl``,
  15 nets on the base outline).
* The layout flow gives ``rx_valid``, ``rx_data`` and ``scan_in[36]`` to
  ``scan_in[38]`` 20 ps more hold (``constraints/rxq.sdc``). Sign-off's
  constraints are unchanged.

Attempts
--------

.. list-table:: Base outline, own checks and the top's sign-off slack
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Layout
     - skew SS / FF (ps)
     - across levels SS (ps)
     - flat hold FF (ps)
     - top sign-off setup / hold (ps)
   * - f0afbac, middles level
     - 33.7 / 28.8
     - 66.5
     - -3.3 (``scan_in[37]``)
     - +18.5 / +7.8
   * - aim 9 ps ahead, no sizing
     - 30.2 / 20.3
     - 72.7
     - +1.2
     -
   * - with gate and driver sizing on the global route
     - 28.3 / 25.1
     - 73.0
     - -3.4 (``rx_data[35]``)
     -
   * - with ingress hold in the flow
     - 38.2 / 16.7
     - 74.1
     - +4.2
     -
   * - with sizing again on the routed wires (commit 3be52e2)
     - **28.6 / 18.4**
     - 75.5
     - **+5.2**
     - +34.7 / +8.0

The third row shows the second cause. The ingress hold moved the
placement, the slices came out of the tree up to 10 ps apart, and after
routing two of them were 7 ps off the global route's figure. Sizing on
the routed wires brought every slice within 2 ps of its aim. On the final
base layout flat timing gives +68.2 / +24.3 ps at SS and +312.2 / +5.2 ps
at FF.

Reduced outline
---------------

The same flow on the reduced outline (commit 3be52e2) lands every slice
within 6 ps of its aim in the layout's timer, but flat timing finds the
slices 15 to 27 ps ahead of the allocator, and the skew between them is
38.5 ps at SS (22.6 ps at FF passes). The aim rests on the layout's timer
reading the slices against the allocator as flat timing does, and three
errors of its own model came out when the two were set side by side at
the partitions' clock pins:

.. list-table:: Layout timer against flat timing, base outline at SS (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Error
     - allocator
     - slices
     - source
   * - register middle behind the pin, view mean over flat mean
     - +2.0
     - +12 to +14
     - the views' arcs span the earliest and latest register, not their mean
   * - pin arrival, flow's extraction over sign-off's
     - +1.6
     - -3.1 to -7.5
     - extraction of the top
   * - pin arrival, same SPEF, layout timer over flat timing
     - +5.7
     - +0.6 to +2.0
     - the view's pin load against the real clock net, on the allocator's
       40 um wire

On the base outline these errors cancel to within about 2 ps between the
allocator and the slices, which the 8 ps aim was set on. On the reduced
outline the allocator's driver stands at its pin, so the third error
should be small there (this was not measured).

The register pairs of the 3be52e2 layout show by how much. Shifting each
slice's clock later by d moves every pair launched by the allocator into
that slice by +d and every pair launched by the slice by -d, and the pairs
of each slice stay within 30 ps for d in these windows at SS: slice 0
+2.6 to +20.3 ps, slice 1 +8.5 to +24.5, slice 2 -0.6 to +17.3, slice 3
+4.8 to +14.0. All four meet at about +10 ps. The reduced outline's aim is
therefore 11 ps later than the base's, 3 ps behind the allocator in the
layout's timer (``SLICE_CLOCK_AIM`` in ``flow/rxq/config.mk``).

A slice can only be made later by a delay buffer at its pin, which gives
15 ps or more. A first try of the later aim put one on each slice, and the
routed-layout step then swapped two of them to SLVT to land nearer the
aim, which the plan's LVT tree does not allow; it was dropped unmeasured.
The flow now sizes a slice's delay buffer in LVT where it sizes the branch
gate (``BUFx2`` to ``BUFx12f``, on the global route and again on the routed
wires), and the step on the routed layout only reports. The base outline
has no delay buffers, and its layout is unchanged: a rebuild from a clean
clone with these scripts gives the same final DEF.

.. list-table:: Reduced outline, own checks and the top's sign-off slack
   :header-rows: 1
   :widths: 34 14 14 18 20

   * - Layout
     - skew SS / FF (ps)
     - across levels SS / FF (ps)
     - flat setup / hold, SS and FF (ps)
     - top sign-off setup / hold (ps)
   * - 3be52e2, the base's aim (8 ps ahead)
     - 38.5 / 22.6
     - 83.3 / 60.0
     - +54.4 / +24.3, +307.9 / +5.2
     - +34.4 / +7.9
   * - aim 3 ps behind, delay buffers trimmed to SLVT
     - not measured
     - not measured
     - not measured
     - not measured
   * - aim 3 ps behind, delay buffers sized in LVT (commit a48e1fd)
     - 27.2 / 18.2
     - 65.7 / 55.1
     - +29.5 / +23.9, +310.9 / +5.2
     - +29.5 / +7.7
   * - the same, every clock cell in LVT (commit 64f0262)
     - **27.2 / 17.8**
     - 67.5 / 55.1
     - +32.7 / +23.9, +309.4 / +5.2
     - +32.0 / +7.7

The layout of a48e1fd has one LVT ``BUFx6f`` at each slice's pin and the
allocator's pin driven by ``BUFx4``, but placement repair had left five
clock gates of the top in RVT: the branch gates of slices 0 and 1, two
counter gates in ``u_csr`` and a steering hold gate. The base outline has
none. The routing stage now swaps every clock cell reached from the clock
pins that is not LVT to its LVT twin before it sizes the branches on the
routed wires (``clock_tree_to_lvt`` in ``flow/rxq/clock_views.tcl``); on
the base outline it swaps nothing and the final DEF is unchanged. On the
reduced outline the slices' delay buffers then size to ``BUFx12f``,
``BUFx4``, ``BUFx6f`` and ``BUFx6f``, and all 307 clock cells are LVT.
The figures of the last two rows come from ``signoff run
signoff/rxq_reduced.toml --only parasitics`` and ``--only
slack,frozen,clocks,electrical,levels`` (all passed) and from ``make
clock-skew`` and ``make flat-timing`` with ``TOP_OUTLINE=reduced`` on that
extraction, with the partitions' netlists and parasitics from their whole
sign-off runs. The widest pairs at SS are slice 3's: -27.2 ps from the
allocator into the slice, and -23.5 ps from the slice into the
allocator. At a48e1fd setup at SS was +29.5 ps in both flat timing and the
top's sign-off, on one path inside the top: from the core reset's delay flop
(clock edge at 450 ps, at the end of the tree) to the enable of slice 1's
branch gate (clock edge at 108 ps, near the root), then an RVT gate; with
the gate in LVT it is +32.0 ps. The worst setup path
across a partition boundary has +74.0 ps (``core_ready[11]`` into the
allocator). Not tried: a balance that times the routed top with
sign-off's own extraction, or flat timing, in the loop.

Release 1.1: aims derived by script
-----------------------------------

Release 1.1 rebuilt both partitions in smaller outlines, which gave them
new clock trees and moved their clock pins, so release 1.0's aims (8 ps
ahead on the base outline, 3 ps behind on the reduced, read from one
layout each) no longer held. The aims are now derived by
``make clock-aim`` (scripts/clock_aim.py) from flat timing of a built top
at SS: each slice moves from where the balance put it (its aim plus the
miss in the top's clock report, ``make clock-offsets``) by the middle of
the window of its register pairs across the joint, and the allocator is
levelled with the mean of the top's registers when the skew across the
hierarchy exceeds 75 ps. The windows themselves are set by the partitions'
trees: 38.0, 40.4, 42.6 and 45.3 ps for slices 0 to 3 at SS, so the least
pair skew that any aim can give is 22.6 ps.

.. list-table:: Derivations, figures from ``make clock-skew`` at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Tops built with
     - base: pairs / across levels (ps)
     - reduced: pairs / across levels (ps)
   * - release 1.0's aims, allocator free (commit 9199b2e)
     - 31.8 / 63.6
     - 40.0 / 96.7
   * - first derivation, allocator levelled (2a17221)
     - 29.7 / 57.5
     - 30.8 / 76.1
   * - second, from where the slices landed (6cbe13e, d44a163)
     - 23.4 / 51.6
     - 28.4 / 81.1, then 28.9 / 80.5
   * - the same aims after the allocator's port ECO, which changed its
       views, so the tops were placed anew
     - 33.3 / 50.8
     - 29.2 / 48.8
   * - third, from those tops, allocator free (29aa98d)
     - 30.6 / 61.6
     - 24.4 / 45.8
   * - the same aims with a delay buffer sized together with its branch
       gate (416edf2)
     - 26.5 / 59.1
     - 24.4 / 45.8
   * - the same after the allocator's port buffers moved to its pins,
       which changed its views again (c6814c4)
     - 34.2 / 40.8
     - 24.0 / 66.1
   * - fourth, base from those tops (with 6 ps per delay buffer)
     - 31.7 / 50.9
     -
   * - no allowance per delay buffer, base aims derived again (c3b042a)
     - **23.6 / 38.7**
     - **29.1 / 56.0**

Three things kept the balance from the aims. First, levelling the
allocator with the top's registers put a 15 to 25 ps delay buffer at its
pin, and the slices then followed it in steps as coarse, up to 9 ps from
their aims; the allocator is now levelled only when the skew across the
hierarchy exceeds 75 ps, which no release 1.1 top reached. Second, a
buffer's sizes alone lie 3 to 5 ps apart; it is now sized together with
the branch gate that drives it. Third, the balance took 6 ps off a
slice's aim for each delay buffer at its pin, a figure from release 1.0's
layout. On the base top of c6814c4, slice 0 (no buffer) and slice 3 (one
buffer) stood 9.3 ps apart against their aims in the layout's timer but
only 1.6 ps apart in flat timing, so flat timing read the buffer about
2 ps faster, not 6 ps slower, and the allowance kept slice 0 from the
buffer that it needed (10.3 ps short). Without it every base slice takes
one buffer and lands within 1.2 ps of its aim.

Each change of the allocator's views placed the tops anew, with trees
40 to 60 ps apart in latency, so the aims were derived again from each.
The reduced outline kept the aims derived from the tops of d44a163; with
the tops of c3b042a it leaves 29.1 ps at SS, 0.9 ps inside the limit; at FF it
leaves 15.3 ps, and 27.2 ps across the hierarchy. The figures of the final
layouts in the release run are in runs/release.rst.

Release 1.2: the allocator's clock pin
--------------------------------------

Every change of a partition's views needed new aims, because the layout's
timer and flat timing disagreed about where the allocator's registers are
clocked, by 4 to 14 ps. The disagreement was measured on the release 1.1
layouts of commit 98ed61d (the release run's build), with the layout's
timer run on the routed tops as ``make clock-offsets`` runs it, and flat
timing with the inputs of ``make clock-skew``. It splits into four parts:

.. list-table:: Allocator, layout timer less flat timing, release 1.1 (ps)
   :header-rows: 1
   :widths: 48 13 13 13 13

   * - Part
     - base SS
     - base FF
     - reduced SS
     - reduced FF
   * - flat timing drops the wire across the partition's pin
     - +4.5
     - +3.7
     - +11.5
     - +9.7
   * - middle of the view's clock arcs against the register mean
     - +0.6
     - +1.7
     - +1.7
     - +1.7
   * - the flow's extraction of the top against sign-off's
     - -1.2
     - -0.7
     - +0.3
     - -0.2
   * - the rest (views from the flow's partition SPEF, two timers)
     - +0.5
     - -0.1
     - +0.5
     - -0.1
   * - **total**
     - **+4.3**
     - **+4.6**
     - **+14.0**
     - **+11.2**

The largest part was in the project's own flat timing, not in the layout.
The timer joins no parasitics across a hierarchical pin, so the
allocator's first clock cells took the driver's own arrival and slew
(78.4 ps and 10.3 ps at SS on the base top), and the driver saw only the
top's wire, 2.8 fF, against 4.7 fF in the layout's timer. With the
allocator's clock net hung on the top's net at the pin, both timers give
88.2 ps at the pin on the same SPEF. The reduced top's allocator driver
is a ``BUFx5`` on a 13.2 fF net with 8.8 ps of wire delay, which is why
its part is the largest; the release 1.1 record expected it to be small
there without measuring it. The view's pin load was right (2.75 fF
against 2.72 fF of wire and gates inside).

The views' part is larger on the slices, whose trees are lopsided: at SS
the mean of a slice's registers lies 7.5 ps below the middle of its
earliest and latest, which is all that the timing model's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give.

Fix
~~~

* Flat timing and the skew check read a copy of the top's SPEF in which
  each partition's clock net is joined to the top's net at the pin
  (``scripts/join_clock_spef.py``, run by ``scripts/hierarchy.mk``).
* Each partition's view is written with a table of its registers' mean
  clock latency by slew at the pin (``LEVEL_CORNER.clock``, from
  ``flow/common/write_views.tcl``), and the top's balance reads it in
  place of the middle of the arcs (``flow/rxq/clock_views.tcl``). A view
  without the table falls back to the arcs with a warning.

.. list-table:: Layout timer less flat timing on the release 1.1 layouts (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - base SS
     - base FF
     - reduced SS
     - reduced FF
   * - allocator, before
     - +4.3
     - +4.6
     - +14.0
     - +11.2
   * - allocator, after
     - -0.7
     - -0.8
     - +0.7
     - -0.2
   * - slices, before
     - +7.7 to +8.6
     - +4.5 to +4.9
     - +5.9 to +8.4
     - +3.4 to +4.8
   * - slices, after
     - -0.9 to +0.2
     - -1.5 to -0.8
     - -2.6 to -0.9
     - -2.8 to -1.2

What is left, 1 to 3 ps on the reduced slices, is the extraction of the
top in the flow against sign-off's, and the views' being written from the
flow's partition SPEF. The views cannot remove it; sign-off's extraction
in the loop would. Signal nets that cross a partition pin lose their far
wire in flat timing the same way; they were not joined or measured.

On the final layouts of release 1.2 the two timers agree within 1.1 ps at
every partition (layout timer from ``make clock-offsets``, flat timing the
mean of ``make clock-skew``'s arrivals, at SS; the fast corner was not
compared):

.. list-table:: Register mean at SS, final layouts of release 1.2 (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Top, timer
     - allocator
     - slice 0
     - slice 1
     - slice 2
     - slice 3
     - top
   * - base, layout timer
     - 389.3
     - 382.0
     - 382.4
     - 382.0
     - 384.0
     - 403.5
   * - base, flat timing
     - 388.8
     - 381.4
     - 382.2
     - 382.1
     - 384.2
     - 406.1
   * - reduced, layout timer
     - 368.6
     - 360.2
     - 360.7
     - 358.6
     - 358.7
     - 371.6
   * - reduced, flat timing
     - 368.3
     - 359.4
     - 360.3
     - 357.5
     - 358.2
     - 371.7

The aims were derived once more on each outline with the fix in place
(``make clock-aim``; commits 27e960c and 9c64909) and now lie within
4.5 ps of each other between the outlines, against 9 to 12 ps before.

.. list-table:: Skew of the final layouts of release 1.2 (``make clock-skew``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - base SS / FF
     - reduced SS / FF
   * - between allocator and slice registers (30 ps)
     - 27.1 / 24.6 ps
     - 24.2 / 15.3 ps
   * - across the hierarchy (100 ps)
     - 48.9 / 38.8 ps
     - 42.3 / 27.4 ps

The reduced outline, 0.9 ps inside the limit in release 1.1, now keeps
5.8 ps. The base outline keeps 2.9 ps: its top was placed once more after
its aims were derived (the placement's removal of three gates that drove
nothing), and its slices then landed up to 2 ps from their aims.
