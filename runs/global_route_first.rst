First global route
==================

This run took the first clock tree (``clock_tree_first.rst``) through global routing on M2 to M7 with antenna
checking, with the flow of commit ``6cfc5c7`` (stage key route ``2e45d4caacb59d78``, 8 threads). Setup and hold
were repaired again on global-route parasitics, with both corners loaded. Detailed routing of the same database was
started after it and stopped during pin access, before any routing iteration, when the job that ran it ended. It
has not been run to completion.

The router's congestion report:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1329224        298877           22.49%             0 /  0 /  0
    M3             1654057        427183           25.83%             0 /  0 /  0
    M4             1315748        142180           10.81%             0 /  0 /  0
    M5             1328029        140899           10.61%             0 /  0 /  0
    M6             1052601         20296            1.93%             0 /  0 /  0
    M7             1099179         30240            2.75%             0 /  0 /  0
    Total          7778838       1059675           13.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 773871 um

    report: 5_1_grt, parasitics from global route, clocks propagated
    report: setup wns 12.0 ps, tns 0 ps, 0 failing endpoints
    report: hold worst 10.6 ps at fast
    report: cells 97285, 14213 um2, SLVT 11.2%
    report: utilization 46.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - WNS at SS (ps)
     - +1.3
     - +12.0
   * - Worst hold at FF (ps)
     - +9.6
     - +10.6
   * - Overflow, M2 to M7
     - 
     - 0
   * - Cells
     - 96,812
     - 97,285
   * - Utilization
     - 46.0%
     - 46.1%

``flow/scripts/check_central_network.tcl`` (``make check-central-network``) then read the same database. It
found no exception that names the tap network in either mode's SDC, zero overflow on every layer (so zero over
the tap network's area), and at SS, with placement parasitics and propagated clocks, +54.5 ps on the worst path
into or out of the tap network's 3,701 registers:

::

    PASS overflow: 0 on every layer, so 0 over the tap network's area
    PASS slack: 54.5 ps on the worst path to the tap network, at u_tap_network.class_select[88]$_SDFF_PN0_/D
    PASS central network

The check fails, as it must, on a copy of the func SDC with a false path through the tap network
(``make check-central-network-selftest``). It has not yet read extracted parasitics. The clock
tree still misses its insertion and skew limits. Hold repair at the tree added 10,074 buffers, mostly on scan
links at the 15 ps margin, which brings the count to 97,285.

Not checked in this run: detailed routing, DRC, extraction and sign-off timing.
