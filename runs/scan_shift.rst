Scan shift simulation
=====================

``make scan-sim`` writes the netlist of the placed database of ``placement_889.rst`` (commit ``cb66f77``, key
place ``b54a5f0241753048``), takes cell models from the flow's SS Liberty files through Yosys and the bench's
own clock-gate model, and runs ``tb/heron_scan_tb.sv`` in Verilator. With ``scan_en`` high and both clock ports on
one 5 ns clock, it shifts 2,400 pseudo-random bits into all 16 chains and requires each ``scan_out`` to repeat its
``scan_in`` after exactly the chain length that the stitching script reported:

::

    scan: chain  0 shifts through 1056 flops,     true
    scan: chain 14 shifts through 1043 flops, inverted
    scan: chain 15 shifts through 367 flops, inverted
    SCAN PASS

All 16 chains shift, 16,194 flops in all, with ``axil_clk``'s 367 flops on chain 15. ``make scan-sim-selftest``
ties one scan input of the netlist low, and the simulation then fails on that chain:

::

    cut: .SI(_004449_) tied low
    SCAN FAIL chain 12: the output never repeats the input (expected 1056 flops)

The simulation has zero delays, so it shows the chains' connections and order, not shift timing, which sign-off
times in mode ``shift``. It ran on the placed netlist, before the tree and hold repair; the routed netlist is not
simulated yet.
