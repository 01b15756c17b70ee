Clock tree with a placed trunk
==============================

This run built the clock tree on the placement of the outline commit (stage keys place ``2144153258592b6f``,
cts ``32495623dcc25260``, 4 threads), with the flow of commit ``a6b25fc``. It replaces the stock tree of
``clock_tree_first.rst``, which the builder grew from the clk pin. The same stage without the leaf pads (commit
``c7409de``, cts ``d1ca09cc1c3be021``) is given beside it.

Tree
----

- Trunk: four BUFx24 SLVT from the clk pin to the centre of the register mass (163.1, 110.0 um), 264 um, one
  buffer each 120 um. The first stands just east of grid macro 0, which covers the pin.
- Roots: the 15 clock gates, moved to the centre of their registers; nine taps of free registers on a 3 x 3 grid
  of the core; the ten macros; the axil_clk trunk (four BUFx24 to its registers). Each clk root has a BUFx24
  feed at the trunk point nearest it, so the west of the block is fed from the first trunk buffers rather than
  from the centre. Each macro has a BUFx12 at its clock pin.
- Below the roots: ``clock_tree_synthesis -clk_nets`` over the 9 tap nets, the 15 gated nets and the axil_clk
  tap, with clusters of at most 20 sinks within 60 um, BUFx12 SLVT: 973 buffers.
- Balance: each root's mean register arrival at SS, after the tree, is padded with BUFx12 to within 12 ps of the
  latest root's. The latest roots were the two tap-network bank gates (387.6 and 373.4 ps) and the tracker sums
  gate (378.9 ps), the largest gated trees; the earliest were the grid macros (165 to 243 ps) and the west taps.
  155 pads were added. Then each leaf net whose registers' mean is more than 12 ps under the same target gets
  pads in front of its registers: 7 pads, on leaves that the builder had hung a level above the rest.

Variants
--------

Each variant was built with ``clock_tree_synthesis`` and the balance step, without timing repair, and read with
``check_clock_tree.tcl`` at SS (placement parasitics, clock wires on M5). The first was on the placement of
``clock_tree_first.rst``, the rest on this one. Where no check was run, the latest root's mean arrival is given.

.. list-table::
   :header-rows: 1

   * - Variant
     - SS insertion, skew (ps)
     - Latest, earliest sink
     - What it showed
   * - Trunk of five BUFx24 each 80 um, one net from its end to the gates and four tap buffers
     - 518.0, 169.6
     - grid macro 2, a control register
     - The net from the trunk's end was a star of 124 fF; the far tap's buffer came 125 ps after the trunk.
   * - A feed buffer at the centre for each root, taps 2 x 2, clusters of 30 within 80 um
     - 451.1, 105.6
     - an IDFT register, a sequence-store register
     - The builder moved each tap buffer to the middle of its registers, putting the long wire back on the
       shared net; leaves of 28 sinks took 78 ps.
   * - Tap buffers held at the centre, default clusters, or 20 within 60 um
     - 450.9, 104.6; 441.9, 108.1
     - a grid-macro register and grid macro 2; tap-buffer and tracker registers
     - The trunk reached the centre at 184 ps, and the tap trees were four or five levels deep.
   * - Last trunk buffer dropped, taps 3 x 3 or 4 x 4
     - latest root 436.1 and 455.0
     - the grid writer gate
     - The feeds' 44 fF at the end of 91 um of wire took 116 ps: the last buffer must stand at the centre.
       4 x 4 taps were worse than 3 x 3.
   * - Last buffer back, taps 3 x 3
     - latest root 391.1
     - the grid writer, descrambler and ingress gates
     - The west roots were fed from the centre, 120 to 150 um back the way the trunk came.
   * - Feeds at the trunk point nearest each root
     - 424.5, 101.8; 424.5, 110.6 with 20 in 60 um
     - grid macro 2, IDFT registers
     - The west roots came 100 ps earlier. Grid macro 2, hung below its tap and 89 um from any of its registers,
       came 50 ps after them.
   * - Macros as roots fed from the trunk
     - 420.0, 98.9
     - a grid register, an IDFT register
     - The pad target, taken again each round, crept from 386.6 to 396.5 ps; it is now fixed at the first
       measure.
   * - Target fixed, early leaves padded
     - 406.9, 87.4
     - a tap-buffer register, an IDFT register
     - One leaf was padded; the earliest register of the full stage without leaf pads, hung a level above the
       leaves of tap 1_1, is no longer the earliest.

Results
-------

The full stage, with setup and hold repaired at both corners, against the first tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Trunk, no leaf pads
     - Trunk
   * - Insertion at SS (ps)
     - 518.2 (grid macro 2)
     - 409.8
     - 409.8 (``u_tap_buffer.g_macro[2].u_sram.read_data[21]``)
   * - Skew at SS (ps)
     - 193.6
     - 103.4 (earliest 306.4 at ``u_idft.index_delay[0][17]``)
     - 87.2 (earliest 322.6 at ``u_idft.tag_middle[5]``)
   * - Insertion, skew at FF (ps)
     - 384.8, 167.5
     - 293.7, 76.4
     - 293.7, 76.2 (latest tap-buffer macro 3)
   * - WNS, TNS at SS (ps)
     - +1.3, 0
     - -8.6, -234
     - -8.6, -234 (71 endpoints, all from ``s_axis_tvalid`` and ``m_axis_tready``)
   * - Worst hold (ps)
     - +9.6 at FF
     - +11.3 at FF
     - +11.3 at FF, +24.2 at SS
   * - Hold buffers
     - about 10,000
     - 1,926
     - 1,938
   * - Cells
     - 96,812
     - 92,354
     - 92,367
   * - Cell area (um2), utilization
     - 14,178, 46.0%
     - 13,752, 46.2%
     - 13,754, 46.2% of the 63,452 um2 core

The flow's own repair ended at WNS -0.5 ps and TNS -0.9 ps; ``report_stage.tcl`` reads the SDC again on the
finished database, with port budgets from its mean clock arrival, and gives -8.6 ps. Every failing endpoint is
an input port path to an ingress or tap-buffer register whose clock comes earlier than the mean.

The check passes at FF and fails at SS:

::

    clock tree: latest 409.8 ps at u_tap_buffer.g_macro[2].u_sram.read_data[21]$_DFFE_PP_/CLK
    clock tree: earliest 322.6 ps at u_idft.tag_middle[5]$_DFFE_PP_/CLK
    FAIL insertion: 409.8 ps over 350.0 ps at SS
    FAIL skew: 87.2 ps over 80.0 ps at SS

What limits it
--------------

- The trunk. With clock wires costed on M5 (19.3 ohm/um), BUFx24 every 120 um costs about 0.45 ps/um, and the
  trunk's end drives the feeds at 184 ps against the plan's 90 ps, which assumed M6 and M7. The placement
  estimate cannot cost the trunk on M6 and M7; extracted parasitics after routing would.
- The largest gated trees. The bank gates of the tap network (1,664 registers each) and the tracker sums gate
  (1,792) need three or four levels below the gate, and set the latest root near 380 ps at SS.
- Balance by mean. Roots and leaves are padded to a mean, so each leaf's own spread stays, and the 5% derates
  add about 10% of the insertion to the skew at SS (some 40 ps). The latest register sits 22 ps over the
  target, behind three slow stages of tap 2_1's tree.

Next
----

Split each large gated net over two clones of its gate, so that the tree below drops a level; move the trunk's
end towards the late roots in the east, now that the west is fed from the first trunk buffers; and read the tree with global-route parasitics, with the trunk
nets on M6 and M7.
