Heron-CEC integration
=====================

``heron_cec`` is a hard block of ASAP7 standard cells and ten SRAM macros, built for 889 ps at SS (0.63 V,
100 C). This guide gives what you need to place, connect, time and power it in the gateway. The ports and their
behaviour are in the interface document (Heron-CEC interface), and the reasons behind the figures are in the
specification (Heron-CEC specification).

Every figure here comes from release 1.0.2 (``release_1_0_2.rst`` in the run records). Its layout reuses release
1.0.1's synthesis, floorplan, placement, clock tree and global route, and was routed from there with ``make -C flow
final NUM_CORES=8`` at commit ``baff45f``, with the clock spine nets at twice the spacing on M6 and M7; the ECO stage
and ``make views NUM_CORES=8`` ran at ``8e6e5c1`` and wrote the views, which ``627cafa`` commits. ``make signoff
NUM_CORES=8`` in a clean checkout of ``627cafa`` then ran the project's checks and the whole sign-off command on the
same database, which ended in SIGNOFF PASS. Release 1.0.1's figures are in ``release_1_0_1.rst`` and 1.0's in
``closing_pass.rst``.

Release 1.2.1
-------------

Release 1.2.1 is release 1.2's design built again with the layout flow's port hold margin on the outputs too (see
the release notes). For the chip it changes nothing. ``make signoff`` in a clean clone of ``3749973`` rebuilt the
final database byte-equal to release 1.2's (sha1 ``d2ffbf86f8b4``) and the LEF and Liberty views byte-equal to the
committed ones, so the committed views serve release 1.2.1; the GDS, netlists, SPEF and SDC are written from that
database by the same scripts (not compared byte for byte, since release 1.2's copies were not kept). Its sign-off
ended in SIGNOFF PASS, with release 1.2's figures. The interface document is corrected in nine places (listed in the
release notes); the block's behaviour is the same.

Worst hold slack by port group on the final database, under the block's sign-off constraints with the extracted
parasitics (``make port-hold`` in the release runs, ``release_1_2_1.rst`` in the run records). Each figure is the
worst hold slack of the group's paths inside the block when your logic gives the budgets' minimum delay of 0 ps
(see `Interfaces`_):

.. list-table:: Worst hold slack by port group, mode ``func``, extracted
   :header-rows: 1

   * - Group
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Inputs ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - +56.3
     - +46.4
     - +33.2
   * - Input ``m_axis_tready``
     - +113.3
     - +73.6
     - +44.4
   * - Inputs ``s_axil_``
     - +39.3
     - +21.2
     - +11.4
   * - Input ``rst_n``
     - +58.4
     - +44.6
     - +24.8
   * - Output ``s_axis_tready``
     - +164.8
     - +101.8
     - +70.3
   * - Outputs ``m_axis_``
     - +121.6
     - +75.4
     - +54.4
   * - Outputs ``s_axil_``
     - +196.5
     - +139.4
     - +103.9
   * - Outputs ``scan_out``
     - +102.1
     - +58.9
     - +39.6

Release 1.2
-----------

Release 1.2 is an ECO of two cells on release 1.1's layout (see the release notes). For the chip it changes only
this:

- Ports, pins, outline, power grid, scan chains and the LEF's geometry are unchanged.
- The timing views are written again from the ECO's database; no Liberty figure moved by more than 0.07 ps.
- ``ID`` reads 0x4845_0003.
- A store write or read that ``s_axil_aresetn``, ``rst_n`` or both cut, in any cycle, leaves every word of the
  sequence store as the interface states (under Resets). Releases 1.0 to 1.1 could write the cut write's data into
  word 0, so firmware that resets the register block during a sequence load on those releases should reload word 0.

The committed views are release 1.2's (commit ``b94599a``), written from its final database (sha1
``d2ffbf86f8b4``), which a clean clone's ``make signoff`` rebuilt byte for byte and ``signoff run --release``
signed off (``release_1_2.rst`` in the run records). These figures of it are within 0.2 ps and 0.01 mW of 1.1's:
setup +13.5 ps at SS, hold +6.4 ps at FF, clock insertion 318.5 ps and skew 53.3 ps at SS, 105.63 mW on the
workload.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0.2's layout (see the release notes). For the chip it changes only this:

- Ports, pins, outline, power grid and the LEF's geometry are unchanged.
- The timing views (Liberty, SPEF, netlists, SDC) are written again from the ECO's database, so take the new
  views and rebalance the clocks to their insertion arcs.
- ``FULL_SCALE`` (0x034) is a new read-only register, and ``ID`` reads 0x4845_0002. Firmware that probed 0x034
  for DECERR will now read OKAY.
- Scan chains 3 to 6 are longer (1,073, 1,058, 1,060 and 1,056 flops); the other chains are unchanged.
- In a four-state gate-level simulation of the netlist, ``scan_out`` is unknown after reset in function mode: each
  chain's last flop drives it, and scan flops have no reset. It carries meaning in shift mode only; the chip should
  not read it, or let its unknown value spread, in function mode. Every other output is known after reset.

Release 1.1's views are at ``19d4b75``, which is release 1.1: in a clean checkout of it, ``make
signoff NUM_CORES=8`` rebuilt the ECO's database byte-equal to the one the views were written from, passed the
project's checks and signed off both releases, and ``signoff run --release`` on the ECO's configuration ended in
SIGNOFF PASS (``release_1_1.rst`` in the run records). Its timing, slew, clock-tree and power figures are within a
fraction of a picosecond or milliwatt of release 1.0.2's: setup +13.3 ps at SS, hold +6.4 ps at FF, clock insertion
318.5 ps and skew 53.3 ps at SS, 105.63 mW on the workload. The figures below are release 1.0.2's unless a row says
otherwise; release 1.0.2's views are at ``66d70f4``.

Views
-----

``make views`` writes every view from the final database into ``build/views``. Each Liberty corner is written in an
openroad session of its own, because with several corners loaded the fast view takes the slow clock-to-output
delays. The LEF and the three Liberty files are also committed in ``views/`` (``make views-commit``), each with a
header that names its generator and the run that built it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``heron_cec.gds``
     - the flow's final GDS, copied unchanged; the SRAMs are empty cells
   * - Abstract
     - ``heron_cec.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist for simulation and timing
     - ``heron_cec.v``
     - ``write_verilog`` without taps, fill and decap, as sign-off writes it; tie cells stay
   * - Full netlist
     - ``heron_cec_full.v``
     - ``write_verilog`` with every instance, supply pins left out
   * - Parasitics
     - ``heron_cec.spef``
     - ``extract_parasitics`` with the kit's one set of rules, which serves every corner
   * - Constraints
     - ``heron_cec_func.sdc``, ``heron_cec_shift.sdc``
     - ``write_sdc`` of each mode's SDC once the clock tree is built
   * - Timing
     - ``heron_cec_SS.lib``, ``heron_cec_TT.lib``, ``heron_cec_FF.lib``
     - ``write_timing_model`` at one corner, from the functional SDC without its driving cells (``model.sdc``)

The committed views were written by ``make views`` on the ECO database of release 1.0.2, and their headers name
its final and ECO stage keys. ``make check-views`` proves that the views agree with the database (see `Checking the views`_).

Outline and pins
----------------

The die is 280.152 x 234.360 um, with the core 2.16 um inside it on each side. Signals use M2 to M7, and M8 and
M9 carry power. The LEF's obstructions cover M1 to M9 from the south edge up to y = 232.223 um, so route nothing
of the chip across the block.

The table is generated from the final database by ``make pin-table`` (``flow/scripts/pin_table.py``). Positions are
pin centres, measured from the die's southwest corner along the edge: x on the south edge, y on the west and east
edges.

.. include:: integration_pins.rst

The input stream enters the west edge and the output stream leaves the east edge at mid-height, facing the
deframer and the weight engine. AXI4-Lite, the resets, scan and both clocks are on the south edge, with ``clk`` and
``s_axil_aclk`` 0.1 um apart near the southwest corner.

Clocks
------

The block has two clock ports. ``clk`` carries the 889 ps core clock. ``s_axil_aclk`` must carry ``clk`` divided by
2 from the same root, with its rising edges on rising edges of ``clk``, because the block times every path between
the two domains as synchronous and has no synchronizer between them. Drive both ports from your clock tree with
their arrivals matched, since the block pads its ``s_axil_aclk`` tree to the ``clk`` tree's latency. Sign-off timed
the block with a BUFx4_ASAP7_75t_R driving each clock port, so drive them no weaker.

The Liberty views carry the insertion delay from each clock port to the block's register clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path``, for a sharp edge at the port. OpenSTA adds it to the port's
arrival when the chip's clocks are propagated. Balance your own registers that talk to the block against the port
arrival plus the middle of the block's range. The block's own check (``make final-checks``), which counts the
BUFx4 driver at the port and the SRAM clock pins, gives 318.5 ps of insertion and 53.3 ps of skew at SS and
218.6 ps and 38.7 ps at FF on release 1.0.2. The latest sink at SS is a register of the grid's SRAM 3 wrapper.

.. list-table:: Insertion delay of the rising edge, from the Liberty views of release 1.0.2
   :header-rows: 1

   * - Corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``s_axil_aclk`` earliest (ps)
     - ``s_axil_aclk`` latest (ps)
   * - SS
     - 248.7
     - 300.7
     - 270.6
     - 283.3
   * - TT
     - 200.3
     - 240.4
     - 216.3
     - 226.3
   * - FF
     - 173.1
     - 211.3
     - 186.7
     - 195.4

Interfaces
----------

Every port is timed from the mean clock arrival at the block's registers, as sign-off times it. The block was built
and timed with the budgets below. The input delay is the time that your logic may take up to an input port, and the
output delay is the time that your logic needs after an output port, both from that mean arrival. The uncertainty
is 27 ps for setup and 8 ps for hold on every clock.

.. list-table:: Port budgets in mode ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Driver
     - Load
   * - Input stream
     - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` in, ``s_axis_tready`` out
     - ``clk``
     - 356, 0
     - 356, 0
     - BUFx2_ASAP7_75t_R
     - 4 fF
   * - Output stream
     - ``m_axis_tdata``, ``tvalid``, ``tlast``, ``tuser`` out, ``m_axis_tready`` in
     - ``clk``
     - 400, 0
     - 400, 0
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - AXI4-Lite
     - every other ``s_axil_`` port
     - ``axil_clk``
     - 960, 0
     - 960, 0
     - BUFx2_ASAP7_75t_R
     - 10 fF
   * - Core reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 445, 0
     - 445, 0
     - BUFx2_ASAP7_75t_R
     - 4 fF

In mode ``shift`` every port has 2,000 ps in and out against the 5 ns shift clock, with the same drivers and 4 fF
on each output.
The worst hold slack that each group keeps inside the block at each corner, with these minimum delays, is given
under `Release 1.2.1`_.

You can time the block in two ways. Flat, you read ``heron_cec.v`` with ``heron_cec.spef`` under your own SDC,
which gives the most exact figures. Through the Liberty views, you read the view of the corner with the kit's
libraries of that corner alone, again under your own SDC. The views hold no derates, because
``write_timing_model`` sets them aside, so your SDC's derates apply to them. Each clock-to-output table gives the
late arrival at its corner, so hold paths that start at the block's outputs are timed with the late figure. Leave
them a few picoseconds of margin, or time them flat. The block's ``heron_cec_func.sdc`` and ``heron_cec_shift.sdc``
are its sign-off constraints for reference. They name registers inside the block and are not meant for the chip.

The committed views agree with STA on the final database at each corner: every setup and hold arc exactly (largest
difference 0.00 ps over 852 arcs) and every clock-to-output table within 0.91 ps at the budgeted load (250 arcs),
as ``make check-views`` found in the final checks of ``make signoff`` at ``627cafa``.

Power
-----

The block has one supply, VDD and VSS, brought out as 26 vertical M9 straps each, 1.6 um wide at a pitch of
10.8 um, from y = 2.151 um to 232.209 um. The VDD straps start at x = 5.76 um and the VSS straps at x = 3.36 um
(left edges). Connect your grid to every strap.

.. list-table:: Power grid (``flow/scripts/pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - follow-pins on every row
     - 0.018
     - 0.54
   * - M5
     - straps, also over the SRAMs' M4 supply pins
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 4.32
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - straps
     - 1.6
     - 10.8
   * - M9
     - straps, the block's pins
     - 1.6
     - 10.8

Sign-off measured a static drop of 0.66% (4.59 mV) on VDD and 0.78% (5.44 mV) on VSS at the workload's power,
with each rail fed at its 26 M9 pin shapes (``signoff run signoff/heron_cec.toml -j 8 --record`` in ``make signoff``
at ``627cafa``). The limit is 3% per rail, so your grid may drop at most 2.34% on VDD and 2.22% on VSS from your
supply to the block's straps. The flow's own report on release 1.0's database, from its default power estimate
rather than the workload, read 3.22% on VDD and 3.13% on VSS; it was not read on 1.0.1's or 1.0.2's. Check the drop of the
whole chip with the block's power in place.

Power figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the bench's workload at TT
     - 105.52 mW, of which 51.1 mW in the SRAMs and 13.9 mW in the clock network
     - ``signoff run`` in ``make signoff`` at ``627cafa``, as recorded for sign-off
   * - Leakage at TT
     - 1.49 mW
     - the same sign-off run
   * - Leakage at SS
     - 2.56 mW, of which 1.27 mW in standard cells and 1.29 mW in the SRAMs
     - ``make leakage NUM_CORES=4`` on the same database, with the views' SPEF

Sign-off does not record leakage at SS. ``make leakage`` runs ``report_power`` (``flow/scripts/report_leakage.tcl``)
with one corner's libraries, the views' SPEF and the functional SDC. At TT the same script gives 1.46 mW, about 2%
under sign-off's figure. The SRAMs' leakage is the same at every corner, because they have a typical view only.

Scan
----

The block has full scan in 16 chains of SDFH scan flip-flops, stitched by placement. Chain 15 holds the
``axil_clk`` domain and the others the ``clk`` domain, and no chain crosses domains. SDFHx1 has only an inverted
output, and every chain has an odd number of flops, so each comes out inverted (``make scan-sim`` on the closing
placement).

.. list-table:: Chains of the closing pass, whose placement releases 1.0.1 and 1.0.2 reuse (stitching report of its placement)
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0 to 13
     - ``clk``
     - 1,053 each
   * - 14
     - ``clk``
     - 1,043
   * - 15
     - ``axil_clk``
     - 367

The chains use ``scan_in[i]`` and ``scan_out[i]``, 16,152 flops in all. To shift, set ``scan_en`` to 1 and run
both ``clk`` and ``s_axil_aclk`` on one shift clock of at most 200 MHz (mode ``shift``). In functional operation
``scan_en`` must be 0. It also makes every clock gate transparent.

Mode ``shift`` leaves ``scan_en`` free with the shift budgets, 2,000 ps in against the 5 ns shift clock, so sign-off
times its network to every scan flop and clock gate in that mode. Mode ``func`` holds it at 0. The Liberty views are
written in mode ``func`` and carry no arc for ``scan_en``, so drive it from a register of the shift clock and time
it flat with ``heron_cec_shift.sdc``, or give it the shift budget at the chip.

Resets
------

Both resets are active low and synchronous, so their clocks must run while they are asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core
   * - ``s_axil_aresetn``
     - 8 ``s_axil_aclk`` cycles
     - the register block and the sequence store's access port

No order is required. Either reset may come alone at any time. The sequence store can be loaded while the core is
held in reset, so you can release ``s_axil_aresetn`` first, load the base sequence, and then release ``rst_n``. After
either reset ends, a port may take a transfer from the first cycle in which its ready output is high.

Estimates
---------

The SRAM macros have typical Liberty views only, and no layout. These figures rest on them:

- Timing through the SRAMs at SS and FF uses the typical view with a 10% derate.
- 51.1 mW of the 105.52 mW workload power, and 1.29 mW of the leakage at every corner.
- The static drop, which takes 3.0 mW for each 256x256 macro and 1.2 mW for each 256x64 macro.
- Routing, DRC and LVS, which read the SRAMs as black boxes. The GDS holds them as empty cells, so your layout
  checks must do the same.

Checking the views
------------------

``make check-views`` reads the database that the sign-off configuration names and compares every view with it.

- The LEF's size, pin names, directions, uses, layers and shapes must equal the die and the block terminals.
- At each corner, an openroad session reads that corner's libraries alone, ``model.sdc`` and the SPEF, and derives
  each port's arcs as ``write_timing_model`` does, without derates. For inputs, the data delay from the port less
  the capture clock's latency plus the register's own setup, and the mirror of it for hold, worst over every
  endpoint of each clock. For outputs, the late arrival from the launching clock edge at the SDC's load, compared
  with the Liberty table read at that load plus the pin's own capacitance, which is the load that OpenSTA gives the
  pin in the chip. Each Liberty figure must lie within 1% or 1 ps of its STA figure, whichever is larger.
- The GDS must equal the GDS that the sign-off configuration names, and ``heron_cec.v`` and ``heron_cec_full.v``
  must equal netlists written from its database. The sha256 sums go into ``build/views/sha256.txt``.

``make check-views-selftest`` damages copies of the views (a moved pin, a dropped pin, a setup arc 5% too large, the
slow view as the fast one, a view without its cell, a missing view, a driving cell in ``model.sdc``, a changed GDS
and the full netlist as the simulation netlist), and each copy must fail where it should.

Open items
----------

The block is signed off: ``make signoff`` at ``627cafa`` ended in SIGNOFF PASS with the project's own checks
passing, and ``signoff/pending`` is empty. These limits stand, and none of them is a sign-off miss:

- The SRAMs' views are estimates (see `Estimates`_).
- Hold slack at FF is +6.4 ps inside the block. Flat timing at the chip may read hold a few picoseconds worse than
  the block alone, so time the block's ports flat or leave margin at the top.
- The DRC deck ran on 140 of the die's 696 windows, as the sign-off command draws them.
- The Liberty views carry no arc for ``scan_en`` (see `Scan`_).
