Layout timer against sign-off
=============================

The layout flow repairs with its own timer, two corners in one session,
while sign-off times each corner in a session of its own in the open
timer. On port paths the flow's timer read up to 60 ps worse than
sign-off (setup at SS, hold at FF), so the flow padded ``core_ready`` in
the allocator, and the top's ports, with hold buffers that sign-off does
not need. This record finds the cause on the same paths in both timers,
gives the fix and counts the hold buffers before and after it.

Method
------

The routed allocator (alloc-16 with its hold ECO) and the routed top
(top-17) were timed three ways:

* sign-off's own reports of those layouts (``report.json`` and the
  timing folder of each level under ``build/signoff/``),
* the open timer with sign-off's settings, taken from the STA script that
  sign-off generated (its libraries for the corner, its database and
  SPEF, the functional SDC, propagated clocks, on-chip variation), one
  corner a session,
* the layout tool loaded as the flow loads it (the flow's load script
  with ``CORNERS = slow fast``, the settings that the hook left in the
  database, the final SDC, and the flow's SPEF read for each corner).

The open timer gave sign-off's slack on every path below to 0.1 ps. The
scan ports are left out of the group figures, since their budgets changed
in the constraints after these layouts were signed off.

Paths
-----

The allocator's ten worst port paths at SS setup and at FF hold, as
sign-off reports them. "Flow before" is the flow's timer as the flow
loaded it, "flow after" the same timer on the same layout with the fix
below.

.. list-table:: Allocator port paths (slack in ps)
   :header-rows: 1

   * - Check
     - Start
     - End
     - Sign-off
     - Flow before
     - Flow after
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_home.head_valid/D``
     - 10.2
     - -14.5
     - 6.0
   * - SS setup
     - ``core_ready[11]``
     - ``g_port[11].u_port.u_stolen.body_count[2]/D``
     - 11.6
     - -14.1
     - 7.3
   * - SS setup
     - ``core_ready[22]``
     - ``u_steal.remaining[22][1]/D``
     - 22.7
     - -3.3
     - 20.0
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_stolen.head_valid/D``
     - 23.6
     - -4.0
     - 19.6
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_stolen.body_count[0]/D``
     - 26.6
     - 2.7
     - 22.4
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_home.read_pointer[1]/D``
     - 27.7
     - 11.0
     - 24.4
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_home.body_count[0]/D``
     - 27.9
     - 13.5
     - 25.3
   * - SS setup
     - ``core_ready[2]``
     - ``g_port[2].u_port.u_stolen.body_count[2]/D``
     - 28.4
     - 12.6
     - 24.0
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_home.read_pointer[0]/D``
     - 28.8
     - 13.8
     - 25.9
   * - SS setup
     - ``core_ready[6]``
     - ``g_port[6].u_port.u_home.body_count[2]/D``
     - 28.8
     - 7.8
     - 26.1
   * - FF hold
     - ``core_ready[20]``
     - ``u_request.pop[20]/D``
     - 4.2
     - -36.7
     - 8.3
   * - FF hold
     - ``core_ready[0]``
     - ``g_port[0].u_port.u_home.read_pointer[1]/D``
     - 5.0
     - -34.8
     - 8.3
   * - FF hold
     - ``core_ready[31]``
     - ``g_port[31].u_port.turn_stolen/D``
     - 5.1
     - -31.8
     - 6.7
   * - FF hold
     - ``core_ready[0]``
     - ``g_port[0].u_port.u_home.head_valid/D``
     - 5.2
     - -33.3
     - 8.4
   * - FF hold
     - ``result_count[7]``
     - ``u_steal.remaining[21][1]/D``
     - 5.3
     - -31.3
     - 7.7
   * - FF hold
     - ``core_ready[0]``
     - ``g_port[0].u_port.u_home.write_pointer[1]/D``
     - 5.5
     - -33.1
     - 8.8
   * - FF hold
     - ``core_ready[0]``
     - ``g_port[0].u_port.u_home.write_pointer[0]/D``
     - 5.6
     - -33.6
     - 9.0
   * - FF hold
     - ``core_ready[24]``
     - ``g_port[24].u_port.u_stolen.read_pointer[1]/D``
     - 6.1
     - -29.0
     - 6.7
   * - FF hold
     - ``core_ready[24]``
     - ``g_port[24].u_port.u_stolen.write_pointer[0]/D``
     - 6.2
     - -28.6
     - 6.7
   * - FF hold
     - ``core_ready[24]``
     - ``g_port[24].u_port.u_stolen.read_pointer[0]/D``
     - 6.3
     - -28.9
     - 6.8

The same comparison over the 200 worst paths of each group at both
levels, as the flow's slack less sign-off's (a negative figure means that
the flow reads worse):

.. list-table:: Flow less sign-off over the 200 worst paths of each group (ps)
   :header-rows: 1

   * - Level
     - Group
     - Sign-off worst
     - Before
     - After
   * - allocator
     - inputs, SS setup
     - 10.2
     - -49.8 to -5.3
     - -7.6 to 2.0
   * - allocator
     - outputs, SS setup
     - 67.3
     - -108.4 to -34.5
     - -8.4 to 3.4
   * - allocator
     - inputs, FF hold
     - 4.2
     - -64.9 to -6.7
     - -0.4 to 4.7
   * - allocator
     - outputs, FF hold
     - 6.9
     - -55.8 to -16.7
     - -2.8 to 3.1
   * - top
     - inputs, SS setup
     - 20.2
     - -162.9 to -15.1
     - -6.8 to 5.7
   * - top
     - outputs, SS setup
     - 52.5
     - -107.8 to -104.8
     - -3.6 to -3.2
   * - top
     - inputs, FF hold
     - 4.5
     - -50.1 to -11.7
     - -3.0 to 2.6
   * - top
     - outputs, FF hold
     - 52.3
     - -35.5 to -10.2
     - -1.5 to 3.5

Paths between registers were off too. Over the allocator's 29,161 ends
under 100 ps at FF hold, the flow read -61.8 to 0.9 ps from sign-off
(median -7.9) before the fix and -3.4 to 5.4 ps after it.

Cause
-----

There are two causes, one for every path and one for outputs alone.

The hook that the flow applies to its first database asked the layout
tool to aim its timing at sign-off with the tool's defaults, which below
1.2 V model a sign-off with crosstalk: late edges are put off and early
edges hastened by switching neighbours, late data is scaled by a factor
of 0.94, a gate's inputs that carry one signal switch together, and port
delays grow with a missed clock. Sign-off times by the libraries' tables
alone. On the worst hold path the clock agrees to 2 ps and the data does
not:

::

    core_ready[20] to u_request.pop[20]/D, FF hold      flow     sign-off
      input76/Y (BUFx2_ASAP7_75t_SL)                      4.62     14.82
      _062366_/Y (AOI221xp5_ASAP7_75t_R)                  6.67     23.56
      _062517_/Y (NOR2xp33_ASAP7_75t_R)                   3.83     13.73
      data arrival time                                 138.58    181.16
      slack                                             -36.69      4.23

At SS setup the same model makes the data late instead (``input92``
43.29 ps against 33.43, 6.03 ps of wire into the register's D pin
against 0.07), so ``core_ready[6]`` to ``head_valid`` read -14.5 ps
against 10.2.

The layout tool also takes the reference pin of an output delay for a
capturing register: the pin's early arrival for setup and its late one
for hold, less the pessimism of the tree that it shares with the launching
register. Sign-off takes the late arrival for setup and the early one for
hold, as it does for inputs, without that credit. The difference is the
spread of the derates on the reference pin's own branch of the tree:

::

    grant_thief[19], FF hold                           flow     sign-off
      reference pin arrival                          165.18    139.99
      clock reconvergence pessimism                   -7.27      0.00
      data required time                             220.90    202.99

    core_data[1714] at the top, SS setup               flow     sign-off
      reference pin arrival                          444.77    519.36
      clock reconvergence pessimism                   12.48      0.00
      slack                                           -7.34     52.54

On top-17 this put every ``core_data`` output 31 ps worse at FF hold and
105 ps worse at SS setup. The top's hold cells of that layout sit on
``rx_data`` (645), ``scan_en`` (455) and the steering unit, ring and
register node, and one on ``core_data``.

The other settings in which a flow and sign-off can differ were checked
and are not the cause. Derates come from the same file (5 % early and
late on cells and nets) in both timers. The libraries are the same at
each corner, the top takes the partitions' slow and fast views at the
right corner, and drivers and loads come from the same constraints (the
flow takes the fast corner's port driver from the slow library, 1.4 ps at
the port). The flow's final figures read the SPEF once for each corner,
and the clocks are propagated in both. The flow's own extraction gives 5
to 7 % more capacitance than sign-off's on the allocator's port nets:
with sign-off's SPEF in the flow's timer the worst paths moved by up to
5 ps.

Fix
---

The fix is in the tool's hook and make include, the flow's wire file and
the layout constraints. No ``config.mk`` changes: the margins stay at
``SETUP_SLACK_MARGIN = 10`` and ``HOLD_SLACK_MARGIN = 5``.

* The hook aims at sign-off by tables alone (no crosstalk, data scaled
  by 1, no port growth), times a gate's inputs one by one, and estimates
  wires from the extraction rules that sign-off extracts with. The last
  two settings are not kept in the database, so the flow's wire file
  reads the hook at every load of a design (``TIMING_SETTINGS_TCL``,
  which the tool's make include sets).
* The layout constraints of the allocator and the top move each output
  delay that names a reference pin, port by port, by the difference
  between the two timers on the port's worst path at the corner that
  binds the check (slow for setup, fast for hold). The reference pin
  stays, so the delays still follow the tree. The shift is taken when the
  flow reads the constraints again after the clock tree.

The estimates matter because the repairs after the tree and after global
routing time estimated wires. Over the 200 worst port paths of each group,
the allocator's estimated hold at global routing read up to 40 ps better
than the open timer found on the finished layout, and its setup up to
45 ps worse, with the platform's wire values. With the extraction rules
hold read up to 8 ps better and setup up to 23 ps worse.

Two other forms of the fix were tried and dropped. With the platform's
wire values in the estimates the allocator took 2,374 hold buffers and
left one port end at -5.7 ps in the open timer. With each output delay
stated against the clock's own port, which timed the finished layouts
as closely, the top's hold repair put 2,484 hold buffers on the
``core_data`` outputs that its own reports showed about 90 ps clear: the
repair keeps a large margin at port delays that do not follow the tree.

Allocator run
-------------

The allocator was taken from its netlist through the final report in a
private build (``make BUILD=... gds-rxq_alloc``, 4 threads, about 5
minutes), on the outline at RTL freeze, once with the committed settings
and once with the fix. The finished layouts were then extracted and
timed as sign-off does in the open timer. The flow's hold ECO was not run.

.. list-table:: Allocator from netlist to final report
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers inserted after the tree
     - 10,944
     - 1,893
   * - hold buffers inserted after global routing
     - 7,287
     - 834
   * - hold buffers inserted in all, from the floorplan on
     - 18,364
     - 2,786
   * - hold pads on input nets (nets)
     - 933 (587)
     - 1,014 (529)
   * - hold cells in the routed layout, on ``core_data``
     - 18,006, 4,738
     - 3,754, 700
   * - cells in the routed layout
     - 74,836
     - 60,404
   * - cell area (um2), utilisation
     - 12,428.8, 49.3 %
     - 11,490.4, 45.6 %
   * - flow after global routing, SS setup / FF hold (ps)
     - 5.5 / -63.5
     - 34.4 / 8.0
   * - flow on the final layout, SS setup / FF hold (ps)
     - 9.3 / -57.6
     - 32.2 / 7.2
   * - open timer, SS setup / SS hold / FF hold (ps)
     - 32.2 / -16.7 / -30.8
     - 36.9 / 29.6 / 6.0
   * - ends under 0 in the open timer
     - 56
     - 0

Before the fix the hold repair ran out of room on ends that its timer
over-read (it could not repair all hold checks within the margin, after
the tree and after global routing) and left 53 ends that sign-off would
fail at FF hold and 3 at SS hold, even with 18,000 hold cells. After it
no end fails in the open timer. On this layout the flow's final timer
read the twenty worst port paths of each group within -8.9 to 6.9 ps of
the open timer.

Top run
-------

The top was taken from its netlist through the final report on the same
partition views (the slice and the allocator routed with the fixed
hook), once with the committed settings and once with the fix.

.. list-table:: Top from netlist to final report
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers inserted (after the tree, after global routing)
     - 1,297 (103, 1,194)
     - 106 (2, 104)
   * - hold pads on input nets (nets)
     - 353 (293)
     - 62 (61)
   * - hold cells on ``core_data``
     - 14
     - 0
   * - open timer, SS setup / FF hold (ps)
     - 69.4 / 10.0
     - 41.0 / 5.2

The flow's own worst setup at the slow corner (-100.6 ps before, -43.2 ps
after) is the ``scan_en`` path to the slices, which the layout constraints
time in the functional period and sign-off does not. On this layout the
flow's final timer read the twenty worst port paths of each group within
4 ps of the open timer at FF hold, and within -11.4 to 9.5 ps at SS
setup: the flow's extraction times the top's clock tree about 10 ps
faster at the slow corner than sign-off's extraction does (with
sign-off's SPEF, -4.6 to 2.1 ps), and its global-route estimate about
20 ps faster.

Not checked
-----------

Sign-off itself was not run on the new layouts. The open timer with its
settings stands in for it, and it matched sign-off exactly on alloc-16
and top-17. Only the functional mode was timed. The slice was routed with
the fixed hook for its views but not compared, and its layout constraints
have no output change. The allocator's hold ECO was not run. The
remaining 10 ps at the top's slow corner, from the extraction and the
estimates of its clock tree, is not fixed.
