Allocator clock tree, routing and GDS
=====================================

The allocator was taken from its placement to GDS with ``make
gds-rxq_alloc`` and its views written with ``make views-rxq_alloc``. On 4
threads the clock tree takes about a minute, global routing two, detailed
routing half a minute and the final report with the GDS about two.

Stale constraints
-----------------

The first tree showed a hold uncertainty of 34 ps. The allocator had been
placed, in every run of the placement record, from a stand-in constraint
file (600 ps on every port, one uncertainty for setup and hold), which had
been copied into the run while it was newer than the project's
constraints, so make never copied the real ones. The base top had the
same fault. The project's constraints were copied in and the allocator
placed again: setup at placement went from +59.9 ps to +18.5 ps.

Scan outputs on one net
-----------------------

The final netlist of run 6 had ``assign scan_out[0] = scan_out[1]`` and
three scan-out buffers without a load. In the allocator the four scan
outputs come out of synthesis as buffers behind tie cells, global
placement removes those buffers, and the four ports then share one net,
so the stitch rewired that net four times and left chains 0 to 2 without
an output. This was so in every allocator placement so far, the first
ones included. The stitch now gives each scan output a net of its own and
stops if one still shares its net; run 7 is the first allocator layout
with four scan outputs.

Clock tree
----------

The root gate ``u_root_gate.u_icg`` stands on the first row beside the
``clk`` pin (x = 129.8 um). The tree of LVT buffers, with clock wires
estimated on M5 and a 30 ps skew bound, reads:

::

    Latency 270.8 - 286.8 ps, skew 16.0 ps, largest slew at a register 44.6 ps

Hold at the ports
-----------------

Hold does not close. After the tree the repair left -89.6 ps and -195 ns
in all at the fast corner, with its 20 % buffer limit reached (12,000
buffers). Every end that misses is a port path held to the 55 ps hold
margin of the budgets:

.. list-table:: Ends that miss hold in the final layout of run 6
   :header-rows: 1

   * - Path
     - Ends (FF)
     - Worst FF (ps)
     - Ends (SS)
     - Worst SS (ps)
   * - ``core_ready`` to port buffer registers
     - 3,848
     - -79.5
     - 1,503
     - -87.5
   * - port buffer registers to ``core_data``
     - 357
     - -41.6
     - 7
     - -31.0
   * - ``core_ready`` to the pop counters
     - 124
     - -65.4
     - 90
     - -69.7
   * - ``core_ready`` to the steal and drop registers
     - 145
     - -41.3
     - 53
     - -32.8
   * - grant and drop registers to their outputs
     - 45
     - -25.8
     - 0
     -

``core_ready`` acts on the port buffer in the cycle it arrives, so its
long path to the pop counters keeps only 13 ps of setup slack at the port,
and the setup slack on the short branches into the 64-bit head registers
is 110 to 200 ps at the slow corner. A buffer is about three times slower
there than at the fast corner, so those branches can take about 35 ps of
padding where they need 60 to 80 ps. The core outputs are driven by the
head registers through one select, with a 2 fF load in the allocator's
constraints, and miss by up to 41 ps. The hold pads (see the slice
record) were tried here on every path: they took setup to -35 to -152 ps,
because the padded short branches lie on long paths several times over,
and area to 14,000 um2. They are now kept to the nets of input ports
(``HOLD_PADS = ports``), and the hold repair, given the hold buffers and a
40 % limit, repairs setup and hold together so that it never takes setup
slack. That gave a third less hold TNS than the stock limit at the same
setup.

The miss stands in the allocator's own constraints. In the top, the same
``core_ready`` path misses hold by 35 ps at the slow corner and 27 ps at
the fast one (see the top's routing record), so it is not only the
budget's margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold TNS FF (ns)
     - Area (um2)
   * - 1
     - tree, stand-in constraints
     - +7.5
     - -22.0
     - -75.6
     - 12,088
   * - 2
     - tree, project constraints, hold repair alone
     - +7.2
     - -89.6
     - -195.4
     - 11,691
   * - 3
     - tree, pads on every path
     - -152.0
     - -65.6
     - -57.7
     - 13,054
   * - 4
     - tree, pads on ports, repair together
     - +13.4
     - -85.6
     - -145.3
     - 11,923
   * - 4
     - final, extracted
     - -14.6
     - -77.9
     - -109.5
     - 12,812
   * - 5
     - tree, hold buffers freed, 40 % limit
     - +1.8
     - -76.4
     - -96.4
     - 12,339
   * - 5
     - final, extracted
     - -4.8
     - -78.9
     - -109.8
     - 12,775
   * - 6
     - new netlist, scan-out buffers at their pins
     - +8.0
     - -75.6
     - -77.6
     - 12,256
   * - 6
     - final, extracted
     - -7.1
     - -79.5
     - -95.6
     - 12,710
   * - 7
     - scan outputs on nets of their own
     - +8.2
     - -75.5
     - -73.3
     - 12,382
   * - 7
     - global route
     - -3.9
     - -81.3
     - -108.6
     - 12,658
   * - 7
     - final, extracted
     - +1.6
     - -78.3
     - -101.1
     - 12,658

Global routing leaves no edge over its raw capacity, but 1,700 to 2,700
gcell edges over the adjusted capacity on M2, M4 and M6 (run 6: 2,654
edges, 1.8 % of the die above 100 %, the tightest at x = 146 um, the
crossbar's middle). Detailed routing ended with no violation in under a
minute in every run, so the layout was not spread further. Run 6 placed
at +21.9 ps with 56,106 cells, and its tree reads ``Latency 259.0 - 268.8
ps, skew 9.8 ps``. At its final report setup at the fast corner is
+121.3 ps and hold at the slow corner -87.5 ps (-27.4 ns in all).

Not checked
-----------

Signoff was not run on the allocator. Runs 6 and 7 come from the netlist
that synthesis wrote anew during these runs (20,247 scan flops, two more
than before), with the scan-out buffers at their pins. Run 7 is the layout
that stands and whose views the top reads: it placed at +26.4 ps with
56,286 cells, its tree reads ``Latency 271.4 - 279.2 ps, skew 7.8 ps``,
global routing left 2,117 gcell edges over the adjusted capacity (1.9 %
of the die above 100 %), detailed routing no violation, and its final
report reads setup +1.6 ps at the slow corner and +126.5 ps at the fast
one, hold -90.6 ps (-20.5 ns in all) at the slow corner, utilisation
63.4 %. The hold table above is of run 6; run 7's misses are of the same
kinds. The repair turned the scan-out buffers into hold cells. Run 7 was made
once more after the stitch began to connect the supplies of its buffers,
with the same figures.

Late ready and hold ECO
-----------------------

The first whole sign-off run of run 7 failed hold at -67.3 ps (SS) and
-63.9 ps (FF) from ``core_ready`` into the port buffers. ``core_ready``
reached the port state, the head registers' data select, the pop
counters and the steal tracking through up to a dozen gates, so its long
branches kept 41 to 50 ps of setup slack at the port while its short ones
needed 60 to 80 ps of padding. The RTL now works out each port's next
state for a stall and for a transfer from registers and writes, and the
ready selects between them at the last gate (see the plan, section Steal
allocator). Its paths from the port are now three to five cells, with 100
to 270 ps of setup slack.

Run 8 (alloc-15 in the runs table) is that netlist with every input and output port buffered and the
scan outputs on nets of their own. Run 9 (alloc-16) also bars the SLVT clock gates.
The layout timer still showed the fast corner's ``core_ready`` ends 48 ps
short, where sign-off found 12.5 ps on 24 ends: it picks the register
that the port budgets count from for both corners at once, and sign-off
for each corner alone. ``make eco-rxq_alloc`` therefore finds the ends
under 6 ps of hold slack in the open timer, one corner a session, pads
each with the smallest hold cell that covers it where setup at SS keeps
10 ps, and routes and finishes again. On run 9 it listed 57 ends and
placed 57 pads, and detailed routing ended with no violation.

.. list-table:: Sign-off slack, electrical and structure checks (``--only``)
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold (ps)
     - Hold ends missing
     - Unbuffered ports
     - Scan outputs
   * - 7 (first whole run)
     - +30.2
     - -67.3 SS, -63.9 FF
     - 15 SS
     - 102
     - ``scan_out[1]`` doubly driven
   * - 8
     - +26.9
     - +4.5
     - 0
     - 0
     - pass
   * - 9
     - +26.6
     - -12.5 FF
     - 24 FF, and 4 outputs by 3.2 ps
     - 0
     - pass
   * - 9 with the hold ECO
     - +10.2
     - +4.2
     - 0
     - 0
     - pass

Run 9 stands, because its clock gates leak less; run 8 passed without an
ECO but kept 222 SLVT clock gates.
