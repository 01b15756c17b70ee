Pass on the frozen outline
==========================

This pass built the design of commit ``298bb88`` from a clean checkout with ``make final NUM_CORES=8``: synthesis,
the frozen outline (275.832 x 230.040 um core), scan, placement, the clock tree, global and detailed routing, fill
and the GDS. Stage keys: synth ``e1a4aa9247aa84be``, floorplan ``c869f496b55371ce``, place ``2144153258592b6f``,
clock tree ``ee95610c5ff8e3bc``, global route ``37820182d92c7a90``. Figures are from ``flow/scripts/report_stage.tcl``
(SS for setup, FF for hold, both with 5% derates, clocks propagated from the tree on).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold at FF (ps)
     - Cells
     - Utilization
   * - Placement (ideal clocks)
     - +3.6
     - -5.6
     - 83,173
     - 44.8%
   * - Clock tree, after repair
     - +0.4
     - +14.3
     - 95,114
     - 46.6%
   * - Global route, after repair
     - +3.2
     - +11.3
     - 95,332
     - 46.7%

TNS was 0 at each stage. Hold repair after the tree inserted 8,969 buffers and global route 211 more, most of them
on scan links, at the 15 ps margin. Global routing ended with no overflow on any layer and found no antenna
violation:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1293780        300459           23.22%             0 /  0 /  0
    M3             1617538        420436           25.99%             0 /  0 /  0
    M4             1282879        138404           10.79%             0 /  0 /  0
    M5             1302159        141942           10.90%             0 /  0 /  0
    M6             1034102         22547            2.18%             0 /  0 /  0
    M7             1080132         33223            3.08%             0 /  0 /  0
    Total          7610590       1057011           13.89%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 770130 um

Clock tree
----------

``flow/scripts/check_clock_tree.tcl`` read the global-routed database with placement parasitics and clock wires
on M5. The tree is the builder's own below the port, as in the first pass. Insertion and skew miss the limits at
both corners, and the latest sink is again a far grid macro, hung on a register leaf 89 um from its clock pin:

::

    clock tree: latest 464.9 ps at u_grid.g_macro[2].u_sram.u_macro/clk
    clock tree: earliest 305.1 ps at u_idft.u_commutator1.g_late[0].line[10][0]$_DFF_P_/CLK
    FAIL insertion: 464.9 ps over 350.0 ps at SS
    FAIL skew: 159.8 ps over 80.0 ps at SS
    clock tree: latest 334.9 ps at u_grid.g_macro[2].u_sram.u_macro/clk
    clock tree: earliest 204.8 ps at u_idft.u_commutator1.g_early[3].line[3][10]$_DFF_P_/CLK
    FAIL skew: 130.1 ps over 80.0 ps at FF

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - First pass (ps)
   * - SS
     - 464.9
     - 159.8
     - 518.2, 193.6
   * - FF
     - 334.9
     - 130.1
     - 384.8, 167.5

Central network
---------------

``make check-central-network`` on the same database first failed with -208.4 ps at ``scan_out[14]``, whose
chain ends in the tap network. The check had read the SDC without the built tree, so the port budget counted from
the ideal clock edge. With the budget from the mean clock arrival, as the flow and sign-off time it (commit
``c146fc2``), it passes:

::

    PASS overflow: 0 on every layer, so 0 over the tap network's area
    PASS slack: 48.5 ps on the worst path to the tap network, at u_tap_network.class_select[30]$_SDFF_PN0_/D
    PASS slack: 65.2 ps on the worst path from the tap network, at u_tap_network.class_select[31]$_SDFF_PN0_/D

Detailed routing
----------------

The first iteration left 26,410 markers, mostly end-of-line keep-out, shorts and rechecks on M2 and M3, and took
41 minutes at 8 threads with a peak of 36.8 GB:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             41      0   5796      0   3519      0    789      0    143      0     15      0      0
    Short                0      2   2405     82    794     14    112     20    110     11     29      1      0
    eolKeepOut           0      0   6801      0    806      0    568      0     18      0      3      0      0
