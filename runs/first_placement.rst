First placement
===============

The first complete RTL was synthesized flat for SS and taken through the floorplan and the first global
placement (pins placed, before timing-driven placement), at 889 ps with 5% derates and the clock uncertainty.
The RTL was commit ``66de3d6`` with the tap network's bank array rewritten as a packed vector, because the
committed form left an unmapped memory cell in synthesis. Ideal clocks.

Size
----

Synthesis gave 88,016 cells and 16,124 flip-flops, against the plan's 44,000 and 11,000. Cell area was
11,675 um2 against the planned 8,300, so the first outline (246 x 205 um core) came to 56.9% utilization
against 47%. Flat synthesis keeps no unit names on gates, so a hierarchical synthesis with the flow's settings
split the count by unit. It ran on the working tree of commit ``5159889`` (the re-pipelined IDFT) while integration
edits to the grid and control were in progress, so its total differs from the flat count:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2, with macros)
   * - IDFT
     - 27,246
     - 3,924
   * - Tracker
     - 18,781
     - 2,438
   * - Descrambler
     - 15,186
     - 1,740
   * - Grid
     - 10,541
     - 12,281
   * - Tap network
     - 10,526
     - 1,642
   * - Tap buffer
     - 3,281
     - 3,178
   * - Registers
     - 2,556
     - 302
   * - Control
     - 2,334
     - 301
   * - Sequence store
     - 1,513
     - 1,556
   * - Quantizer
     - 1,290
     - 171
   * - Ingress
     - 1,243
     - 167
   * - Total
     - 94,530
     - 27,703

The estimate missed in three places. The six complex twiddle multipliers of the IDFT take 2,600 to 3,100 cells
each. ASAP7 has no flip-flop with an enable, so every held register (the tracker's 64 sums, the tap network's two
banks, the SRAM wrappers' read registers) gets a multiplexer per bit. The descrambler's hand-built Booth terms came
out three times larger than twelve 16 x 8 products need. LANES stays 4, since two lanes cannot meet the latency.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area (um2)
   * - Floorplan, after repair
     - -34.8
     - -11,089
     - 
     - 28,516
   * - Global placement, pins placed
     - -323.6
     - -99,805
     - -4.2
     - 28,654

Every worst path was in the descrambler, from the entry select register through the Booth terms and an
eight-term sum into one register (-324 to -297 ps). The paths from ``clk`` to ``axil_clk`` had +226 ps. The IDFT,
re-pipelined in commit ``5159889``, has +317 ps in its own synthesis with ideal clocks, and the tap network +143 ps.

Next
----

The descrambler is re-pipelined at the cause, with a stage each for the entry select, the partial products,
their compression and the rounding. The outline grows to the measured cell area at 47%. The timing-driven
placement of this run was stopped: it worked on a 57% core with a known -324 ps path, and repair inside the placer
ran for over 40 minutes on 83,580 nets.
