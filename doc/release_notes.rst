Heron-CEC release notes
=======================

Release 1.2.1
-------------

Release 1.2.1 is release 1.2's design built again with the layout flow's port hold margin on the outputs as well
as the inputs, and with the interface corrected in nine places. The flow's constraints now lower every minimum port
delay derived from ``HERON_PORT_HOLD_MARGIN`` (15 ps) by that margin, so that the flow repairs the paths into
``s_axis_tready``, the ``m_axis_`` outputs, the ``s_axil_`` outputs and ``scan_out`` to the margin over sign-off's
bar, as it does the inputs' (case C-5 in the design review). In releases 1.0 to 1.2 the outputs' minimum delays
were raised by the margin, which made each output's hold check in the flow 15 ps easier than sign-off's, not 15 ps
harder. Sign-off reads the constraints with the margin at 0, so its checks are unchanged.

The constraints are a build input of every stage, so the whole chain was built again: release 1.0.2's flow, release
1.1's ECO and release 1.2's ECO. In a clean clone of ``3749973`` on a new host with another CPU, ``make signoff
NUM_CORES=8`` gave every database byte-equal to its release's (release 1.0.2's final ``a88a2e143909``, release 1.1's
``307abef79079``, release 1.2's ``d2ffbf86f8b4``): with the margin on the outputs, the flow's hold repair found no
output path short of its target and did nothing new. The LEF and Liberty views came out byte-equal to the committed
ones, and release 1.2's configuration ended in SIGNOFF PASS at every corner and mode (``release_1_2_1.rst`` in the
run records). The layout and its figures are therefore release 1.2's. The hold slack that each port group keeps at
sign-off is:

.. list-table:: Worst hold slack by port group on the final database, sign-off's constraints, extracted (``make port-hold``)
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

The flow's target for each group is 30 ps under these constraints at its own estimate (the margin and the flow's
hold margin of 15 ps); sign-off's bar is 0.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing in the layout or the views: GDS, LEF, Liberty, netlists, SPEF and SDC are release 1.2's, and ``ID`` still
  reads 0x4845_0003.
- The interface (Heron-CEC interface) now states: the refill delay from the last cycle of a segment's last antenna
  slot to the ingress's next beat, with up to two beats taken into the skid buffer while both banks are full; a
  start at least 7 edges after the last beat of an extra segment; that only a core reset makes the ingress wait for
  ``tuser``; the receiver's duty as at least 520 ready cycles in every 981 consecutive cycles, not a long-run 53%;
  short symbols in ``SYMBOLS`` and ``SYMBOL_CYCLES``; an extra segment with an early ``tlast`` counted in both
  rows; ``SYMBOL_CYCLES``, ``WINDOWS0`` and ``WINDOWS1`` reading 0 after a core reset until their first update; the
  register block's response time; and that a read of ``APPLY`` that meets its write can find it already cleared.
  The specification's Segment start rules and Symbol boundary paragraphs and the design review's DR-8 row say the
  same. The block was not changed; the cases behind these statements were not run again in this release.

Build
~~~~~

- ``make check`` checks the sign of the port hold margin: it reads the func constraints twice in a child
  interpreter, with the margin unset and with the flow's margin, and fails unless every minimum port delay that
  moves drops by exactly the margin. Its selftest (``make check-selftest``) puts the outputs' old sign back in a
  copy and must fail; on release 1.2's constraints the check fails with 4 of 8 such delays not lowered.
- ``make port-hold`` gives the table above at SS, TT and FF, from the final database and the views' SPEF, and fails
  on a group without a timed hold path.
- No ECO script or patch left the build: the chain still applies release 1.1's and release 1.2's ECOs to release
  1.0.2's layout.

Known weaknesses
~~~~~~~~~~~~~~~~

Release 1.2's list (below) stands, with these:

- Two input groups keep less hold at FF than the flow aims for at its estimate: the ``s_axil_`` inputs +11.4 ps
  and ``rst_n`` +24.8 ps, extracted, against 30 ps (the table above). Both pass sign-off. The flow's estimate of
  these paths was not read, so whether the gap is the estimate's or a path that repair did not reach is not known.
  The output groups keep 39.6 ps or more at FF.
- On release 1.2.1's host, release 1.0.2's configuration (patience 4) failed ``rtl``: its proof was cut off beside
  release 1.1's ECO build, and the group reported 738 registers as differing, as release 1.2's configuration did at
  patience 4. Release 1.1's sign-off was stopped there to leave the host to release 1.2's. Both databases are
  byte-equal to those signed off in release 1.2's runs (``release_1_2.rst``).
- That host routed about half as fast as the earlier ones (release 1.0.2's detailed route 2 h 59 min, against 1 h
  30 min to 1 h 37 min), so a whole ``make signoff`` there takes about 7 hours.

How far a rebuild repeats
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.2.1 is the first build on another CPU (Intel, family 6 model 85, where the earlier builds ran on AMD
  EPYC, family 25 model 1) with the same OpenROAD, Yosys and libm: every database of the chain came out byte-equal
  to the earlier hosts' at 8 threads.

Release 1.2
-----------

Release 1.2 keeps every word of the sequence store through a register reset, a core reset or both, and reads
``ID`` as 0x4845_0003 (Resets in the interface). In releases 1.0 to 1.1 a register reset whose first edge met the
store write's SRAM cycle wrote the cut write's data into word 0. The store port now takes no SRAM write while its
reset is high. It is a functional ECO on release 1.1's final database, built by ``eco/store_reset/eco.mk``: the
RTL and bench changes are patches applied after 1.1's to a copy, 2 cells go onto fill next to the store port's
registers with no start cell moved, 3 pins are rewired (``ID`` among them), and the changed nets are routed by 1.1's
window route with every other wire held. The runs are recorded in ``eco_store_reset.rst`` in the run records.

Release 1.2 is commit ``b94599a``. In a clean clone on a new host, ``make signoff NUM_CORES=8`` rebuilt every
database of releases 1.0.2, 1.1 and 1.2 byte-equal to the signed-off ones (final ``d2ffbf86f8b4fc671545``); run
again once the sign-off runs took turns, it passed the project's final checks and ended in SIGNOFF PASS for all
three configurations, leaving ``runs/signoff.csv`` unchanged; ``signoff run signoff/heron_cec_eco2.toml --release`` ended in SIGNOFF PASS (``release_1_2.rst`` in the
run records). The figures equal those of the build signed off at ``df9cc8b``. Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack (func, SS)
     - +13.5 ps
     - +13.3 ps
   * - Hold slack (FF)
     - +6.4 ps
     - +6.4 ps
   * - Clock insertion and skew, SS and FF
     - 318.5 and 53.3 ps, 218.7 and 38.7 ps
     - the same
   * - Placed cells, utilization
     - 93,953, 46.5%
     - 93,951, 46.5%
   * - Workload power at TT
     - 105.63 mW
     - 105.63 mW
   * - Cells added, moved, removed by the ECO
     - 2, 0, 0 (12 nets routed again)
     - 415, 0, 0
   * - Mutants (all, control), coverage
     - 28 of 30, 18 of 20; 92.8% lines and branches
     - the same

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- No port, pin, outline, power-grid or scan change; the LEF differs from 1.1's only in its header, and no Liberty
  figure moved by more than 0.07 ps.
- ``ID`` reads 0x4845_0003.
- A store write cut by either reset, in any cycle, leaves its word old or new and every other word as it was, and
  the first store access after the reset completes. On releases 1.0 to 1.1, reload word 0 after a register reset
  during a sequence load.

Build
~~~~~

- ``make signoff`` now also builds release 1.2; the views and the final checks are release 1.2's. Each sign-off
  run starts once its database is built, beside the next ECO build or the final checks, and the runs take one lock,
  since two at once with the final checks and a third ran the host out of memory.
- The final checks add release 1.1's bench on the 1.2 netlist (``make check-final-bench-1-1``), with ``ID`` as its
  only expected difference.
- Release 1.2's configuration takes patience 8; at 4 its ``rtl`` proof ran out of time beside other runs.
- CI runs release 1.2's lock, design and bench groups and ``make eco2-store-cuts``.
- Release 1.1's configuration no longer compares the committed views, which are 1.2's.

Known weaknesses
~~~~~~~~~~~~~~~~

What release 1.2 leaves open or rests on, as found by its runs, its review and its probes:

- Release 1.2's sign-off needs patience 8 on the release host: at 4, the ``rtl`` group's proof ran out of time
  about 40 minutes in beside other runs, and the group then reported 738 registers as differing from the RTL,
  where the whole proof matched them (``release_1_2.rst``). A slower or busier host could need more. Why the group
  reports differences once its proof is cut off was not looked into.
- ``make eco2-store-cuts`` cuts accesses to words 490, 491, 0 and 1 (both macros, both halves of a word), with
  random store contents, not accesses to random words.
- Mutant draws other than sign-off's own (seeds 2 and 3 on release 1.1's design) left survivors. The 1.1 bench
  now catches six of them, the new logic's +63 mantissa among them, and draw 3 passes its bars; the rest do not
  show at the ports, or only from some power-up states (``runs/eco_full_scale.rst``). Draw 3 still leaves four
  survivors within the bars, one of them the tap buffer's ``word_starts_bank`` condition.
- Until ``f9a5c87`` the interface counted a write as in flight only once both its address and its data were
  accepted, while the register block (1.0.2 and 1.1) counts it from the first of the two, and answers SLVERR at a
  core register when a core reset starts in between. The interface now gives the register block's rule, and the
  1.1 bench checks both halves (``test=reset``); a copy of the RTL that follows the old rule fails that step. Release
  1.0.2's bench has no such step. The recorded ECO sign-off at ``6b5e066`` ran the bench before it; the release run
  at ``19d4b75`` ran it.
- Release 1.1's closure chose its swaps on an extraction that missed the wires of its new flops' pins and nets (bare
  brackets in their names, escaped only from ``eco-final`` on). Release 1.2's new names have no brackets, and its
  closure step fails unless each new net has wire in that extraction (``make eco2-extracted-selftest`` shows the
  check failing on 1.1's).
- Release 1.2's store fix rests on the register block's clear of the request and the store port's reset rising at
  the same ``clk`` edge, which the reset registers and the 2:1 clock give. A change to either reset path would undo
  it; ``make eco2-store-cuts`` and ``test=reset`` fail if it moves.
- ``test=reset``'s cuts run with the core idle, so at the top level they meet the store port only in ``IDLE``,
  ``FETCH_WAIT`` and the first ``STORE`` cycle. The other states, with the descrambler running, are cut only in ``make
  eco2-store-cuts``, a harness of the register block, store port, descrambler and reset registers rather than the
  whole block. Release 1.2's mutant draw put no mutant in the new gate; the harness's two planted faults stand in.
- The window route (``eco/full_scale/route_window.py``) drops every cell that the window does not wholly hold, so a
  window that cuts a macro lets the router run wires over it; release 1.2's first build did. A build should keep
  every macro near its changed nets wholly inside or wholly outside the window, which only sign-off's ``routing``
  checks.
- Release 1.1's make file is frozen, so release 1.2's closure and final steps repeat its recipes with 1.2's paths.
- Four drawn mutants survive, within the bars: two clock gates forced open (power only), the 32-bit symbol timer's
  saturation (seen only after 2^32 cycles) and a sequence-store capture that no input can observe.
- No bench case drives a quantizer exponent of 6 or 7 through the RTL. The model's width check sweeps every value.
- The four-state run covers one segment and one user. It runs on release 1.2's RTL and on its gate netlist
  (``make check-final-four-state-netlist``, from ``a30d83a`` on); on the netlist ``scan_out`` stays unknown after reset
  in function mode, since each chain's last flop drives it and scan flops carry no reset, and that port is listed
  as expected (``eco/full_scale/four_state_netlist_expected.txt``).
- The SRAMs have typical timing and power views only and no layout, so paths and power through them are estimates,
  and routing, DRC and LVS read them as black boxes.
- The flow's ECO stage repairs only by threshold-voltage swaps; its added-cell path needs a detailed route of the
  whole die, which it has not finished (``runs/eco_incremental.rst``). Release 1.1's window route
  (``eco/full_scale/route_window.py``) routes added cells with every other wire held. The detailed router does not
  check corner spacing or end-of-line rules between its wires and held ones, so a clean window route can still
  leave such errors, which only sign-off's ``routing`` finds (6 in the second build, 1 in the third). They are
  routed again by a second pass (``eco/full_scale/route_fix.txt``) named from that check, so a new build whose first
  pass routes differently could need another entry.
- Hold at FF is +6.4 ps, on grid SRAM 3's write data.
- The detailed router takes the spine's guides as a cost, not a bound. A build could leave a spine net on M4 or M5,
  and ``make check-spine`` would then fail it.
- The views' SDCs are the block's own sign-off constraints; no top-level SDC is written (``doc/integration.rst``).
- A whole build takes about 3.5 hours at 8 threads, most of it detailed routing at 40 to 42 GB.

How far a rebuild repeats
~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow now gives the release's databases wherever and however it is started. A fresh clone of ``9b18261`` in
  another folder, with its build folder at another path, started from a pseudo-terminal with a minimal environment
  and ``LANG=C``, gave every stage database from synthesis to the ECO stage byte-equal to the release build's (the
  global-route file aside, whose detailed route is byte-equal), the committed LEF and Liberty views byte for byte,
  and SIGNOFF PASS with ``rebuilt`` passing (``runs/rebuild_1_0_2.rst``).
- Before ``9b18261``, scan stitching removed its tie cells in an order that followed memory addresses, so the
  databases changed from the first placement step on with the lengths of the build path and the environment. The
  rebuilds of 1.0 and of 1.0.2 that failed ``rebuilt`` parted there; the host was not the cause
  (``runs/rebuild_1_0.rst``).
- Release 1.1: a clean checkout built release 1.0.2's flow from an empty folder (at ``4d23802``, whose flow keys
  ``19d4b75`` keeps) and the ECO steps at ``19d4b75``; release 1.0.2's start database, every ECO database (netlist
  change, placement, both route passes, closure) and the final database (``307abef79079``) came out byte for byte as
  in the working build, and the views equal to the committed ones (``runs/release_1_1.rst``).
- Until release 1.2.1 every build compared ran on hosts with one fingerprint (``build/flow/host.log``); release
  1.2.1's ran on another CPU (above). No other binary has been tried.

Release 1.1
-----------

Release 1.1 adds the read-only register ``FULL_SCALE`` at 0x034 and reads ``ID`` as 0x4845_0002 (Full-scale
counts in the interface). It is a functional ECO on release 1.0.2's signed-off routed database, built by
``eco/full_scale/eco.mk``: the RTL and bench changes are patches applied to a copy, the new logic is synthesized
alone with the release's settings and imported at the response registers' D pins, placed with no start cell moved,
routed in a window with every other wire held (and a second pass for the few nets that sign-off's routing check
named), and repaired by threshold-voltage swaps. The runs are recorded in ``eco_full_scale.rst`` in the run
records.

Release 1.1 is commit ``19d4b75``. In a clean checkout of it, ``make signoff NUM_CORES=8`` rebuilt every ECO
database byte-equal to the build signed off at ``6b5e066``, passed the project's checks on the final database and
ended in SIGNOFF PASS for release 1.0.2's configuration and the ECO's (``signoff/heron_cec_eco.toml``, 30 groups),
leaving ``runs/signoff.csv`` unchanged; ``signoff run signoff/heron_cec_eco.toml --release`` then ended in
``SIGNOFF PASS heron_cec_eco: 31 passed; not applicable: antenna, levels, faults`` (``release_1_1.rst`` in the
run records). Figures from that release run, equal to the build's at ``6b5e066``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0.2
   * - Setup slack (func, SS)
     - +13.3 ps
     - +14.1 ps
   * - Hold slack (FF)
     - +6.4 ps
     - +6.4 ps
   * - Clock insertion and skew, SS and FF
     - 318.5 and 53.3 ps, 218.7 and 38.7 ps
     - 318.5 and 53.3 ps, 218.6 and 38.7 ps
   * - Placed cells, utilization, SLVT
     - 93,951, 46.5%, 10.8%
     - 93,536, 46.4%, 10.7%
   * - Workload power at TT
     - 105.63 mW
     - 105.52 mW
   * - Cells added, moved, removed by the ECO
     - 415 (390 of logic, 25 hold buffers), 0, 0
     - no ECO
   * - Mutants (all, control), coverage
     - 28 of 30, 18 of 20; 92.8% lines and branches
     - 28 of 30, 18 of 20; 92.7%

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- No port, pin, outline or power-grid change; the LEF differs from 1.0.2's only in its header.
- The timing views are written again from the ECO's database and committed in ``views/``.
- The register map gains ``FULL_SCALE`` (read-only, core domain) and ``ID`` reads 0x4845_0002. A write to 0x034 is
  answered OKAY and ignored, where 1.0.2 answered DECERR.
- Scan chains 3 to 6 are 20, 5, 7 and 3 flops longer (1,073, 1,058, 1,060 and 1,056 flops).
- The interface now states when a write is in flight: from its address or its data, whichever is accepted first,
  as the register block of 1.0.2 and 1.1 does. The RTL is unchanged.
- In a four-state gate-level simulation, ``scan_out`` is unknown after reset in function mode (the chains' last
  flops have no reset); every other output is known.

Build
~~~~~

- The ECO steps are keyed on the flow's key for release 1.0.2's ECO stage, not on the sha1 of its database, which
  does not exist when make first reads the make files on a clean checkout (``19d4b75``). Before, the final checks'
  make, started beside the first sign-off run, built every ECO step again under it.
- After the release, ``bf8b12a``: ``make -n signoff`` prints the sign-off commands instead of running them.

Erratum: sequence word 0 after a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register reset (``s_axil_aresetn``) whose first ``s_axil_aclk`` edge falls while the sequence store's port is in
its write cycle writes the cut write's data into sequence word 0, where the interface keeps the store's contents
through either reset. Word 0 of the base sequence is then wrong for every later symbol. The check is in
``eco/full_scale/tb_word0_check.patch``; ``make eco-known-miss`` shows it failing on 1.1's RTL (``changed word 0:
42b696a55a000000, was 42b696a539caef7f``). Release 1.2 fixes it.

What firmware can do on 1.1: after any register reset that may have met a sequence load, write sequence word 0
again (and, to be safe, the word that was being written when the reset came), then read both back.

After release 1.0.2
-------------------

No release was made, because the layout did not change. From ``9b18261`` on, the flow gives release 1.0.2's
databases wherever and however it is started. Scan stitching removed the ``scan_out`` tie cells in an order that
followed memory addresses, so the database's free ids, and every stage from resizing on, changed with the lengths
of the build path and of the environment; it now removes them in an order fixed by net id, the order that the
release build took. A build at ``9b18261`` from another folder, started another way, repeated every stage
database and the views and ended in SIGNOFF PASS (``rebuild_1_0_2.rst`` in the run records).

The LEF and Liberty headers now name the sha1 of the database that the views were written from, in place of the
stage keys. The committed views differ from ``66d70f4``'s in that header line alone. The pin table of the
integration guide was written again from the release database; it had kept the pin positions of an earlier build.

Release 1.0.2
-------------

Release 1.0.2 is commit ``66d70f4``. ``make signoff NUM_CORES=8`` in a clean checkout of ``627cafa``, which commits
the views, ended in SIGNOFF PASS with ``rebuilt`` passing and the project's own checks passing on the same
database; ``66d70f4`` adds ``runs/signoff.csv`` from that run and documents, and changes no build input. In clean
checkouts of ``66d70f4``, ``make signoff`` gave the same verdict and record, and ``signoff run --release`` ended in
SIGNOFF PASS with 30 groups passed. The figures
below come from that run. Its runs are recorded in ``release_1_0_2.rst`` and ``rebuild_1_0_1.rst`` in the run
records.

What changed from 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~

No RTL, constraint, floorplan, placement or clock tree changed. The layout was routed again from 1.0.1's global
route.

- The 45 clock spine nets (trunk, feed and tap) are routed with a rule of twice the spacing on M6 and M7
  (``HERON_SPINE_SPACING``). Their coupling fell from 156.1 to 87.5 fF, and the insertion at SS from 331.1 to
  318.5 ps, which leaves 31.5 ps below the limit against the 20.6 ps of spread once seen between builds.
  ``make check-spine`` now also fails a spine net without the rule.
- The views' header names the final and ECO stage keys instead of a commit, so a later commit that changes no
  build input rebuilds the same views.
- Release 1.0.1 was rebuilt on a second machine from an empty folder: every stage database from synthesis to the
  final database was equal to the release build's (the global-route file differs, its routing does not), and
  ``make signoff`` at ``3bbc71f`` there ended in SIGNOFF PASS with ``rebuilt`` passing.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0.2
     - Release 1.0.1
   * - Setup slack at SS, TT and FF, modes ``func`` and ``shift``
     - 0
     - worst +14.1 ps (``func`` at SS); ``shift`` +213.0 ps at SS
     - +19.6 ps; ``shift`` +224.5 ps
   * - Hold slack at SS, TT and FF, modes ``func`` and ``shift``
     - 0
     - worst +6.4 ps (FF, both modes)
     - +2.6 ps
   * - Slew at SS
     - 320 ps
     - none over, worst 300.6 ps
     - worst 300.9 ps
   * - Clock insertion and skew at SS and FF
     - 350 ps, 80 ps
     - 318.5 and 53.3 ps at SS, 218.6 and 38.7 ps at FF
     - 331.1 and 60.1 ps, 237.8 and 52.7 ps
   * - Clock spine on M6 and M7
     - jogs below M6 at most 5 um each and 10% of a net; the spacing rule on every net
     - 97.9% on M6 and M7, longest jog 1.2 um, 45 of 45 nets with the rule
     - 98.0%, longest jog 3.7 um, no rule
   * - Static IR drop, VDD and VSS
     - 3%
     - 0.66% and 0.78%
     - the same
   * - Power on the workload at TT
     -
     - 105.52 mW
     - 105.56 mW
   * - Wire
     -
     - 639,770 um
     - 639,758 um

The Liberty views' clock insertion arcs moved with the tree: ``clk`` latest at SS 300.7 ps (312.9 in 1.0.1), at FF
211.3 ps (230.2). Rebalance a chip's clock to the block from the new views.

Erratum: sequence word 0 after a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.2 has the fault given under release 1.1's erratum: a register reset during a sequence-store write can
write the cut write's data into sequence word 0. The same firmware step applies: after any register reset that may
have met a sequence load, write sequence word 0 again and read it back. Release 1.2 fixes it.

Release 1.0.1
-------------

Release 1.0.1 is commit ``3bbc71f``. In clean checkouts of it, ``make signoff NUM_CORES=8`` ended in SIGNOFF PASS
with ``rebuilt`` passing and the project's own checks passing on the same database, and ``signoff run
signoff/heron_cec.toml --release`` ended in SIGNOFF PASS with 30 groups passed, record included; the two ran side by
side. The figures below come from ``make signoff`` at ``e3954f0``, which commits the views and changes no build input
from the release, and the release's runs gave the same record. Its runs are recorded in ``release_1_0_1.rst``, ``spine_1_0_1.rst`` and ``rebuild_1_0.rst`` in
the run records.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

No RTL, constraint, floorplan or placement changed. The layout was rebuilt from the clock tree on.

- The trunk, feed and tap nets of the clock get guides of their own on M6 and M7 before detailed routing, and a new
  check (``make check-spine``) fails a database where any of them runs below M6 beyond short jogs. In 1.0 the global
  router's clock layer range was only a preference: the release left up to 122 um of some macro feeds on M5, and a
  rebuild on another host put a 148 um feed on M3 and M4 and came within 1.5 ps of the insertion limit.
- The clock-tree stage names every net it creates after its buffer with ``_net`` appended, so the ECO stage renames
  nothing. The nets of the trunk, feeds, pads and taps in the netlist and SPEF keep the names that 1.0's ECO gave
  them.
- The ECO stage may swap a hold path's launching register to RVT, and repairs hold to 3 ps. Ten registers that
  launch write data into grid SRAM 3 were swapped.
- The bench runs at 0.889 ns: its time step is 100 fs, so the half period is exact.
- Each flow stage writes the host it ran on to ``build/flow/host.log``, and ``make -C flow stage-hashes`` lists the
  stage databases' checksums.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0.1
     - Release 1.0
   * - Setup slack at SS, TT and FF, modes ``func`` and ``shift``
     - 0
     - worst +19.6 ps (``func`` at SS); ``shift`` +224.5 ps at SS
     - +18.3 ps; ``shift`` +143.2 ps
   * - Hold slack at SS, TT and FF, modes ``func`` and ``shift``
     - 0
     - worst +2.6 ps (FF, both modes)
     - +1.8 ps
   * - Slew at SS
     - 320 ps
     - none over, worst 300.9 ps
     - worst 300.4 ps
   * - Clock insertion and skew at SS and FF
     - 350 ps, 80 ps
     - 331.1 and 60.1 ps at SS, 237.8 and 52.7 ps at FF
     - 327.9 and 54.7 ps, 227.0 and 41.6 ps
   * - Clock spine on M6 and M7
     - jogs below M6 at most 5 um each and 10% of a net
     - 98.0% on M6 and M7, longest jog 3.7 um
     - 6 of 45 nets over
   * - Utilization, placed cells
     - 47%, about 95,000
     - 46.4%, 93,536
     - 46.4%, 93,547
   * - Routing, DRC and LVS
     - no marker beyond a stock block's
     - 0 opens, shorts and router violations; 0 DRC markers beyond a stock block's; LVS passes
     - the same
   * - Static drop, VDD and VSS
     - 3% per rail
     - 0.66% and 0.78%
     - 0.65% and 0.78%
   * - Power on the workload at TT
     -
     - 105.56 mW
     - 105.5 mW
   * - Leakage at TT and SS
     -
     - 1.49 mW (sign-off); 1.46 mW and 2.56 mW (``make leakage``)
     - 1.49 mW and 2.56 mW
   * - Latency, throughput
     - at most 64 cycles, 35,840 cycles a symbol
     - 57 cycles with no spread, 35,840 cycles a symbol
     - the same
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (``make signoff`` at ``e3954f0`` and ``3bbc71f``); SIGNOFF PASS with ``--release`` (``3bbc71f``)
     - SIGNOFF PASS

Open and known limits
~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Beyond 1.0's limits below, less the bench's clock, which is now exact:

- The clock insertion at SS leaves 18.9 ps below the limit, less than the 20.6 ps by which the rebuild of 1.0 on
  another host exceeded the release. The spine removes that spread's cause, but no build on another host has
  measured what is left. The latest sink is now grid SRAM 3's clock pin, whose feed stage is 11 ps slower than in
  1.0 on a wire of the same length and layers.
- The views belong to the build recorded in ``release_1_0_1.rst``. On this host the stages repeat; a build on
  another host parted from 1.0 at global placement, for a reason that was not found.
- The detailed router takes the spine's guides as a cost; the check, not the router, guarantees the spine.
- Hold slack at FF is +2.6 ps.

Release 1.0
-----------

Release 1.0 is commit ``b7ee22a``. In clean checkouts of it, ``make signoff`` ended in SIGNOFF PASS with the
project's own checks passing, and ``signoff run signoff/heron_cec.toml --release`` ended in SIGNOFF PASS with 30
groups passed; the two ran side by side on the same database. The figures below come from ``make signoff`` at
``c0cc6b0``, whose build inputs are those of the release; the main figures of the release's runs (``runs/signoff.csv``) came
out the same. Both are recorded in ``closing_pass.rst`` in the run records.

Release 1.0 delivers ``heron_cec``, the uplink SRS channel-estimate compressor of one 100 MHz carrier of a
64-antenna radio, hardened flat in ASAP7 at 889 ps at SS (0.63 V, 100 C) with ten SRAM macros, together with
everything needed to rebuild, verify and integrate it.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - What it holds
   * - RTL
     - ``rtl/``
     - SystemVerilog, one module per file, with the SRAMs, clock gates and reset registers behind wrappers
   * - Testbench
     - ``tb/``
     - the top-level testbench with its SRAM and clock-gate models, the four-state run and the scan shift bench
   * - Model and vectors
     - ``model/``, ``tests/cases/``
     - the bit-exact reference model with its width check, and the vectors it generates
   * - Constraints
     - ``flow/constraints/``
     - one SDC for each mode, ``func`` and ``shift``
   * - Flow
     - ``flow/``, ``Makefile``
     - the ORFS configuration, the floorplan, power-grid, clock-tree, scan and ECO scripts, and the project's own
       checks with their self-tests
   * - Views
     - ``views/``
     - the LEF abstract and the Liberty views at SS, TT and FF, each naming the run that built it; ``make views``
       writes these with the GDS, both netlists, the SPEF and the SDCs
   * - Sign-off
     - ``signoff/``
     - the sign-off configuration, the locked limits and the list of open items
   * - Documents
     - ``doc/``, ``runs/``
     - the specification, the interface, the design review, the integration guide and a record of each run

The GDS, the netlists and the SPEF are not committed. Rebuild them with ``make views`` from a clean checkout of the
release commit, and ``make check-views`` proves that they are the files that sign-off read.

Release figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Setup slack at SS, TT and FF, modes ``func`` and ``shift``
     - 0
     - worst +18.3 ps (``func`` at SS); ``shift`` +143.2 ps at SS
   * - Hold slack at SS, TT and FF, modes ``func`` and ``shift``
     - 0
     - worst +1.8 ps (FF, both modes)
   * - Slew at SS
     - 320 ps
     - none over, worst 300.4 ps
   * - Clock insertion and skew at SS and FF
     - 350 ps, 80 ps
     - 327.9 and 54.7 ps at SS, 227.0 and 41.6 ps at FF
   * - Utilization
     - 47%
     - 46.4%
   * - Placed cells
     - about 95,000
     - 93,547
   * - Routing, DRC and LVS
     - no marker beyond a stock block's
     - 0 opens, shorts and router violations; 0 DRC markers beyond a stock block's; LVS passes
   * - Static drop, VDD and VSS
     - 3% per rail
     - 0.65% and 0.78%
   * - Power on the workload at TT
     - 
     - 105.5 mW
   * - Leakage at TT and SS
     - 
     - 1.49 mW (sign-off) and 2.56 mW (``make leakage``)
   * - Latency, throughput
     - at most 64 cycles, 35,840 cycles a symbol
     - 57 cycles with no spread, 35,840 cycles a symbol
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (``make signoff`` at ``c0cc6b0``); SIGNOFF PASS with ``--release`` (``b7ee22a``)

Signed off
~~~~~~~~~~

Every group of the sign-off command that applies to the block passed in ``make signoff`` at ``c0cc6b0``: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
rebuilt and goals. frozen, antenna, levels, faults and record had nothing to judge. The project's own checks
(floorplan, clock tree, central network, scan shift, four-state and views, each with its self-test) passed in the
same run.

Open
~~~~

``signoff/pending`` is empty. The limits below stand, and the integration guide lists them for the top-level
owner.

Known limits
~~~~~~~~~~~~

- The SRAMs have typical timing and power views only, and no layout. Paths and power through them are estimates,
  and routing, DRC and LVS read them as black boxes.
- The bench runs its clock at 0.890 ns rather than 0.889 ns, because its half-period rounds to whole picoseconds.
- Four drawn mutants survive, within the bars. Two force a clock gate open and change only power, one shows only
  after 2^32 cycles in one symbol, and one moves a capture that no input sequence can observe.
- Hold slack at FF is +1.8 ps inside the block, with no margin beyond the limit.
- The DRC deck ran on 140 of the die's 696 windows, as the sign-off command draws them.
- The ECO stage repairs only by threshold-voltage swaps; a repair that adds cells costs a detailed route of the
  whole die, which was not finished on this machine.
