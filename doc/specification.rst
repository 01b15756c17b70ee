Heron-CEC specification
=======================

Heron-CEC compresses the uplink SRS channel estimate of one 100 MHz carrier of a 64-antenna radio. It takes comb-2
SRS bins from the fronthaul deframer, removes the base sequence, turns each 8-PRB segment of each antenna into 64
delay taps with an IDFT, cuts a four-tap window for each of up to eight cyclic-shift users, and sends the windows in
block floating point to the beamforming weight engine. A tracker moves each user's window to the power peak of the
previous symbol. The gateway carries four instances.

The block is ``heron_cec``, hardened flat in ASAP7 at 1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C). It holds
ten SRAM macros and about 95,000 placed cells, as the Size section derives. The ports, registers and stream formats
are in the interface document (Heron-CEC interface). This document gives the plan behind them: units, schedule,
number formats, resets, clocks, floorplan and power.

Data flow
---------

A symbol arrives segment by segment. A segment holds 48 bins of each of 64 antennas, 768 beats in all. The core
processes one antenna segment, called an antenna slot, every 16 cycles, so a segment takes 1,024 cycles and a
full-band symbol of 35 segments takes 35,840 cycles (31.9 us of the 35.7 us symbol).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Storage
   * - Ingress
     - ``heron_ingress``
     - AXI4-Stream slave, skid buffer, beat counting, framing checks
     - registers
   * - Comb grid
     - ``heron_grid``
     - writes a segment into the free bank, reads three bins a cycle from the full one
     - 4 x fakeram7_256x256
   * - Sequence store
     - ``heron_sequence``
     - holds the base sequence, serves the descrambler and the register block
     - 2 x fakeram_256x64
   * - Descrambler
     - ``heron_descrambler``
     - three complex multipliers, bin times conjugate sequence
     - pipeline registers
   * - IDFT
     - ``heron_idft``
     - four-lane radix-4 multi-path delay commutator, 64 points, three stages
     - commutator delay lines
   * - Tap network
     - ``heron_tap_network``
     - writes the four lanes into a 64-tap bank, reads one user window a cycle
     - 2 x 64 taps in flip-flops
   * - Quantizer
     - ``heron_quantizer``
     - shared exponent per window, 7-bit mantissas
     - pipeline registers
   * - Tap buffer
     - ``heron_tap_buffer``
     - writes eight windows per slot into the filling bank, streams the other bank
     - 4 x fakeram_256x64
   * - Tracker
     - ``heron_tracker``
     - tap power, 64 sums, peak search, window starts
     - 64 x 28-bit sums
   * - Control
     - ``heron_control``
     - segment and symbol sequencing, configuration shadow, status
     - registers
   * - Registers
     - ``heron_regs``
     - AXI4-Lite slave, staging registers, sequence access requests
     - registers, ``s_axil_aclk``
   * - Wrappers
     - ``heron_sram_256x256``, ``heron_sram_256x64``, ``heron_clock_gate``, ``heron_reset_register``
     - one per macro type, the clock gate cell and the reset port register
     - 

Comb grid packing
~~~~~~~~~~~~~~~~~

Bins 48 to 63 of the 64-point IDFT input are zero, so the first radix-4 stage needs three input lanes. At cycle
``t`` (0 to 15) of a slot, lanes 0, 1 and 2 carry bins ``t``, ``t+16`` and ``t+32``. The grid stores its words in
that order, so the IDFT needs no input reordering.

A bank is two macros. The writer holds beats 0 to 3 of an antenna and pairs beat ``b`` with beat ``b+4`` into word
``4a + b`` of the first macro, so that word holds bins ``4b`` to ``4b+3`` in its low half and ``4b+16`` to
``4b+19`` in its high half. Beats 8 and 9 form word ``2a`` of the second macro and beats 10 and 11 word ``2a+1``. At
cycle ``t`` the first macro's word ``4a + t/4`` serves lanes 0 and 1 and the second macro's word ``2a + t/8`` serves
lane 2, so a slot reads the first macro every fourth cycle and the second every eighth. Each bank keeps the number
of beats written and a first-of-symbol flag. A bin beyond the last written beat reads as zero, which is how a
short segment is zero-filled without writing.

Sequence store mapping
~~~~~~~~~~~~~~~~~~~~~~

Sequence word ``w`` (entries ``4w`` to ``4w+3``, entry ``4w`` in the low 16 bits) lives in macro ``w mod 2`` at
address ``w / 2``. A slot needs words ``12s + g``, ``12s + 4 + g`` and ``12s + 8 + g`` for cycles ``4g`` to
``4g+3``. The three share a parity, so one macro serves a group of four cycles with three reads and the other
is free. Register accesses take the free cycles.

Slot schedule and latency
-------------------------

The path from the first grid read of a slot to its last tap-buffer write has a fixed length and never stalls. Every
pipeline shifts on every cycle with a valid bit, so the last slot of a segment drains with no input behind it. Clock
gates stay open while valid data is inside a unit.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Grid read and word register
     - 2
   * - Lane alignment
     - 1
   * - Descrambler
     - 3
   * - IDFT, first input to last output (15 input cycles, three butterfly stages, commutators of 12 and 3)
     - 37
   * - Tap network: bank complete, eight window reads at one a cycle, two mux stages
     - 10
   * - Quantizer
     - 3
   * - Tap-buffer write register
     - 1
   * - Total
     - 57

The limit is 64 cycles, because the weight engine reads at a fixed offset. The RTL at first synthesis must be at or
under 58, which keeps six cycles for later timing fixes. The stage-1 twiddle multipliers work inside the first
commutator's delay lines, so they add no cycle. The tap network reads all eight users and the tap buffer
writes all eight windows of every slot, whether a user is enabled or not, so the latency does not depend on the
user set.

Four IDFT lanes are needed for this bound. With two lanes the 48 bins would enter two a cycle, so the last one
enters 23 cycles after the first, and the 64 taps would leave two a cycle, at least 55 cycles after the first
input. The grid, descrambler, quantizer and write register add at least 10 more, 65 or more before any butterfly
pipeline.

Segment start rules
~~~~~~~~~~~~~~~~~~~

Control starts a segment only when all of these hold, and otherwise waits with the pipeline idle:

1. The grid bank for the segment is full.
2. The tap-buffer bank that the segment will fill has been streamed out completely.
3. At least 1,024 cycles have passed since the previous segment started.
4. For the first segment of a symbol, the windows for that symbol have been published.

A segment's tap-buffer bank is complete about 1,067 cycles after the segment starts, and the bank must be empty
981 cycles later, so its 512 reads need 52.2% of those cycles. Rule 2 therefore costs nothing while
``m_axis_tready`` is high in at least 520 of every 981 consecutive cycles. The bound is a window, not a long-run
share: ready that comes in long blocks can miss it at a higher share.

Symbol boundary
~~~~~~~~~~~~~~~

A symbol ends once its last segment (or its last complete one, if a ``tuser`` cut it short) has passed the tap
network and the tracker. Control then copies the staged configuration if ``APPLY`` is set, and asks the tracker to
publish windows. With tracking on, the tracker searches its sums (64 cycles); otherwise it takes the configured
starts. The next symbol's first segment waits for the publish. The gap between symbols is then about 150 cycles
(the last slot's latency plus the search), so back-to-back symbols repeat within 36,100 cycles, inside the 40,162
cycles of a symbol. The copy comes after the last window read of the symbol, so every slot of a symbol uses the same
windows and user set. Each tap-buffer bank keeps the user set that it was filled with, because the stream of a
symbol's last segment overlaps the next symbol.

While control waits for the first segment of a symbol, it drops any full grid bank whose first-of-symbol flag is
clear (an extra segment). While it waits for the next segment of a symbol, a full bank with the flag set ends the
symbol early (a short symbol). Both are counted. Control drops an extra segment's bank before it can start the next
segment, so that start comes at least 7 edges after the edge that accepts the extra segment's last beat.

Number formats
--------------

All values are two's complement. "Round half up" means add half of the last kept unit and take the floor. The
reference model (``model/heron_model.py``) computes every stage in these formats, and its width check runs each
stage on worst-case inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Format
     - Rule
   * - Input bin
     - 16-bit I and Q
     - 
   * - Sequence entry
     - 8-bit I and Q
     - 
   * - Descrambler product
     - 25-bit I and Q
     - ``(a + jb)(c - jd)``: I = ``ac + bd``, Q = ``bc - ad``
   * - Descrambler output
     - 12-bit I and Q
     - shift right 11 with round half up, saturate to -2,048 to 2,047
   * - Twiddle
     - 10-bit cosine and sine
     - ``floor(511 cos(2 pi k/N) + 0.5)``, same for sine; the factor 1 bypasses the multiplier
   * - Butterfly output
     - 13-bit I and Q
     - sum of four inputs, shift right 2 with round half up
   * - Twiddle product
     - 13-bit I and Q
     - 23-bit product, shift right 9 with round half up
   * - IDFT tap
     - 13-bit I and Q
     - 
   * - Window mantissa
     - 7-bit I and Q, 4-bit shared exponent
     - see Quantizer
   * - Tap power
     - 16-bit unsigned
     - ``(I^2 + Q^2) >> 8``, truncated
   * - Tap sum
     - 28-bit unsigned
     - sum over every antenna and segment of a symbol

Descrambler
~~~~~~~~~~~

Each bin is multiplied by the conjugate of its sequence entry. The product has 25 bits (at most 2 x 2^15 x 2^7 =
2^23 in magnitude). It is shifted right by 11 with round half up and saturated to 12 bits. A unit-modulus sequence
scaled to 127 then gives an output of about the input over 16.

IDFT
~~~~

The IDFT computes ``X[k] = sum over n of x[n] e^(+j 2 pi n k / 64)`` in three radix-4 decimation-in-frequency stages,
each followed by a divide by 4 with round half up. With ``n = n1 + 16 n2`` and ``k = k2 + 4 k3 + 16 k4``:

1. Stage 1 combines ``x[n1 + 16 n2]`` over ``n2`` for output ``k2``, scales, and multiplies by ``W64^(n1 k2)``.
2. Stage 2 combines within each group of 16 over ``m2`` (with ``n1 = m1 + 4 m2``) for output ``k3``, scales, and
   multiplies by ``W16^(m1 k3)``.
3. Stage 3 combines over ``m1`` for output ``k4`` and scales.

The radix-4 butterfly for the inverse transform is ``y0 = x0 + x1 + x2 + x3``, ``y1 = x0 + j x1 - x2 - j x3``,
``y2 = x0 - x1 + x2 - x3`` and ``y3 = x0 - j x1 - x2 + j x3``. Twiddle ``W`` is ``e^(+j 2 pi / N)`` in the format
above. A factor of exactly 1 (``n1 k2 = 0`` or ``m1 k3 = 0``) passes the value unchanged.

No IDFT stage overflows 13 bits. A descrambled bin has a magnitude of at most 2,048 x 2^0.5 = 2,896.3. A butterfly
and its divide by 4 do not raise the largest magnitude except by rounding (at most 0.71), and no twiddle exceeds
511.7/512 in magnitude, so after the three stages every component stays under 2,900, well inside 4,095.

The output leaves in frames of 16 cycles. At output cycle ``c`` (0 to 15), lane ``l`` carries tap
``16 l + 4 (c mod 4) + c / 4``. Each lane therefore holds 16 taps, each at a fixed cycle of the frame.

Tap network
~~~~~~~~~~~

The tap network writes a frame into one of its two 64-tap banks, which alternate every slot. After the frame's
last cycle it reads one window a cycle for users 0 to 7: taps ``w``, ``w+1``, ``w+2`` and ``w+3`` modulo 64, where ``w``
is the user's published window start. Every lane reaches every window output, so this is the widest network in the
block. It lies between the IDFT and the quantizer in the floorplan, and no timing exception touches it.

Quantizer
~~~~~~~~~

For the eight components of a window, the exponent ``e`` is the smallest value from 0 to 7 for which every
component ``x`` satisfies ``-64 <= floor(x / 2^e) <= 63``. Each mantissa is ``floor((x + 2^(e-1)) / 2^e)`` for
``e > 0`` and ``x`` for ``e = 0``, saturated to -64 to 63. Rounding can carry a mantissa from 63 to 64, which the
saturation catches. A 13-bit component needs at most ``e = 7`` (4,095 / 128 < 64).

Tracker
~~~~~~~

Tap power is ``I^2 + Q^2``, which is under 2,900^2 because the IDFT keeps every tap's magnitude under 2,900. Shifted right by 8 it fits 16 bits (at most 32,851). A symbol adds
64 x 35 = 2,240 powers into each sum, at most 73.6 million, inside 28 bits. Lane ``l`` keeps the 16 sums of taps
``16 l`` to ``16 l + 15`` in a register file addressed by the frame cycle, and writes a sum back a fixed number of
cycles after reading it. A tap's sum is then touched at most once every 16 cycles, so the adder can be pipelined with
no hazard logic, and a gap between slots of any length leaves the sums in place. This is the interleaved pipelined
accumulation of "Research on a Kind of Accumulator Basing on Multilevel Pipeline Adder" (section 3.1.1). The first
slot of a symbol writes its power in place of the old sum.

Unit boundaries
---------------

Units exchange frames with a valid bit and a tag, never with fixed offsets between units. A frame of a slot is 16
consecutive valid cycles with its index (0 to 15) beside it. The tag names the slot and travels with it.

.. list-table:: Slot tag (14 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - antenna
   * - 11:6
     - segment within the symbol
   * - 12
     - first segment of a symbol
   * - 13
     - tap-buffer bank that the segment fills

.. list-table:: Unit signals
   :header-rows: 1

   * - From, to
     - Signals
   * - Control to grid and sequence
     - ``slot_start`` (one-cycle pulse) with ``slot_tag``; ``grid_release``, sent with a segment's last
       ``slot_start`` or alone to drop a bank, which switches the reader to the other bank and frees the old one
       once its reads have left the grid
   * - Grid to control
     - ``grid_ready`` (the read bank is full), ``grid_first`` (its first-of-symbol flag), ``grid_busy``
   * - Ingress to control
     - ``event_early_tlast``, ``event_missing_tlast``, ``event_tuser_in_segment`` (one-cycle pulses)
   * - Descrambler to IDFT
     - ``valid``, ``index``, ``tag``, three lanes of ``{Q[11:0], I[11:0]}``
   * - IDFT to tap network and tracker
     - ``valid``, ``index``, ``tag``, four lanes of ``{Q[12:0], I[12:0]}``
   * - Tap network to quantizer
     - ``valid``, ``user``, ``tag``, four taps of ``{Q[12:0], I[12:0]}`` (tap ``i`` in bits ``26 i + 25 : 26 i``)
   * - Quantizer to tap buffer
     - ``valid``, ``user``, ``tag``, 64-bit window word
   * - Tap buffer to control
     - ``tap_bank_empty[1:0]``, ``slot_written`` (pulse with the write of user 7)
   * - Control to tracker
     - ``publish`` (pulse) with the shadow ranges, precursors, window starts and ``tracking``
   * - Tracker to control and tap network
     - ``windows`` (eight 6-bit starts, user ``u`` in bits ``6u + 5 : 6u``), ``publish_done`` (pulse), ``busy``
   * - Registers to control
     - staging registers, ``apply`` (level), ``clear_stats`` (pulse)
   * - Control to registers
     - status values, ``copy_done`` (held for two ``clk`` cycles), ``core_in_reset``
   * - Registers and sequence store
     - ``sequence_request`` (toggle) with word address, half, write, data and strobes; ``sequence_ack`` (toggle)
       with read data

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 889 ps
     - core, from the gateway's clock spine at the southwest corner
   * - ``axil_clk``
     - ``s_axil_aclk``
     - 1,778 ps
     - divided 2:1 from the same root outside the block, a generated clock of ``clk`` in the SDC
   * - shift clock
     - ``clk`` and ``s_axil_aclk``
     - 5 ns
     - scan shift at 200 MHz in mode ``shift``

Uncertainty is 27 ps for setup and 8 ps for hold on every clock. Because ``axil_clk`` is a generated clock of
``clk``, paths between the two are timed as synchronous and need no synchronizer. A signal from ``clk`` to
``axil_clk`` is held for two ``clk`` cycles, or toggled, so that exactly one ``axil_clk`` edge samples it.

Both resets are active low and synchronous, because no ASAP7 scan flip-flop has an asynchronous reset. Each domain
registers its reset once at the port (``heron_reset_register``) and distributes it. The sequence store's access
port and its handshake with the register block are in the ``s_axil_aresetn`` domain, though clocked by ``clk``,
so sequence loads work while the core is in reset. The descrambler's read control and data are in the ``rst_n``
domain, so an ``s_axil_aresetn`` reset alone never disturbs a symbol. The SRAM contents are not reset.

Every clock gate is held open while its domain's distributed reset is asserted, because a synchronous reset never
reaches a register behind a closed gate.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - What it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles
     - port register and distribution (2), clock-gate latch (1), the longest pipeline of the core reached only
       through a gate (4), with margin
   * - ``s_axil_aresetn``
     - 8 ``s_axil_aclk`` cycles
     - port register and distribution (2), the copy into the ``clk`` domain (1), the sequence handshake (2), with
       margin

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Name
     - Case analysis
   * - Functional
     - ``func``
     - ``scan_en`` = 0
   * - Scan shift
     - ``shift``
     - None, both clock ports on the 5 ns shift clock. ``scan_en`` is an input with the shift budgets, so its
       network to every scan flop and clock gate is timed

The design has full scan and clock gating. Clock gates sit behind ``heron_clock_gate``, an ICG cell whose test
enable is ``scan_en``. Gates are placed per unit and per bank (15 in the RTL), not per register, because every
gated branch makes the 80 ps skew limit harder. The flow replaces flip-flops with SDFH scan cells and stitches 16
chains by placement. Chains never cross clock domains, so the ``axil_clk`` domain has its own chain.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 889 ps at SS, 0.63 V, 100 C
   * - Uncertainty
     - setup 27 ps, hold 8 ps
   * - Port budgets
     - ``s_axis_`` 356 ps, ``m_axis_`` 400 ps, ``s_axil_`` 960 ps, from the mean clock arrival
   * - Clock tree
     - insertion at most 350 ps, skew at most 80 ps, over every register and macro clock pin, SS and FF
   * - Vt mix
     - SLVT at most 25% of cells
   * - Utilization
     - 47%, in a 1.2:1 landscape rectangle
   * - Layers
     - signals on M2 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail
   * - Latency and throughput
     - at most 64 cycles, fixed; 35,840 cycles per full-band symbol

Floorplan
---------

The block is one level. Its outline follows from 47% utilization, counted as standard cells, taps and macros over
the core area, in a 1.2:1 landscape rectangle. The macros take 15,385 um2 (4 x 2,793 + 6 x 702). The plan
estimated the cells at 8,300 um2, for a core of about 246 x 205 um. The first synthesis gave 11,700 um2 and the
first placement 12,900. The first routed pass, on a core of 278.5 x 232.2 um, came to 14,213 um2 of cells and
190 um2 of taps once global routing had repaired it (no cell is added after that step). At RTL freeze the
floorplan script sizes the outline from those 14,403 um2 with the macros at 47%, as the table shows.

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Size
     - Area
   * - Core
     - 275.832 x 230.040 um
     - 63,452 um2
   * - Die (2.16 um margin on each side)
     - 280.152 x 234.360 um
     - 65,656 um2

The floorplan follows the data from west to east:

- The comb grid is on the west side, near the clock corner. The four 256x256 macros stand in two facing pairs, each
  pair with one macro in MY and one in R0, so that both pin edges face a shared channel of about 25 um. The grid
  writer and reader sit in those channels. The ``s_axis`` pins enter at mid-height on the west edge.
- The sequence store sits beside the descrambler, just east of the grid, with its pins facing it.
- The IDFT, tap network, quantizer and tracker fill the middle, in that order from west to east.
- The four tap-buffer macros form a column on the east edge in R0, pins facing west, with a gap at mid-height where
  the ``m_axis`` pins leave.
- AXI4-Lite and scan pins are on the south edge, and the register block sits above them. The ``clk`` and
  ``s_axil_aclk`` pins are within 10 um of the southwest corner.

Macros keep R0 or MY only, since their pins are M4 stubs on one vertical edge. Each macro has a 2 um halo, and
channels where pins face each other are at least 20 um wide.

Clock tree
----------

Insertion delay must be at most 350 ps and skew at most 80 ps over every register and macro clock pin of ``clk``
and ``axil_clk``, at both sign-off corners. Insertion is the latest clock arrival from the clock port at any of
those pins, and skew is the spread of their arrivals. Both are taken at SS and at FF from extracted parasitics, at
the corner's own delays. The 5% OCV derate belongs to the timing checks, which apply it to every path, so the tree
figures are taken without it. ``flow/scripts/check_clock_tree.tcl`` prints the derated latest and earliest
arrivals beside them.

The farthest sinks, the top tap-buffer macros, are about 420 um (Manhattan) from the clock pin, so the trunk, the
tree buffers and the clock gates are SLVT. A placed trunk of three BUFx24 runs from the ``clk`` pin in the
southwest corner to the centre of the register mass, one buffer every 180 um or less. Each clock gate and each tap
of free registers (a 3 x 3 grid of the core) gets a BUFx24 feed at the trunk point nearest it, and the tree builder
works below the gates and the taps. A gate or tap with more than 1,000 registers is split in halves by place until no part is
larger, each with a clone of the gate or a tap of its own, so that no tree below a root needs a fourth level. The
macros hang on feeds of their own. Roots and leaves that come early are padded with BUFx12 to the latest root's
mean arrival, and the ``axil_clk`` tree is padded to the ``clk`` tree's latency, because paths between the two are
timed as synchronous.

Clock nets above the leaves route on M6 and M7 (12 ohm/um, against 19 on M5), and every clock estimate in the
flow uses the mean RC of those two layers. The global router's clock layer range is only a preference, so the
trunk, feed and tap nets, which carry the long wires, get guides of their own on M6 and M7 before detailed routing,
and the final database is checked for wire of theirs below M6 away from their pins (``make check-spine``). Held
there, they run beside each other and beside signal wires, so they also get a rule of twice the spacing on M6 and
M7, which keeps the next track on each side free. The layer width table of M6 and M7 allows 0.032 um and then
0.16 um, so the narrowest wider wire is five times as wide, which would take five tracks at the crowded trunk
points; it was not tried. Each clock net the tree stage creates is
named after its buffer with ``_net`` appended. The far path is budgeted at SS as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Budget (ps)
   * - Port driver
     - BUFx4 outside the block
     - 20
   * - Trunk, 268 um
     - three BUFx24
     - 140
   * - Feed to the root
     - BUFx24
     - 35
   * - Clock gate
     - ICGx4
     - 32
   * - Tree below the root
     - three levels of BUFx12
     - 90
   * - Balance and leaf spread
     - BUFx12 pads
     - 20
   * - Total
     -
     - 337

The figures come from the clock-tree stage of the closing pass with estimated wires, where the latest root, a
clone of the tracker sums gate, reached 311 ps and the latest register 330 ps. The 13 ps left below the limit is
the allowance for extraction. Routed and extracted, the closing pass's tree gives 327.9 ps of insertion and 54.7 ps
of skew at SS, and 227.0 ps and 41.6 ps at FF (``runs/clock_tree_closing.rst``).

Release 1.0.1 kept that tree, with its spine held on M6 and M7, and gave 331.1 ps and 60.1 ps at SS and 237.8 ps
and 52.7 ps at FF (``runs/release_1_0_1.rst``). Its latest sink was grid SRAM 3's clock pin, whose feed wire and
first pad took 95.1 ps: 17.1 of the feed's 36.9 fF were coupled to neighbours on M6 and M7. That left 18.9 ps
below the limit, less than the 20.6 ps by which a rebuild of 1.0 on another host came out later than its release.

Release 1.0.2 keeps the same tree and gives the spine nets the spacing rule. Routed and extracted, it gives
318.5 ps and 53.3 ps at SS and 218.6 ps and 38.7 ps at FF (``runs/release_1_0_2.rst``). The 45 spine nets carry
524.4 fF against 579.1 fF, 87.5 fF of it coupled against 156.1 fF; grid SRAM 3's clock pin now comes at 301.7 ps.
The latest sink is a register of the SRAM 3 wrapper below the tap ``clock_tap_0_1``, at SS without the derate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
   * - Port driver and first trunk buffer
     - BUFx4 outside the block, BUFx24
     - 39.0
   * - Trunk to the second trunk point
     - BUFx24
     - 45.2
   * - Balance pads
     - four BUFx12
     - 88.4
   * - Tap buffer
     - BUFx24
     - 22.4
   * - Tree below the tap, and the leaf wire
     - three levels of BUFx12
     - 123.5
   * - Total
     -
     - 318.5

That leaves 31.5 ps below the limit, more than the 20.6 ps of spread seen between builds on different hosts. A
rebuild of 1.0.1 on a second machine repeated the release exactly (``runs/rebuild_1_0_1.rst``), so no spread was
left there; the host on which 1.0 parted has not been seen again.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry only power. The grid has M1 and M2 follow-pins, M5 and M6 straps,
and M7, M8 and M9 straps, with block power pins on M9. Macros get M5 straps over their M4 pins. Static IR drop
must be at most 3% of the supply per rail, with each 256x256 macro drawing 3.0 mW and each 256x64 macro 1.2 mW.
The flow sets the resistance of M8 and M9 to the extraction rules' 8.4e-3 and 8.9e-3, which the platform lacks.

Size
----

The first synthesis replaced the planned size. The table gives the plan's estimate and the count by unit from a
hierarchical synthesis with the flow's settings (``runs/first_placement.rst``), before the descrambler was
re-pipelined. That change took the descrambler from about 15,200 to 7,400 cells in its own synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - First synthesis
   * - Ingress and comb grid
     - 5,000
     - 11,784
   * - Sequence store and descrambler
     - 6,000
     - 16,699
   * - IDFT
     - 14,000
     - 27,246
   * - Tap network
     - 8,000
     - 10,526
   * - Quantizer and tap buffer
     - 3,000
     - 4,571
   * - Tracker
     - 5,000
     - 18,781
   * - Control and registers
     - 3,000
     - 4,890
   * - Synthesized total
     - 44,000
     - 94,530

The planned size of the block is therefore about 85,000 synthesized cells and about 95,000 placed, with scan,
tree, repair and hold buffers, in place of 44,000 and 53,000. The estimate missed in three places. Each of the six
complex twiddle multipliers of the IDFT takes 2,600 to 3,100 cells. ASAP7 has no flip-flop with an enable, so
every held register (the tracker's 64 sums, the tap network's two banks, the SRAM wrappers' read registers) needs
a multiplexer per bit. The tracker's register files also need a 16-to-1 read multiplexer per lane. Cell area is
about 12,900 um2 at placement, against the estimated 8,300, so the core grows to about 64,700 um2.

Placed cells are counted without taps, endcaps, fill and decap. The macros' 50 ps hold time at every corner needs
about two buffers on each of their 1,508 input pins at FF. The number of IDFT lanes stays 4, as the latency bound
requires. The design is built at full size and is neither padded nor cut to reach a count.

RTL freeze
----------

The RTL and the outline are frozen. The last RTL change before freeze cleared the output FIFO's ``last`` and
``user`` bits at reset, because the four-state run showed ``m_axis_tlast`` and ``m_axis_tuser`` unknown after
reset. Global route on the frozen outline gives 95,332 cells at 46.7% utilization. From freeze on, every RTL
change cites the report, review case or failing test that calls for it.

Release 1.1: the full-scale counts as an ECO
--------------------------------------------

Release 1.1 adds the read-only register ``FULL_SCALE`` at 0x034 (Full-scale counts in the interface) and reads
``ID`` as 0x4845_0002. It is built as a functional ECO on the signed-off routed database of the start release, the
ECO stage's final database of release 1.0.2 (``66d70f4``), not as a new synthesis and layout. The RTL, flow
scripts and constraints on main keep building the start release; the RTL and bench changes are a patch in ``eco/``
that make applies to a copy in the build folder. This section is the plan.

What the new logic reads
~~~~~~~~~~~~~~~~~~~~~~~~

Only register outputs of the start netlist, each by its register's name:

.. list-table::
   :header-rows: 1

   * - Register
     - Read for
     - Near (um)
   * - ``u_descrambler.bin_valid``, ``u_descrambler.bin_lanes[71:0]``
     - the three bins of a cycle, ``{Q, I}`` of lane ``l`` in bits ``24 l + 23 : 24 l``
     - 80 to 110, 70 to 117
   * - ``u_quantizer.word_valid``, ``u_quantizer.word_data[55:0]``
     - the eight mantissas of a window, mantissa ``k`` in bits ``7 k + 6 : 7 k``
     - 172, 139
   * - ``u_core_reset.reset``
     - the core reset
     - 140, 110
   * - ``u_regs.clear_stats``, ``u_control.clear_previous``
     - the core's clear edge, ``clear_stats`` and not ``clear_previous``, as the framing counters use it
     - 150, 112 and 142, 133
   * - ``u_axil_reset.reset`` (at 186, 110), ``u_regs.engine[2:0]`` (synthesis recoded the engine's three states
       into three bits), ``u_regs.aw_held``, ``u_regs.w_held``, ``u_regs.ar_held``,
       ``u_regs.read_address[12:2]``, ``u_regs.write_address[12:2]``, ``u_regs.read_reset_seen``,
       ``u_regs.write_reset_seen``
     - whether the register block takes a read or a write of 0x000 or 0x034 in this cycle, and whether the core is
       blocked (``core_reset`` or a reset seen during the request)
     - 144 to 152, 104 to 117

The new logic
~~~~~~~~~~~~~

- Bin flags, beside the descrambler's output registers: for each lane, whether I or Q is -2,048 or 2,047; the
  number of such lanes (0 to 3) when ``bin_valid`` is high, else 0, registered without a reset (2 flops). The
  lanes are clocked by the descrambler's gated data clock and hold stale values while ``bin_valid`` is low, so the
  count must be gated by it. The flag registers themselves are on an ungated leaf.
- Window flag, beside the quantizer's output register: whether any mantissa is -64 or 63 when ``word_valid`` is
  high, registered without a reset (1 flop).
- Counters, beside the register block, in a module of their own on ``clk``: ``bins`` adds the registered lane
  count and ``windows`` the registered flag. Each sum is taken to 17 bits and held at 0xFFFF when it passes it, so
  0xFFFE plus 3 gives 0xFFFF. Both are cleared by the core reset or the clear edge, the clear winning (32 flops).
  A flag left over from the cycles before a core reset is dropped, because the counters stay cleared for the
  reset's 16 cycles.
- Read and write paths of the register block, at the D pins of its response registers. The start netlist gives a
  read of 0x034 zero data and DECERR, and a read of 0x000 the old ID:

  - ``u_regs.s_axil_rdata[i]``: D becomes D or (a read of 0x034 taken this cycle, the core not blocked, and bit
    ``i`` of ``FULL_SCALE``); for bit 0, D and not (a read of 0x000 taken); for bit 1, D or (a read of 0x000 taken).
  - ``u_regs.s_axil_rresp[1:0]``: when a read of 0x034 is taken, OKAY, or SLVERR if the core is blocked, in place
    of DECERR.
  - ``u_regs.s_axil_bresp[1:0]``: the same for a write of 0x034.

  "Taken" is the condition under which the register block loads these registers from a register read or write.
  A read is taken when the engine is idle, ``ar_held`` is set, the write pair is not complete (``aw_held`` and
  ``w_held`` not both set, since a complete write goes first), ``read_address[12]`` is low and
  ``u_axil_reset.reset`` is low. A write is taken when the engine is idle, ``aw_held`` and ``w_held`` are set,
  ``write_address[12]`` is low and the register block is not in reset. The core is blocked when
  ``u_core_reset.reset`` or the request's ``read_reset_seen`` or ``write_reset_seen`` is set. Each new term is
  zero in every cycle in which the start netlist's value stands. Nothing else of the register block changes, and
  a write of 0x034 writes no register. Synthesis recoded the engine one-hot (``engine[0]`` idle, ``engine[2]``
  the sequence state), and its logic lets the sequence bit win when both are set. The hook-up takes the engine as
  idle when ``engine[0]`` is set and ``engine[2]`` is not, so that every response register's next state equals the
  patched resynthesis' for every register value, the unreachable ones included, as the sign-off's ``equiv``
  compares them. Every flop gives only QN.

Both parts are synthesized together, alone, with the start release's synthesis settings
(``make eco-synth``), behind a wrapper (``eco/full_scale/eco_top.sv``) whose inputs are
the start netlist's nets: the registers' QN nets, since the scan flops have no Q, and the response registers' old
D nets. Synthesis folds the inversions into the new gates. The result has 390 cells, 35 of them flip-flops
(``DFFHQNx1``, which the ECO swaps for ``SDFHx1`` as the flow's scan replacement does, named
``u_full_scale.bin_count[0]`` and so on, as in a synthesis of the patched RTL) and 60 inverters. Apart, the
counting module had 334 cells and the read-path hook-up (``eco/full_scale/hookup.sv``) 71, before the hook-up
read ``engine[2]``. With hold and slew buffers the plan counts about 450 cells, and the ECO's sign-off allows
twice that.

``make eco-hookup-proof`` opens up the start and the patched register blocks, with every
flip-flop as a free state input, and proves with Yosys's SAT solver that the start block's next state passed
through the hook-up equals the patched block's for every register (86 terms), over every state and input. The
same proof fails on a copy of the hook-up without the rule that a complete write goes first. It reads the hook-up
on the registers' true values (the engine's idle state taken as the RTL's encoding), so the final netlist's
equivalence, with the netlist's own encoding, rests on the sign-off's ``equiv``. Its first run failed on the 36
response registers: the hook-up then took ``engine[0]`` alone as idle, and in the unreachable state with
``engine[0]`` and ``engine[2]`` both set it differed from the resynthesis. The hook-up now also reads
``engine[2]``.

Where the cells go, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flag logic goes into free rows next to the descrambler's and the quantizer's output registers; the counters
  and the read-path gates next to ``u_regs``. Each new cell is seeded at the mean of its placed neighbours and
  legalized by the detailed placer with every start cell locked. Only fill and decap cells give way: those that a
  new cell overlaps are removed, the rest keep their names and places, and what is left of each removed span is
  filled again with fill of its threshold voltage. No signed-off cell is moved, resized or removed; hold and slew
  repair of the new nets adds buffers only.
- Every new flop is a scan flop (``SDFHx1``) on ``clk``, the core clock, hung on a leaf net of the core tree that
  drives ungated registers, near the flop. The tree was built with clusters of up to 20 sinks, and many leaves are
  full (of the 24 ungated leaves nearest the three areas, 23 hold 20 sinks and one holds 9, from
  ``make eco-points``), so at most 4 new flops go on one leaf, and only on a leaf whose
  slew and arrival at SS leave room. The
  clock check runs again at SS and FF on the ECO database. Hold and slew repair may buffer the new nets and the
  existing nets whose timing the ECO changes, never the tree.
- Each new flop is stitched into the core chain whose strip holds it, between two flops that follow each other in
  that chain, choosing the pair that adds the least wire. Its ``SE`` pin joins the nearest ``scan_en`` net. The ECO
  prints the chains' new lengths for the scan shift simulation. No chain ends on a new flop.

Route
~~~~~

Only the changed nets are routed: the new nets and every start net whose pins changed (the registers' QN nets
that the new logic reads, the response registers' old D nets, the clock leaves, scan enables and scan links that
gain a pin), and every start net whose wire on M1 or M2 crosses a new cell, since the start's router used the
free tracks over fill. Every other wire is held. In a window around the changed nets' cells, each other net is made a
special net with its wires copied as special wires, which both routers keep, and the window is routed with the
flow's layers and settings. The changed nets' new wires are then copied into the placed database. When a window
route leaves markers, the held nets that they name are routed again with the changed nets in the next round, up to
four rounds; the supplies, the nets on ports and the clock spine's nets stay held. The detailed router checks shorts
and spacing against held wires but not corner spacing or end-of-line rules, which sign-off's ``routing`` does.
Held nets that such a check named are listed in ``eco/full_scale/route_also.txt`` and routed with the changed nets
from the first round; nets that a check of the routed result named, on either side, are listed in
``eco/full_scale/route_fix.txt`` and routed in a second pass on the routed database, with every other wire held,
those of the first pass included. The spine keeps its wires, rule
and layers, which ``make check-spine`` checks on the ECO's final database.

What stays
~~~~~~~~~~

Ports, pin shapes and order, die and core outline, and every start cell and its place, which the ECO's sign-off
keeps as ``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement`` against the start database. Fill and
decap cells removed to make room are listed there with that reason. The clock tree keeps its cells and places and
gains the new flops as sinks, which ``clock_tree`` lists as exceptions. ``logic`` and ``netlist`` are not kept,
since the change is functional. The clock spine keeps its rule and layers.

Tests
~~~~~

The bench case for the change drives each limit alone on I and on Q (2,047 and -2,048) and the values just inside
(2,046 and -2,047), a bin with both components at a limit (counted once), mantissas at 63 and -64 and at 62 and -63,
garbage on the quantizer's output while ``word_valid`` is low (through idle cycles after a slot), a slot whose last
frame cycle has limit bins followed by idle cycles (the count must not move, which catches a flag on the gated data
clock), ``CLEAR`` in mid-symbol and at the edge of a count, both halves run to 0xFFFF, ``bins`` taken through
0xFFFE before a cycle of three limit bins, a read during core reset and the first read after it, and a write to
0x034. The start release's bench runs on the ECO netlist too, with ``ID`` and 0x034 as its expected differences.

Release 1.2: the sequence store through a reset
-----------------------------------------------

Release 1.2 keeps every word of the sequence store through a register reset, a core reset or both, and reads
``ID`` as 0x4845_0003. It is built as a functional ECO on release 1.1's final database (sha1 307abef79079, the
one that ``signoff/heron_cec_eco.toml`` reads), as release 1.1 was built on 1.0.2's. The RTL, flow and constraints
on main keep building release 1.0.2, and ``eco/full_scale/`` keeps building release 1.1; the 1.2 RTL and bench
changes are patches in ``eco/store_reset/`` that make applies after 1.1's to a copy in the build folder. This
section is the plan.

The fault
~~~~~~~~~

A register reset at the wrong cycle of a store write rewrites word 0 of the store with the cut write's data. Call
``E`` the ``clk`` edge at which the register block first acts on its reset: ``s_axil_aresetn`` low is registered
at one ``s_axil_aclk`` edge and distributed as ``axil_reset`` at the next, and the register block's first edge in
reset comes one ``s_axil_aclk`` cycle (two ``clk`` cycles) after that. At ``E`` the register block clears
``sequence_request``, ``sequence_word``, ``sequence_half``, ``sequence_write``, ``sequence_write_data`` and
``sequence_strobe``. The store's port takes its reset from ``axil_reset`` through ``heron_reset_register`` on
``clk``, two ``clk`` edges, so ``port_reset`` also rises at ``E``; but the port's state machine acts on it one edge
later, at ``E + 1``. In the ``clk`` cycle from ``E`` to ``E + 1`` the port still runs on the cleared fields:

.. list-table:: A register reset against the port, release 1.1
   :header-rows: 1

   * - Port state from ``E`` to ``E + 1``
     - What it does in that cycle
     - Result
   * - ``STORE``, not yielding to the descrambler
     - writes ``merged_word`` (the cut write's merged word) at ``request_word`` = 0: macro 0, address 0
     - word 0 takes the cut write's data: the fault
   * - ``FETCH``, not yielding
     - reads word 0 into the macro's read register
     - harmless: the port is reset at ``E + 1`` and never uses it
   * - ``IDLE`` with ``request_seen`` = 1 (the cleared ``sequence_request`` now differs)
     - would start a fetch at ``E + 1``
     - none: the reset wins at ``E + 1`` and clears ``request_seen``; no access starts
   * - ``FETCH_WAIT``, ``MERGE``, or ``FETCH`` and ``STORE`` yielding
     - no port access
     - none
   * - any state, edges up to ``E``
     - runs on the request's own fields
     - a store write granted at or before ``E`` completes: the word ends new

A core reset (``rst_n``) touches neither the register block's request nor the port: it stops the descrambler, whose
reads then no longer make the port wait, and the access completes. Both resets together act as the register reset.
After the reset ends, the register block's ``sequence_request`` and the port's ``request_seen`` and ``ack`` are all
0. The port leaves reset one ``clk`` edge after the register block, and the register block's first request comes
three ``clk`` edges after that, so the first access after the reset completes normally. The one fault is the write
in the cycle from ``E`` to ``E + 1``. The bench case ``test=reset`` with the word-0 check (``make eco-known-miss``
in release 1.1) shows it at a write to word 490: word 0 ends ``42b696a55a000000``, was ``42b696a539caef7f``.

The fix
~~~~~~~

The port does not write while ``port_reset`` is high (``heron_sequence``: ``macro_write`` is ``porting``, in
``STORE``, and not ``port_reset``). ``port_reset`` is high from ``E`` on, so the one bad write is the one removed;
a write granted up to ``E`` still completes. The fix relies on the register block's clear and ``port_reset``
rising at the same edge, which both resets' registers and the 2:1 clock fix; the bench checks the store word by
word after a reset at each offset (Tests), which fails if either moves. The wrapper's read register still loads
when its macro is enabled without a write, so in that cycle the port reads word 0 of the macro it names, as a
``FETCH`` there does; the port never uses that read, and the descrambler's read data are registered before it
lands. A register reset now leaves the word under a cut write old or new and every other word as it was.

Holding the request's fields through the reset in the register block would remove the cause as well, but its 47
field registers have the reset folded into their D logic, so that change would be about 50 new cells against 2.

The minimum reset lengths stay as Clocks, resets and modes gives them, since the fix adds no register stage.

The netlist change
~~~~~~~~~~~~~~~~~~

No register is added, removed or renamed. In release 1.1's final netlist the flops give only QN, so
``u_sequence_reset.reset``'s QN net is not ``port_reset``, and synthesis recoded the port's state one-hot with
``u_sequence.state[1]`` as ``STORE``. Each macro's write term reads ``STORE`` through one gate, whose output feeds
both the macro's ``we_in`` and its wrapper's ``read_pending`` D pin:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Near (um)
   * - New ``INVx1_ASAP7_75t_R`` ``eco2_port_reset``: ``u_sequence_reset.reset``'s QN net to the new net
       ``eco2_net_port_reset``
     - 1 new
     - 138, 107 (the reset register)
   * - New ``OR2x2_ASAP7_75t_R`` ``eco2_store_write``: ``u_sequence.state[1]``'s QN net (not ``STORE``) or
       ``eco2_net_port_reset``, to the new net ``eco2_net_no_store_write``
     - 1 new
     - 134, 108 (the state register) to 111, 113 (the write gates)
   * - Pin B of macro 0's write gate (``OR2x2`` ``_137268_``) and of macro 1's (``OR3x1`` ``_127931_``) moves
       from ``u_sequence.state[1]``'s QN net to ``eco2_net_no_store_write``
     - rewired
     - 111, 113
   * - ``ID``: in 1.1's hook-up for ``s_axil_rdata[0]``'s D, ``eco__690_`` (``NOR2x1``) gives the old D and not a
       read of 0x000. Its pin B moves from the read of 0x000 (``eco_net__340_``, which keeps its other load) to its
       pin A's net, the old D inverted (``eco_net__339_``), so that it passes the old D on. A read of 0x000 then
       keeps bit 0 of 0x4845_0001, and 1.1's hook-up still sets bit 1.
     - rewired
     - 148, 114

``ID`` alone is a rewiring of placed cells, as a metal-only change would be. The reset fix is not: no placed cell
gives ``STORE`` and not ``port_reset`` (``u_sequence.state[1]``'s QN net reaches no inverter), and the layout has no
spare cells, so it is a base-layer ECO like 1.1's with 2 new cells. Moving ``eco__691_``'s pin B to the old D
instead would leave the NOR2 driving a net with no load, which the window route cannot give a wire. The ECO's
sign-off allows twice the plan's 2 cells (``cells_added`` at most 4), with ``cells_moved`` 0 and
``cells_removed`` 0; closure may swap threshold voltages and adds no cell.

Where the cells go, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell is seeded at the mean of its placed neighbours and put on the nearest span of fill or decap cells
in a row that is wide enough, without moving any other cell; what is left of each fill or decap cell that it
covers is filled again with fill of that cell's threshold voltage. There is no new flop, so no clock leaf or scan
chain changes, and ``clock_tree`` is kept without exceptions. The new objects' names have no brackets, so the
closure's extraction reads their nets under the same names as the database, which release 1.1's closure did not
for its new flops' nets.

Route and what stays
~~~~~~~~~~~~~~~~~~~~

The changed nets (the two new nets, the QN nets that gain a pin or lose two, and the two nets of the NOR2's pin B)
are routed in a window with every other wire held, by release 1.1's window route
(``eco/full_scale/route_rounds.sh``), with the start database as release 1.1's final database. The window drops
every cell that it does not wholly hold, so its margin is 40 um, which holds both sequence macros whole; with 1.1's
10 um the first build routed M2 over them. Closure, fill, the final report and GDS follow as in 1.1. The ECO's sign-off keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement`` and ``clock_tree`` against release 1.1's final database.

Tests
~~~~~

The bench adds the word-0 check to ``test=reset``'s register resets during store writes, compares the whole store
with the bench's own copy after each cut access, and cuts store writes and store reads with a register reset, a
core reset and both, at every ``clk`` offset through the access; the access after each reset must complete with the
right data. The case that fails on release 1.1 is a register reset in ``STORE`` of a write to word 490. ``ID``
reads 0x4845_0003.

Without a running symbol the port moves in step with ``s_axil_aclk``, so cuts at the top level meet it only in
``IDLE``, ``FETCH_WAIT`` and the first ``STORE`` cycle. ``make eco2-store-cuts`` therefore runs the register block,
the store port, the descrambler and the three reset registers of the 1.2 RTL, wired as the top level wires them,
and cuts 24,480 store writes and reads (register, core and both resets, and each 6 cycles ahead of the other, at 36
``clk`` offsets, idle and at each of 16 slot phases, on words 490, 491, 0 and 1). It compares the whole store
after each cut, checks every descrambler read, and fails unless each port state of the table above was met with a
symbol running. Its selftest plants release 1.1's write and a fix that only keeps ``MERGE`` from entering
``STORE`` once the first reset flop is high, and both must fail. Release 1.0.2's bench runs on the 1.2 netlist with
``ID`` and 0x034 as its expected differences, and release 1.1's bench with ``ID`` alone (``make
check-final-bench-1-1``: the first read of each test, the register test's last read and the reset test's read
during ``rst_n``).
