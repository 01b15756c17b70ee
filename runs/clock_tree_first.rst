First clock tree
================

This run built the clock tree on the placement of ``placement_889.rst``, with the flow of commit ``6cfc5c7``
(stage key cts ``7e4b9f9e36f4b67a``, 8 threads). The tree builder ran with SLVT BUFx12 buffers, the 15 clock gates
swapped to ICGx4 SLVT, and the ten macro clock pins held off the tree and then hung on the register leaf nearest
each of them. The SDC was sourced again after the tree, the ``axil_clk`` root was padded towards the ``clk``
mean arrival, and timing and hold were repaired with both corners loaded.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - WNS at SS (ps)
     - +7.9 (ideal clocks)
     - +1.3 (propagated clocks)
   * - TNS (ps)
     - 0
     - 0
   * - Worst hold (ps)
     - -7.5 at FF
     - +9.6 at FF, +27.7 at SS
   * - Cells
     - 83,758
     - 96,812
   * - Cell area (um2)
     - 12,941
     - 14,178
   * - Utilization
     - 44.1%
     - 46.0%
   * - SLVT share
     - 10.1%
     - 11.2%

From ``report_stage.tcl`` and the tree builder:

::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5707 sinks.
    [INFO CTS-0010]  Clock net "u_tracker.sums_clk" has 1792 sinks.
    [INFO CTS-0010]  Clock net "u_tap_network.g_bank\[0\].u_bank_gate.gated_clk" has 1664 sinks.
    report: 4_cts, parasitics from placement, clocks propagated
    report: setup wns 1.3 ps, tns 0 ps, 0 failing endpoints
    report: hold worst 9.6 ps at fast

Clock insertion and skew
------------------------

``flow/scripts/check_clock_tree.tcl`` read the same database at SS with placement parasitics and clock wires
estimated on M5, over all 16,214 register and macro clock pins of ``clk`` and ``axil_clk``:

::

    clock tree: latest 518.2 ps at u_grid.g_macro[2].u_sram.u_macro/clk
    clock tree: earliest 324.6 ps at u_idft.g_rotate1[1].u_multiply.imag_second[43]$_DFF_P_/CLK
    FAIL insertion: 518.2 ps over 350.0 ps at SS
    FAIL skew: 193.6 ps over 80.0 ps at SS

At FF the same check read 384.8 ps of insertion (grid macro 2) and 167.5 ps of skew (earliest 217.3 ps). With
the platform's clock wire figure instead of M5 the SS figures were 579.8 ps and 210.0 ps. The tree misses
both limits. The earliest sink already arrives at 325 ps, so the stock tree from the southwest pin has no room
left for the far sinks, and the macros, hung on register leaves after the tree, come last. The skew figure
includes the 5% early and late derates. This is the case that the review's DR-6 foresaw: the plan's placed trunk
of large buffers on M6 and M7 to the centre of the register mass is not built yet, and the gated branches (tracker
sums, tap-network banks) are not balanced against the free ones.

Next
----

Build the placed trunk as the plan says, with clock_tree_synthesis below its taps and the gated nets listed, and
read the figures again before routing. Extracted parasitics are not read yet.
