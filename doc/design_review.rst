Design review
=============

The plan was reviewed against the requirements before design work, by reading and by working concrete cases
through it. A second reading of the plan found six more cases. The table keeps each failing case with its fix and
the test or run that covers it. Runs named ``test=...`` are runs of the top-level testbench
(``tb/heron_cec_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At two IDFT lanes the 48 bins enter two a cycle and the taps leave two a cycle, so one slot needs 65 cycles
       or more against the 64-cycle limit.
     - serious
     - LANES is 4. The first synthesis count is recorded and never chooses the lane count.
     - Specification, Slot schedule and latency; first synthesis in ``runs/``
   * - DR-2
     - ``rst_n`` falls mid-segment while the deframer holds the next beat. After reset the beat counter takes
       that beat as beat 0, and every later antenna mixes two antennas.
     - serious
     - The ingress drops beats until ``tuser`` after a reset or a missing ``tlast``, zero-fills a short segment,
       closes a symbol cut short, and counts each case.
     - ``test=reset``, ``test=framing``
   * - DR-3
     - A synchronous reset never reaches flip-flops behind a closed clock gate, so flags keep power-up values and
       ``m_axis_tvalid`` is unknown after reset.
     - serious
     - Every clock gate is open while its domain's reset is asserted. The reset lengths count the gate's latch.
     - ``test=reset`` from random start states; the four-state Icarus run
   * - DR-4
     - A sequence write waits behind the descrambler, and ``rst_n`` then clears the handshake, so ``bvalid``
       never rises.
     - serious
     - The sequence access port and its handshake are in the ``s_axil_aresetn`` domain. A core-status access
       during ``rst_n`` completes at once with SLVERR.
     - ``test=reset`` (``rst_n`` in each phase of a sequence write and a status read, a load with ``rst_n``
       held)
   * - DR-5
     - The shadow copy was taken at symbol start, after the tracker had used the old precursor and range.
     - serious
     - Staging registers and an apply bit. The copy comes after a symbol's last window read, before the peak
       search, and at reset release.
     - ``test=config``
   * - DR-6
     - The far tap-buffer macro's clock pin is 420 um from the clock pin, and an RVT tree with a gate in series
       gives 340 to 400 ps against the 350 ps limit.
     - serious
     - SLVT trunk, tree buffers and gates, bank gates driving a tree level, a 300 ps budget for the far path.
     - ``flow/scripts/check_clock_tree.tcl`` (``make check-clock-tree``) at SS and FF on each layout with a tree
   * - DR-7
     - The platform's fakeram models OR a write into the old word, so a reused bank returns the OR of two
       segments.
     - serious
     - Every own simulation compiles an overwrite model of each macro type. signoff corrects the platform model
       itself.
     - ``test=workload`` (each bank reused over 37 segments); ``make bench-or`` fails with the OR models
   * - DR-8
     - The output stream needs 52.2% ready, not 50%.
     - minor
     - The interface states the bound as a window: ready in at least 520 of every 981 consecutive cycles.
     - ``test=backpressure`` at about 40% ready
   * - DR-9
     - A lone high-half sequence write committed the word with a stale low half.
     - minor
     - Every 32-bit sequence write is a read, merge and write (see R2-3).
     - ``test=sequence``
   * - DR-10
     - An IDFT that shifts only on valid input strands the last antenna; sums that rotate every clock slip in a
       gap.
     - minor
     - Pipelines shift every cycle with valid bits. The tracker's sums are addressed by tap index.
     - ``test=gaps``
   * - DR-11
     - The platform marks SDF* and ICG* as dont-use.
     - minor
     - The flow takes them off the list. The floorplan check confirms SDFH cells in the chains.
     - ``flow/scripts/check_floorplan.py``
   * - DR-12
     - Bins 0, 16 and 32 lie in three grid words, and a bank has two single-port macros.
     - minor
     - Beats ``b`` and ``b+4`` share a word of the first macro, beats 8 to 11 go to the second.
     - The latency figure of ``test=workload``
   * - DR-13
     - On ``s_axil_`` an input-to-output path has -169 ps of slack.
     - minor
     - Every port output comes from a flip-flop.
     - Sign-off timing of the port budgets
   * - DR-14
     - The cell and area estimates left out hold buffers and taps.
     - minor
     - Counts exclude taps and fill. 3,000 hold buffers are added to the estimate.
     - First synthesis and placement counts in ``runs/``
   * - DR-15
     - A sequence load during a symbol mixes two sequences.
     - minor
     - ``STATUS.between_symbols``, and a stated outcome for a write during a symbol.
     - ``test=sequence``
   * - DR-16
     - A core reset cuts the tap stream without ``tlast``.
     - minor
     - The interface states that the stream resumes at the first word of a symbol.
     - ``test=reset``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With tracking off, a window change applied during symbol N was copied at the last grid read, while the
       last two antennas still had their windows to read, so they used the new window.
     - serious
     - The copy comes after the symbol's last window read in the tap network, and the next symbol waits for it.
     - ``test=config`` (window 4 to 20 during a symbol)
   * - R2-2
     - An apply while the core is idle waited for the end of a symbol, so the next symbol ran with the old set.
     - serious
     - A copy is also taken at once while the core is between symbols, and the windows are published again.
     - ``test=config``
   * - R2-3
     - A lone low-half sequence write was held until a high half came, so an acknowledged write could miss the
       SRAM.
     - serious
     - No held half. Every 32-bit write is a read, merge and write, answered after the SRAM write.
     - ``test=sequence``
   * - R2-4
     - Segments beyond the configured count filled both grid banks, and nothing freed them, so the input hung.
     - serious
     - While waiting for a symbol, control drops and counts a full bank that does not start a symbol.
     - ``test=framing``
   * - R2-5
     - After a missing ``tlast`` the ingress dropped to the next ``tlast``, so every later segment of the symbol
       was descrambled with the wrong sequence words.
     - serious
     - After a missing ``tlast`` the ingress drops beats until the next ``tuser``.
     - ``test=framing``
   * - R2-6
     - An ``s_axil_aresetn`` reset alone cleared the sequence store's read registers under a running symbol.
     - serious
     - The descrambler's read control and data are in the ``rst_n`` domain. Only the access port and its
       handshake are in the ``s_axil_aresetn`` domain.
     - ``test=reset`` (``s_axil_aresetn`` alone mid-symbol)

Closure review
--------------

The changes made for closure after RTL freeze alter the clock tree, the constraints and the ECO stage. They were
worked through the same way as the plan, and these cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - A clone of a clock gate that took its enable or test enable from another net would clock its half of the
       registers on the wrong cycles, and scan would shift through a closed gate.
     - serious
     - Each clone connects ``CLK``, ``ENA`` and ``SE`` to the nets of its original gate, and only ``GCLK`` gets
       a net of its own.
     - sign-off ``equiv`` and ``rtl`` (clock gates proved as enables), the scan shift simulation on the final
       netlist
   * - C-2
     - The port budgets were taken from the tree before its pads, so the flow repaired setup against a mean
       arrival that the padded tree no longer had. The flow ended at -0.5 ps and the same database read -8.6 ps.
     - serious
     - The clock-tree stage reads the constraints again after the last pad, before timing repair.
     - ``flow/scripts/report_stage.tcl`` on the clock-tree database, sign-off ``slack``
   * - C-3
     - Mode ``shift`` held ``scan_en`` at 1 and mode ``func`` at 0, so the enable's network to 16,194 scan flops
       and 15 clock gates had no setup or hold check in any mode.
     - serious
     - Mode ``shift`` leaves ``scan_en`` free with the shift budgets, and the constraint check judges unconstrained
       endpoints in both modes.
     - sign-off ``slack`` in mode ``shift``, ``make check``
   * - C-4
     - A clock net above the leaves on M6 and M7 is estimated with M5's resistance, so the clock-tree stage
       balances against delays that routing does not give.
     - minor
     - Every clock estimate in the flow uses the mean RC of M6 and M7 (``flow/scripts/clock_rc.tcl``).
     - ``check_clock_tree.tcl`` at the clock-tree stage and on the extracted final database
   * - C-5
     - A port path lost 22 ps of hold from the global-route estimate to extraction and failed sign-off at FF.
     - serious
     - The flow repairs port paths, inputs and outputs, with 15 ps of hold margin over the flow's own 15 ps: every
       minimum port delay derived from the margin is lowered by it.
     - sign-off ``slack`` at FF; ``make check`` (port hold margin), which fails on a minimum delay that the margin
       raises
   * - C-6
     - A swap-only ECO written from an openroad session left the 25 nets of its four swapped cells without wires.
       The stage's own extraction then read those nets unloaded and reported +16.1 ps, while sign-off's LVS and
       parasitics failed on them.
     - serious
     - The stage lists its swaps and applies them with ``flow/scripts/eco_apply.py`` in an odb database outside any
       openroad session, which keeps every wire, then judges the result on fresh extraction and counts signal nets
       without wires as a miss.
     - the ECO stage's count of nets without wires, sign-off ``lvs``, ``routing`` and ``parasitics``

Review of release 1.0.1
-----------------------

Release 1.0.1 changes the clock tree's routing and the names of its nets, and nothing in the RTL. A rebuild of 1.0
on another machine (``runs/rebuild_1_0.rst``) and the spine's own trials (``runs/spine_1_0_1.rst``) were worked
through the same way as the plan, and cases C-7 to C-10 came out of them. C-11 came from the extraction of 1.0.1
(``runs/release_1_0_1.rst``), and its fix is release 1.0.2's (``runs/release_1_0_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-7
     - The global router treats the clock layer range as a preference. A rebuild routed a 148 um feed on M3 and M4,
       its far registers came 20.6 ps later than the release's, and insertion at SS ended 1.5 ps inside the limit.
       The release itself left up to 122 um of some macro feeds on M5.
     - serious
     - Before detailed routing, the trunk, feed and tap nets get guides of their own on M6 and M7
       (``flow/scripts/clock_spine.tcl``).
     - ``make check-spine`` on the final database, with its self-test on a copy with one feed redrawn on M5;
       ``check_clock_tree.tcl``
   * - C-8
     - The detailed router takes a guide as a cost. Routed alone, every trial of the spine's guides left one or two
       of the 45 nets with a leg two layers below its guide, on M4 or M5.
     - serious
     - The check fails such a database, so the final checks of ``make signoff`` fail on it; what the closing build
       left is in ``runs/spine_1_0_1.rst``.
     - ``make check-spine``
   * - C-9
     - A net with the name of an instance loses its wires in the SPEF (STA-1652), and the ECO stage renamed 161
       clock nets of 1.0 to keep them.
     - minor
     - ``clock_trunk.tcl`` names every net it creates after its buffer with ``_net`` appended.
     - the ECO stage's ``eco: 0 nets renamed`` line, sign-off ``parasitics``
   * - C-10
     - A rebuild on another host from the same inputs parted from the release at the first global placement, so its
       views differed from the committed ones and sign-off's ``rebuilt`` failed.
     - serious
     - Each flow stage writes the host it ran on to ``build/flow/host.log``, and ``make -C flow stage-hashes`` lists
       each stage database's sha1, so that two builds can be compared stage by stage. The cause was found later in
       ``scan_stitch.tcl``, which removed the ``scan_out`` tie cells in the order of their handles' addresses, so
       the database's free ids followed the environment and the build folder's path. The cells are now removed in
       an order fixed by net id.
     - sign-off ``rebuilt``; ``runs/rebuild_1_0.rst``, ``runs/rebuild_1_0_2.rst``; ``repeat_place_matrix.sh``
   * - C-11
     - With every spine net held on M6 and M7, spine nets run beside each other and beside signal wires. In 1.0.1
       the SRAM 3 macro feed had 4.4 fF more capacitance than in 1.0, 17.1 of its 36.9 fF to neighbours, and its
       stage took 11 ps longer, leaving 18.9 ps below the 350 ps insertion limit, less than the 20.6 ps by which
       the rebuild of 1.0 exceeded the release.
     - serious
     - Before detailed routing the 45 spine nets get a rule of twice the spacing on M6 and M7
       (``HERON_SPINE_SPACING``), which keeps the next track on each side free of other wires. The width table of
       M6 and M7 allows no wider wire below 0.16 um, so the rule keeps the width.
     - ``make check-spine`` fails a spine net without the rule, and its self-test takes the rule off one net;
       ``check_clock_tree.tcl`` on the views' extraction

Review of the release 1.1 plan
------------------------------

The plan for the full-scale counts (Release 1.1 in the specification) was read against the requirements, the
interface and the start release's RTL and netlist by a reviewer who had no part in it. A short simulation of the
start RTL measured the pipeline offsets, and a trace of the start netlist read the register names, the engine's
encoding and the clock leaves' sink counts. The table keeps each failing case with its fix. The cases are tests of
the release 1.1 bench and ECO sign-off, which had not run when this table was written; at ``6b5e066`` the bench,
``make final-checks`` and the ECO sign-off (``equiv``, ``rtl``, ``frozen``, ``slack`` among its groups) passed.

One more fault of the plan was found by sign-off's ``equiv`` on the first build, not by the review: the plan took
the engine as idle when ``engine[0]`` is set. Synthesis recoded the engine one-hot and lets the sequence bit
(``engine[2]``) win when both are set, so in that unreachable state the hook-up's response registers differed from
the resynthesis'. The hook-up now takes idle as ``engine[0]`` without ``engine[2]``; ``equiv`` passes
(``runs/eco_full_scale.rst``, second build).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The count timing was one edge late. The descrambler loads frame cycle 0's bins at ``G + 5`` and the
       quantizer user 0's window at ``G + 48``. With ``bvalid`` of a ``CLEAR`` at ``G + 6``, the design drops a
       limit bin of cycle 0, while the interface as first written counted it.
     - serious
     - The interface gives ``G + 5 + c`` and ``G + 48 + u``, and counting at ``G + 7 + c`` and ``G + 50 + u``.
     - ``test=full_scale``, CLEAR at the edge of a count
   * - E-2
     - Every clock leaf has 6 to 20 sinks (clusters of 20). Hanging each new flop on its nearest leaf puts most of
       the 32 counter flops on one or two leaves beside ``u_regs``, and one of them would go from 20 to about 52
       sinks, slowing its 20 existing flops where no repair is allowed.
     - serious
     - At most 4 new flops on a leaf, only where slew and arrival leave room. The clock check runs again at SS
       and FF, repair may buffer existing nets whose timing the ECO changes, and the new sinks are listed under
       ``clock_tree``'s exceptions.
     - ``make final-checks`` on the ECO database; ECO sign-off ``frozen``, ``slack``
   * - E-3
     - The read-taken condition left out that a complete write goes first. With AW and W of 0x004 and AR of 0x034
       held in one idle cycle, the write goes, yet the new term would load ``FULL_SCALE`` into ``s_axil_rdata``.
     - major
     - A read is taken only while ``aw_held`` and ``w_held`` are not both set, as in the RTL.
     - ``eco-hookup-proof`` (and its failing copy without the rule); ``test=full_scale``, three pairs of a write
       and a read offered in one idle cycle, which a copy of the patched RTL without the rule fails; ECO sign-off
       ``equiv``
   * - E-4
     - No rule said which count a read returns when it meets a count, so a bench cannot predict a read taken
       during a slot of limit bins to within 3.
     - major
     - A read whose ``rvalid`` rises at edge ``R`` returns the counts made up to edge ``R - 1``.
     - ``test=full_scale``
   * - E-5
     - Saturation written as the framing counters' "add unless at 0xFFFF" wraps 0xFFFE plus 3 to 0x0001, and a run
       of three limit bins a cycle lands exactly on 0xFFFF, so it would not show.
     - major
     - The sum is taken to 17 bits and held at 0xFFFF. The case runs ``bins`` to 0xFFFE and then adds 3.
     - ``test=full_scale``, saturation through 0xFFFE
   * - E-6
     - Each chain runs up one half of its strip and down the other, so the two chain flops nearest a new flop need
       not follow each other, and splicing between them would drop the flops in between. The scan simulation
       takes the chain lengths from the placement log, and the new ``SE`` pins had no source.
     - major
     - Each new flop goes between two flops that follow each other in the chain, its ``SE`` on the nearest
       ``scan_en`` net, and the ECO prints the new lengths for the scan simulation.
     - the scan shift simulation on the ECO database (``make final-checks``)
   * - E-7
     - If the patch resets the flag registers and the ECO does not, their next states differ in the first reset
       cycle while ``bin_valid`` is still high, and the register-by-register proof fails.
     - major
     - The flag registers have no reset in either, and the counters sit in a ``clk`` module of their own.
     - ECO sign-off ``equiv`` and ``rtl``
   * - E-8
     - "What stays" did not name the frozen items. ``logic`` cannot be kept by a functional ECO, and removed fill
       or decap may count against ``placement``.
     - minor
     - The plan names ``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement``, with fill and decap under
       exceptions, and ``clock_tree`` with the new sinks.
     - ECO sign-off ``frozen``
   * - E-9
     - ``CLEAR``'s row named only the framing counters and latency, and "in flight" was not defined for a read
       already answered but not yet taken by ``rready``.
     - minor
     - ``CLEAR`` names ``FULL_SCALE``. A request is in flight until its response is given, and a read answered
       before the core reset keeps its data and OKAY.
     - ``test=full_scale``, a read in core reset
   * - E-10
     - No planned case pinned the compare constants, the once-per-bin rule, the ``word_valid`` gating or a flag
       register on the gated data clock, so mutants of each would survive.
     - minor
     - The case list in the plan's Tests adds each limit alone on I and Q, the values just inside, a bin with
       both components at a limit, idle cycles after a slot of limit bins, and garbage while ``word_valid`` is low.
     - ``test=full_scale``; ECO sign-off ``mutants``

Review of the release 1.2 plan
------------------------------

The plan for keeping the sequence store through a reset (Release 1.2 in the specification) was read against the
requirements, the interface, release 1.1's RTL and final netlist and the proposed 1.2 RTL by a reviewer who had no
part in it. The reviewer built a harness of the real register block, store port, descrambler and reset registers,
wired as the top level wires them, and cut 24,480 store writes and reads with a register reset, a core reset, both,
and each 6 cycles ahead of the other, at 36 ``clk`` offsets, idle and at each of 16 slot phases, on words 490, 491,
0 and 1, comparing the whole store after each cut. On release 1.1's RTL the port wrote 295 times while its reset
was high, every time to word 0; on the 1.2 RTL it wrote none, and 1.77 million descrambler reads returned the right
word. A check of the rewired netlist cones, with cell functions from the ASAP7 Liberty files, found the write,
enable and ``read_pending`` inputs of both macros equal to the 1.2 RTL in every state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The word-0 fault of releases 1.0 to 1.1. A register reset whose edge ``E`` falls in the first ``STORE`` cycle
       of a write to word 490, with no descrambler read of macro 0: the register block clears ``sequence_word`` at
       ``E``, and the port, still in ``STORE``, writes the merged word (490's old upper half and the new lower half)
       to word 0. Writes to odd words, and a ``STORE`` granted after waiting for the descrambler, land in word 0 too.
     - serious
     - The port writes only while ``port_reset`` is low (the plan's fix), in the RTL and in the netlist.
     - ``test=reset`` (word 0 and the whole store after each cut); ``make eco2-store-cuts``; the planted fault
       ``store_write_in_reset`` in the ECO's sign-off (``bench``) and in ``make eco2-store-cuts-selftest``; ECO
       sign-off ``equiv``
   * - R2-2
     - The planned cuts did not say that a symbol runs. Without descrambler reads the port moves in step with
       ``s_axil_aclk`` and ``E`` is always an ``s_axil_aclk`` edge, so the cuts meet the port only in ``IDLE``,
       ``FETCH_WAIT`` and the first ``STORE`` cycle. A wrong fix that only keeps ``MERGE`` from entering ``STORE``
       once the first reset flop is high passes every idle cut, yet corrupts word 0 in 18 cuts beside a symbol.
     - major
     - The reviewer's harness joins the project as ``make eco2-store-cuts``. It cuts accesses beside a running
       symbol at each slot phase, on words of both macros, and fails unless every port state of the plan's table
       is met. Its selftest plants both the 1.1 write and the wrong fix, and each must fail.
     - ``make eco2-store-cuts`` and its selftest, in CI and in the final checks
   * - R2-3
     - The plan had the port leave reset one ``s_axil_aclk`` edge after the register block (it is one ``clk``
       edge, and the first request comes three ``clk`` edges later), two breakdowns of the reset length that
       disagreed, and 46 request field registers where there are 47.
     - minor
     - Corrected; the minimum reset lengths are those of Clocks, resets and modes.
     - ``make eco2-store-cuts`` prints the release cycles
   * - R2-4
     - The interface still gave ``ID`` as 0x4845_0002 and said nothing of a store write cut by a reset.
     - minor
     - The interface gives 0x4845_0003 and, under Resets, that a cut write leaves its word old or new and every
       other word as it was.
     - ``test=reset``; ``make eco2-store-cuts``
   * - R2-5
     - The plan's first ``ID`` change moved ``eco__691_``'s pin B to the old D and left 1.1's ``eco__690_`` and
       ``eco__688_`` driving nothing. The reviewer proposed removing them.
     - minor
     - The first build of the plan also failed on it, since the window route cannot wire a net with no load. The
       change now ties ``eco__690_``'s pin B to its pin A's net, so that the NOR2 passes the old D on and every cell
       keeps a load. No cell is removed.
     - ECO sign-off ``equiv``, ``routing`` and ``frozen``
