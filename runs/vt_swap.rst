Threshold swap ECO
==================

On the first-floorplan layouts the idle-power check read 19.03% of
full-load standard-cell power at SS against the specification's 15%.
Leakage was 1.90 of the 2.91 mW idle, most of it in SLVT combinational
cells. Synthesis had given the slice 108 SLVT cells, and the layout
flow's repair left 1,242 after routing (allocator 2,486 and 2,582, top 54
and 1,506), because the layout tool's timer then read port paths up to
60 ps worse than sign-off. ``make eco-vt-<level>`` now moves cells to the
higher-Vt twin of the same footprint wherever the slow corner's setup
slack allows. It runs after the level's other ECOs and before its views
(``flow/common/eco_vt_swap.tcl`` in the layout tool,
``flow/common/eco_vt_find.tcl`` in the open timer).

Method
------

The stage swaps the database that the finish stage reads
(``6_1_fill.odb``), so that the ECO section's finish writes the report,
DEF, netlist, SPEF and GDS again. It keeps its input as
``eco_vt_input.odb``. A second run swaps that copy again, unless the
finish stage or another ECO has written a newer database since, which
then becomes the input.

The layout tool only exports the layout, its extraction and the list of
views that the flow reads, and then applies the swaps. Every timing
decision is taken in the open timer on that export, one corner and one
mode a session, with sign-off's constraints of each mode. The steps are:

#. At FF in each mode, the worst slacks and every end under 15 ps are
   recorded, and LVT and SLVT flops with less than 15 ps of hold are
   listed. A higher-Vt flop asks up to 14 ps more hold at FF, so those
   flops keep their flavour.
#. At SS in shift mode, the figures are recorded.
#. At SS in functional mode, the swaps are chosen. A candidate is a
   timed cell with LVT and RVT twins that drives no clock net, so the
   tree buffers and clock gates stay, and that is not a held flop. SLVT
   cells move to LVT first, then every LVT cell, old or new, to RVT. Each
   pass swaps in batches of 2,000, 200, 20 and 1 cells, in order of
   slack. After a batch, a cell with less than 16 ps on any of its pins
   goes back, and the whole batch goes back if any end falls below its
   floor (16 ps, or its own slack where that was less). What went back
   is tried again in the smaller batches.
#. The layout tool swaps the masters after comparing their outlines and
   pin shapes, writes ``eco_vt.odb`` and extracts the layout again.
#. At SS and FF in both modes, every end under the 15 ps margin must
   keep its floor within 0.1 ps at setup and 1.0 ps at hold, and no slew
   or load miss may be new. Only then does ``eco_vt.odb`` become
   ``6_1_fill.odb``.

``ECO_VT_ARGS`` passes other margins (``ECO_VT_SETUP_KEEP``,
``ECO_VT_HOLD_KEEP``) and ``ECO_VT_MODES`` the modes.

Four things found during the runs shaped the method:

* The open timer's kept worst slack went stale after many cell swaps. It
  read -366 to -1,235 ps where a full update of the same state read
  +15.0 ps, so every check searches the paths again.
* Extracting the swapped layout again moved one port path by 0.23 ps
  (``core_data[1033]``, 15.07 ps with the old SPEF, 14.84 ps with the new
  one). The choice is therefore made against 16 ps.
* The twins' smaller input pins speed their drivers. A flop whose loads
  were swapped launched 0.4 ps earlier at FF, and a scan-in end 11 ps
  above its hold limit lost 0.5 ps. The largest loss of an end under the
  hold margin in any run was 0.59 ps.
* The scan enable is constant in both sign-off modes, so its buffer tree
  lies on no timed path there, while the layout's own constraints time
  it at 40% of the period. A first run on the top swapped that tree, and
  the final report's worst setup (``scan_en`` into ``u_ring``) went from
  -47.7 to -180.5 ps. Cells that no path of the functional mode passes
  through now stay as they are.

First-floorplan partitions
--------------------------

The slice (slice-13 with its clock-slew ECO) and the allocator (alloc-16
with its hold ECO), copied from the first floorplan:

.. list-table:: Cells swapped
   :header-rows: 1

   * - Class
     - Slice
     - Allocator
   * - combinational, SLVT to LVT
     - 69
     - 357
   * - combinational, SLVT to RVT
     - 1,044
     - 1,871
   * - combinational, LVT to RVT
     - 3,011
     - 7,037
   * - flops, SLVT to LVT
     - 7
     - 18
   * - flops, SLVT to RVT
     - 36
     - 20
   * - flops, LVT to RVT
     - 112
     - 907
   * - total, of candidates
     - 4,279 of 4,698
     - 10,210 of 10,942
   * - flops held for hold at FF
     - 9
     - 497

.. list-table:: Worst slack in the open timer, before and after (ps)
   :header-rows: 1

   * - Check
     - Slice
     - Allocator
   * - setup, SS, functional
     - 104.0 / 16.0
     - -14.1 / -13.8
   * - hold, SS, functional
     - 35.4 / 35.2
     - 17.4 / 16.9
   * - setup, SS, shift
     - 9,072.0 / 9,065.0
     - 5,423.2 / 5,423.2
   * - hold, SS, shift
     - 43.0 / 63.2
     - 26.5 / 26.2
   * - setup, FF, functional
     - 260.1 / 223.0
     - 157.9 / 142.9
   * - hold, FF, functional
     - 10.4 / 10.4
     - 6.0 / 6.0
   * - setup, FF, shift
     - 9,297.5 / 9,281.9
     - 5,633.3 / 5,633.5
   * - hold, FF, shift
     - 17.0 / 26.2
     - 10.1 / 9.9

The allocator's worst setup at SS is ``scan_in[0]`` into
``u_rank.g_bank[0].held[23]/SI``, timed against the scan budgets that
the constraints took after this layout was signed off. None of its cells
changed, and the path gained 0.3 ps from lighter loads. Every other end
of the allocator under 15 ps kept its slack, and no check found a slew or
load miss.

.. list-table:: Leakage by scripts/leakage.tcl, default activity (mW)
   :header-rows: 1

   * - Level
     - SS before
     - SS after
     - TT before
     - TT after
   * - slice
     - 0.1978
     - 0.0739
     - 0.0262
     - 0.0071
   * - allocator
     - 0.4486
     - 0.2801
     - 0.0519
     - 0.0277

SLVT cells fell from 1,242 to 86 in the slice and from 2,582 to 316 in the
allocator. What stays is mostly the scan enable's tree, which no sign-off
mode times: 267 of the allocator's 316 SLVT cells lie in its fan-out, and
the 316 leak 60 uW at SS. The allocator's RVT flops (19,729 cells,
76 uW at SS) are now its largest leakage.

A first version of the stage, which also swapped the cells on no timed
path (4,670 in the slice and 10,627 in the allocator), was measured with
the workload and idle activity of the first-floorplan netlists. The swap
changes no function and no name, so that activity still applies:

.. list-table:: Standard-cell power at SS with the bench's activity (mW), first version
   :header-rows: 1

   * - Instance
     - Full before
     - Full after
     - Idle before
     - Idle after
     - Idle leakage before
     - Idle leakage after
     - Ratio before
     - Ratio after
   * - ``u_alloc``
     - 5.6400
     - 5.3360
     - 0.7981
     - 0.4713
     - 0.6005
     - 0.2784
     - 14.15%
     - 8.83%
   * - ``u_slice0``
     - 1.9020
     - 1.7103
     - 0.3193
     - 0.1373
     - 0.2545
     - 0.0743
     - 16.79%
     - 8.03%

With the top's own cells unchanged (2.0361 mW full, 0.8385 mW idle) and
the four slices measured each in its own scope, the block then came to
1.859 mW idle against 14.243 mW full at SS, 13.05% (19.03% before), and
7.80% at TT (8.63% before). Idle leakage was 0.86 mW, 6.0% of full load.

Layouts at the outline at RTL freeze
------------------------------------

The levels were rebuilt at the outline at RTL freeze while this stage was
being written, with the layout timer brought within 10 ps of sign-off on
port paths. Their repair leaves far fewer low-Vt cells, so the stage finds
less to do. It ran on copies of the rebuilt slice (with its clock-slew
ECO), allocator (with its hold ECO) and top, the top against the views of
the swapped partitions.

.. list-table:: Rebuilt levels
   :header-rows: 1

   * - Figure
     - Slice
     - Allocator
     - Top
   * - SLVT and LVT cells before
     - 27, 801
     - 18, 1,906
     - 1,038, 1,116
   * - candidates, of them on no timed path
     - 477, 256
     - 281, 7
     - 1,967, 249
   * - flops held for hold at FF
     - 0
     - 0
     - 11
   * - swapped: SLVT to LVT, SLVT to RVT, LVT to RVT
     - 17, 10, 160
     - 5, 13, 236
     - 159, 685, 791
   * - setup, SS, functional (ps)
     - 73.7 / 15.8
     - 27.7 / 16.8
     - 11.3 / 12.7
   * - hold, FF, functional (ps)
     - 6.7 / 6.7
     - 6.0 / 6.0
     - 10.4 / 10.4
   * - leakage at SS, default activity (mW)
     - 0.0469 / 0.0438
     - 0.1734 / 0.1717
     - 0.1199 / 0.0751
   * - leakage at TT, default activity (mW)
     - 0.0039 / 0.0035
     - 0.0142 / 0.0140
     - 0.0163 / 0.0088

The swapped counts include the flops (2, 3 and 34 of them). In shift mode
the partitions' hold figures did not change, and setup kept at least
5.48 ns. At the top, setup in shift mode fell from 628.9 to 575.0 ps at
SS, and the final report's worst setup stayed at -47.7 ps (``scan_en``
into ``u_ring``, as before the swap). The stage took 9, 8 and 5 minutes on 4 threads,
finish and GDS included.

Sign-off's slack and electrical checks pass on the swapped slice and
allocator (``signoff run ... -D build=... --only slack,electrical``):

::

    rxq_slice  PASS  slack  36 of 36 items passed   setup_slack_ns=0.024931 hold_slack_ns=0.006811
    rxq_alloc  PASS  slack  30 of 30 items passed   setup_slack_ns=0.022471 hold_slack_ns=0.00521

Sign-off read the slice's worst setup 9 ps better than the open timer on
the flow's extraction (``grant_queue[0]`` into
``g_queue[3].u_occupancy.space``, 24.9 against 15.8 ps), and the
allocator's worst hold 0.8 ps worse (5.2 against 6.0 ps).

The bench's idle and workload activity of these netlists gives, at SS:

.. list-table:: Standard-cell power at SS with the bench's activity (mW)
   :header-rows: 1

   * - Instance
     - Full before
     - Full after
     - Idle before
     - Idle after
     - Idle leakage before
     - Idle leakage after
   * - ``rxq`` (own cells)
     - 1.8333
     - 1.7441
     - 0.4393
     - 0.3682
     - 0.1590
     - 0.0883
   * - ``u_alloc``
     - 4.4362
     - 4.4333
     - 0.3962
     - 0.3931
     - 0.2082
     - 0.2051
   * - each slice
     - 1.4238 to 1.4913
     - 1.4192 to 1.4867
     - 0.1138
     - 0.1097
     - 0.0614
     - 0.0573
   * - block
     - 12.1139
     - 12.0036
     - 1.2907
     - 1.2001
     - 0.6128
     - 0.5226

Idle power of the block falls from 10.65% to 10.00% of full load at SS
(6.24% to 6.16% at TT), and idle leakage from 5.1% to 4.4% of full load.
The top's own cells still read 21.11% idle against their full load
(23.96% before), since their idle power is mostly the clock trunk.

Flow repair
-----------

``ASAP7_USE_VT = LVT RVT SLVT`` only makes LVT the flavour of the flops,
clock buffers, ties, fill and taps that the platform picks; the repair
chooses from all three flavours alike. Barring SLVT in ``FLOW_DONT_USE``
and freeing it for a last setup repair after the tree, as the clock-tree
repair already does with the hold cells, would keep SLVT to the paths that
need it. With the layout timer within 10 ps of sign-off, the repair
already leaves 27 SLVT cells in the slice (1,242 before) and 18 in the
allocator (2,582), although synthesis gives the allocator 2,659, and the
stage then wins only 3.1 and 1.7 uW at SS there. The top comes out of its
repair with 1,038 SLVT cells. After the stage 194 remain, 188 of them in
the scan enable's fan-out, and there barring SLVT in the flow would still
save leakage.

Not checked
-----------

* No whole sign-off run was made on a swapped layout, and none at all on
  the swapped first-floorplan partitions or on the swapped top. DRC and
  LVS of the new GDS were not run. The twins differ only in their implant
  layers, the GDS merge found no orphan cell, and the flow already places
  the three flavours side by side.
* Flat timing across the levels, clock skew and clock-pin slew were not
  run again. The tree is unchanged, but swapped flops have smaller clock
  pins, which moved one leaf's arrival by 0.02 ps.
* The first-floorplan idle figures come from the first version of the
  stage and the activity of those netlists. They were not repeated,
  because that activity has since been replaced by the rebuilt netlists'.
* What stays at a low Vt: the clock tree and clock gates, the scan
  enable's tree, and the flops held for hold (497 in the first-floorplan
  allocator, none in the rebuilt partitions, 11 at the rebuilt top).
