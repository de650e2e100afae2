Dykhtau-RXQ documents
=====================

Dykhtau-RXQ is the work-stealing RPC receive-queue dispatcher of one 400G
port of the SmartNIC, built in ASAP7 at 893 MHz. Its documents are these:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Document
     - Contents
   * - `Dykhtau-RXQ interface <interface.html>`_
     - ports, protocol, ordering rules, registers, resets and scan chains, as
       the contract for the RTL and the testbench
   * - `Dykhtau-RXQ design specification <plan.html>`_
     - units and pipelines, credits, clocks and resets, gating, scan,
       floorplan, power grid, threshold voltages and idle power, with the
       derived sizes and margins
   * - `Design review <design_review.html>`_
     - the findings of the review, their fixes and the runs that cover them
   * - `Dykhtau-RXQ integration notes <integration.html>`_
     - instances, clocks, resets, scan, pins, outlines and hand-off views for
       chip integration
