Four-state run after reset
==========================

``make four-state`` simulates the RTL in Icarus with every register unknown at the start. It holds ``rst_n`` low
for 16 clk cycles and ``s_axil_aresetn`` for 8 axil_clk cycles, reads and writes registers, loads one segment's
sequence, sends one 768-beat segment, receives its 64 words, and applies each reset alone. On every clk edge after
reset it checks that the 12 control outputs are 0 or 1, and that ``m_axis_tdata`` and ``s_axil_rdata`` are known
while their valid is high.

The first run, on the RTL of commit ``8735a7e``, failed:

::

   four-state: m_axis_tlast unknown at 15.1130 ns (clk edge 17)
   four-state: m_axis_tuser unknown at 15.1130 ns (clk edge 17)
   four-state: 2338 clk edges checked, 4548 unknown samples on 2 of 14 ports
   FOUR-STATE FAIL 2 unknown control outputs

Cause
-----

The tap buffer drives ``m_axis_tlast`` and ``m_axis_tuser`` from entry 0 of its four-entry output FIFO, whose
``last`` and ``user`` bits had no reset. Only ``fifo_valid`` was cleared. The bits became known when the first word
landed, and unknown again when a pop shifted the never-written entry 1 down. AXI4-Stream asks for known values only
while ``tvalid`` is high, which held throughout, but the block's rule is that no control output is unknown after
reset.

Fix
---

Both bits of every entry now clear with ``fifo_valid`` (commit ``1e0bae4``).

.. list-table::
   :header-rows: 1

   * - Run
     - Unknown samples
     - Verdict
   * - ``8735a7e``
     - 4,548 on ``m_axis_tlast`` and ``m_axis_tuser``
     - FAIL
   * - ``1e0bae4``
     - 0 on 14 ports, 2,338 edges
     - PASS

The ten Verilator bench runs pass on ``1e0bae4``. ``make four-state-selftest`` removes the reset of
``s_axil_bvalid`` from a copy of the RTL, and that copy fails with ``s_axil_bvalid``, ``s_axil_awready`` and
``s_axil_wready`` unknown.

The run covers one segment and one user. It does not drive backpressure or framing errors, and it does not run on
the netlist.
