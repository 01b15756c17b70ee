Placement at 889 ps
===================

This run took commit ``cb66f77`` through synthesis, floorplan, power grid, scan swap and stitching, global
placement, timing repair and detailed placement (``make place``, 8 threads, stage keys synth ``40dce9ad2e9a0bc7``,
floorplan ``7f767d087d166d87``, place ``b54a5f0241753048``). Timing is at SS in mode ``func`` with placement
parasitics, ideal clocks, 5% derates and 27 ps of setup uncertainty.

Cause and fix
-------------

The first placement (``first_placement.rst``) missed by 324 ps in the descrambler and sat at 57% on a core sized
from the plan's estimate. Three changes went into this run:

- The descrambler selects each entry in a stage of its own and sums I and Q as one dot product each in a
  carry-save tree (commit ``5d05c54``). Its worst path in unit synthesis went from -55 to +352 ps, at the same
  6-cycle latency.
- The IDFT splits its twiddle multipliers into Booth-row, compression and add stages and combines three butterfly
  lanes a cycle early (commit ``5159889``), with the latency still inside the table.
- The floorplan script works from 15,000 um2 of cells, which gives a 278.5 x 232.2 um core, and global placement
  runs by wirelength with timing repaired once the cells are legal. The timing-driven mode had spent over ten
  minutes per reweighting on repair over 84,000 nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - WNS at SS (ps)
     - -323.6
     - +7.9
   * - TNS (ps)
     - -99,805
     - 0
   * - Worst hold, ideal clocks (ps)
     - -4.2
     - -7.5 at FF, +22.1 at SS
   * - Placed cells
     - 83,580 nets
     - 83,758
   * - Cell area (um2)
     - 13,113
     - 12,941
   * - Utilization (cells, taps, macros over the core)
     - 56.9%
     - 44.1%
   * - SLVT share of cells
     - 
     - 10.1%

From the report (``report_stage.tcl``):

::

    report: 3_place, parasitics from placement, clocks ideal
    report: setup wns 7.9 ps, tns 0 ps, 0 failing endpoints
    report: hold worst -7.5 ps at fast
    report: cells 83758, 12941 um2, SLVT 10.1%
    report: area cells 12941, taps 190, macros 15385 um2 over a core of 64675 um2

The worst clk path runs from the ingress's symbol-start register through the write-data enable fan-out. The
clk-to-axil_clk paths have 260 ps. Utilization is below the 47% target because the outline leaves room for the
tree, hold buffers and repair. The outline is fixed at RTL freeze from the routed area.

.. image:: heron_cec_placed.png

The picture comes from ``flow/scripts/layout_image.tcl`` (``make runs/heron_cec_placed.png``), reduced to 600
pixels. Each unit group has its own colour, and unhighlighted cells (buffers and repair cells that carry no
unit name) are grey.

Not checked in this run
-----------------------

Clock tree, routing, extraction, both-corner timing, IR drop and DRC.
